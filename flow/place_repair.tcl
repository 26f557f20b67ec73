# Slew, load and setup repair on the placement, at SS_aged
source [file join [file dirname [info script]] load.tcl]
open_stage scan_stitch

estimate_parasitics -placement

# The constraints hold the test pins constant in functional mode, and repair
# leaves the net of such a port unbuffered. The case is lifted for the slew
# repairs, so that scan_en and test_mode get buffer trees, and the
# constraints are read again after each of them.
unset_case_analysis [get_ports $test_ports]
repair_design
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Setup repair
# The timing repair buffers every net that it rebuilds down to about two
# thirds of the slew limit, whatever the slack. Under the 90 ps of the
# constraints it left hardly a pin above 60 ps and put thousands of
# buffers on nets with more than 600 ps of slack. It is given a limit of
# its own, at which its buffering ends near 90 ps, and the slew repair
# that follows holds the limit of the constraints.
set_max_transition $setup_repair_slew [current_design]
repair_timing -setup -setup_margin $setup_margin

# Slew repair at the limit of the constraints
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports $test_ports]
estimate_parasitics -placement
repair_design
read_sdc $::env(FUNC_SDC)
global_connect

save_stage place_repair
