# Global route on M2 to M7, repair on the routes at SS_aged and FF, antennas
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage cts both
source [file join $::env(GRADE_DIR) clock_layers.tcl]

set reports [file join $pnr_dir reports]
set congestion_report [file join $reports global_route_congestion.rpt]
assign_clock_layers

# First route
# No overflow is accepted: the stage stops here if any is left.
global_route -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_stage_timing global_route_before_repair

proc route_misses {} {
  global slow_corner fast_corner
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $slow_corner] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $fast_corner] min]]
  return [list $setup $hold [expr {min($setup, 0.0) + min($hold, 0.0)}]]
}

# Repair on the routes
# Each round legalizes what it changed and routes every net again. The
# router's incremental mode is not used: after a repair it reported no net
# routed again, and setup then read 200 ps worse.
lassign [route_misses] setup hold miss
for {set round 1} {$round <= $route_repair_rounds && $miss < 0} {incr round} {
  repair_design
  repair_timing -setup -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose
  assign_clock_layers
  global_route -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
  lassign [route_misses] setup hold miss
  puts [format "repair round %d: setup %.1f ps at %s, hold %.1f ps at %s" $round $setup $slow_corner $hold $fast_corner]
}

# Limits on the final routes
# The last reroute leaves some nets over the slew limit, which are buffered
# and routed once more.
repair_design
detailed_placement
check_placement -verbose
assign_clock_layers
global_route -congestion_report_file $congestion_report
estimate_parasitics -global_routing

# Antennas
# The kit's technology LEF states no antenna rules, so the check is expected
# to find nothing. Any violation is repaired with bridges, since the library
# has no diode.
set antenna_report [file join $reports global_route_antennas.rpt]
set violations [check_antennas -report_file $antenna_report]
if {$violations > 0} {
  repair_antennas -jumper_only
  set violations [check_antennas -report_file $antenna_report]
}
puts "antenna violations after global route: $violations"

save_stage global_route
write_verilog [file join $pnr_dir global_route.v]
report_stage_timing global_route
