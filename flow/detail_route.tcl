# Detailed route, then timing on extracted parasitics at SS_aged and FF
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage global_route both
source [file join $::env(GRADE_DIR) clock_layers.tcl]

set reports [file join $pnr_dir reports]
add_shift_mode
assign_clock_layers

# Route
detailed_route -output_drc [file join $reports detail_route_drc_first.rpt] \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] -verbose 1

# Repair on extracted parasitics
# Setup, hold and the slew limits are repaired at both corners, and each
# round is routed and extracted again; a round that loses is undone. The
# repair's extraction prices most nets quickly, about 2% off, and sign-off
# read three pins up to 1.3% over the slew limit that the repair had left
# at it, so the limit repair keeps 5% in hand and may take more rounds.
# Aiming at 20 ps of setup, the three rounds of the default ended with two
# pins still at the limit, which sign-off read up to 5% over it, so the
# repair gets eight. Sign-off's timer also reads slews on long nets up to
# 11% above the flow's (94.4 against 85.2 ps on one), so the limit repair
# keeps 12% in hand.
set rules $platform_dir/rcx_patterns.rules
repair_on_extraction $routed_setup_margin $hold_margin 12 $rules 8

# Checks on the final wires, which are saved as checked
set drc_report [file join $reports detail_route_drc.rpt]
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "router violations after detailed route: $markers"
set antenna_violations [check_antennas -report_file [file join $reports detail_route_antennas.rpt]]
puts "antenna violations after detailed route: $antenna_violations"
check_routed_wiring

save_stage detail_route
write_verilog [file join $pnr_dir detail_route.v]

# Extracted timing
# One set of extraction rules serves both corners; the file is read for
# each scene of both modes so that each is timed on it. Shorts that the
# router left are counted above, and extraction keeps its result despite
# them, so that the timing of such a layout can still be read.
extract_parasitics -ext_model_file $rules -allow_connection_faults
set spef [file join $pnr_dir detail_route.spef]
write_spef $spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $spef
}
report_stage_timing detail_route
