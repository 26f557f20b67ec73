# Repair behind the clock tree and the scan reorder, at SS_aged and FF
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage scan_order both
source [file join $::env(GRADE_DIR) clock_layers.tcl]

set reports [file join $pnr_dir reports]

# Timing behind the tree
# The port budgets count from the mean clock arrival, so the constraints are
# read again once the clock wires are estimated, and the shift mode joins
# them.
estimate_parasitics -placement
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
add_shift_mode
estimate_parasitics -placement

report_clock_skew -digits 1 > [file join $reports cts_skew_before_repair.rpt]
report_checks -path_delay max -scenes $slow_corner -format end -group_path_count 1 -digits 1 \
  > [file join $reports cts_timing_before_repair.rpt]
report_checks -path_delay min -scenes $fast_corner -format end -group_path_count 1 -digits 1 \
  >> [file join $reports cts_timing_before_repair.rpt]
report_checks -path_delay min -scenes shift_$fast_corner -format end -group_path_count 1 -digits 1 \
  >> [file join $reports cts_timing_before_repair.rpt]

# Repair at both corners
# Setup binds at SS_aged and hold at FF, where the fakerams ask 50 ps at every
# input. The hold margin covers what flat timing at the chiplet top adds.
# Hold repair also pads the scan paths that only the shift scenes time.
repair_design
repair_setup $cts_setup_margin
estimate_parasitics -placement
repair_design
repair_hold $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

assign_clock_layers
save_stage cts_repair
write_verilog [file join $pnr_dir cts_repair.v]
report_stage_timing cts_repair
