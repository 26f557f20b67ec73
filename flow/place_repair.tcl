# Slew, load and setup repair on the placement, at SS_aged
source [file join [file dirname [info script]] load.tcl]
open_stage scan_stitch

estimate_parasitics -placement

# The constraints hold the test pins constant in functional mode, and repair
# leaves the net of such a port unbuffered. The case is lifted for the slew
# repair, so that scan_en and test_mode get buffer trees, and the constraints
# are read again before the timing repair.
unset_case_analysis [get_ports $test_ports]
repair_design
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
global_connect

save_stage place_repair
