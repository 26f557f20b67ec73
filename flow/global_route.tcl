# Global route on M2 to M7, repair on the routes at SS_aged and FF, antennas
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage cts_repair both
source [file join $::env(GRADE_DIR) clock_layers.tcl]

set reports [file join $pnr_dir reports]
set congestion_report [file join $reports global_route_congestion.rpt]
add_shift_mode
assign_clock_layers

# First route
# No overflow is accepted: the stage stops here if any is left.
global_route -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_stage_timing global_route_before_repair

# Hold is the worse of the two modes at the fast corner
proc route_misses {} {
  global slow_corner fast_corner
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $slow_corner] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $fast_corner] min]]
  set shift_hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene shift_$fast_corner] min]]
  set hold [expr {min($hold, $shift_hold)}]
  return [list $setup $hold [expr {min($setup, 0.0) + min($hold, 0.0)}]]
}

# Repair on the routes
# Each round legalizes what it changed and routes every net again. The
# router's incremental mode is not used: after a repair it reported no net
# routed again, and setup then read 200 ps worse. Rounds go on until setup
# has the route margin in hand and hold is met.
lassign [route_misses] setup hold miss
for {set round 1} {$round <= $route_repair_rounds && ($setup < $route_setup_margin || $hold < 0)} {incr round} {
  repair_design
  repair_setup $route_setup_margin
  estimate_parasitics -global_routing
  repair_design
  repair_hold $hold_margin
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

# Both modes hold scan_en and test_mode constant, so the timer gives their
# buffer trees no slew, and every repair since placement has left them
# alone. The case is lifted for a repair of these trees alone, as at
# placement, and set again after it. The detailed-route repair cannot see
# them, so a fifth of the limit is kept in hand here for the difference
# between global and detailed routes. Every other net is held by dont_touch
# meanwhile: with that margin on all nets, this repair chained small
# buffers onto the long nets to the read-data SRAMs and took 24 ps of setup.
# The scan output paths join them: each chain's last register reaches its
# scan_out port through a gate that scan_en opens, so the functional mode
# gives the buffers behind the gate no slew either.
proc test_tree_nets {} {
  global test_ports
  set nets {}
  set front [get_nets -of_objects [get_ports $test_ports]]
  foreach gate [get_cells -quiet scan_out_gate_*] {
    lappend front {*}[get_nets -quiet -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  }
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {[dict exists $nets [get_name $net]]} {
        continue
      }
      dict set nets [get_name $net] 1
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
          lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
        }
      }
    }
    set front $next
  }
  return $nets
}

proc repair_test_tree {} {
  global test_ports
  set tree_nets [test_tree_nets]
  set held {}
  foreach net [get_nets *] {
    if {![dict exists $tree_nets [get_name $net]]} {
      lappend held $net
    }
  }
  puts "limit repair with margin on [dict size $tree_nets] test tree nets, [llength $held] nets held"
  unset_case_analysis [get_ports $test_ports]
  set_dont_touch $held
  repair_design -slew_margin 20
  unset_dont_touch $held
  set_case_analysis 0 [get_ports $test_ports]
}
repair_test_tree
repair_setup $route_setup_margin
estimate_parasitics -global_routing
repair_design
repair_hold $hold_margin

# Ports that meet logic
# Every port that switches must meet a buffer or an inverter first. After
# the repairs a few ports still sit on a gate, as the scan output gates do.
# Each gets a buffer of its own, kept from later repairs by dont_touch. The
# clock ports are left to the tree.
set port_buffers {}
foreach port [get_ports -filter "direction != inout"] {
  set net [get_nets -quiet -of_objects $port]
  if {[get_name $port] in {clk reg_clk} || $net eq ""} {
    continue
  }
  set gated 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      set gated 1
    }
  }
  if {$gated} {
    lappend port_buffers [insert_buffer -buffer_cell $port_buffer -net $net \
      -buffer_name port_buffer -net_name port_net]
    puts "port buffer on [get_name $port]"
  }
}
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
}
detailed_placement
check_placement -verbose
assign_clock_layers
global_route -congestion_report_file $congestion_report
estimate_parasitics -global_routing

# The test trees on the final global routes
# The full reroute above can take a test tree net the long way round. In the
# layout of commit 0f2401c one net of chain 10's scan output path, between
# two buffers 40 um apart at the south edge, was routed 133 um, up to 47 um
# into the block on M7, and read 112 ps after detailed routing against the
# 90 ps limit; no repair after this stage sees it. The test trees are
# repaired once more on these routes, and what changed is routed
# incrementally.
global_route -start_incremental
repair_test_tree
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report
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
