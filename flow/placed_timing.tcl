# Placed timing at SS_aged, with scan flops, clock gates, OCV and uncertainty
source [file join [file dirname [info script]] load.tcl]
open_stage detail_place

set reports [file join $pnr_dir reports]
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 \
  > [file join $reports placed_timing.rpt]
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == output"] \
  -fields {slew cap fanout} -digits 1 >> [file join $reports placed_timing.rpt]
report_tns -digits 1 >> [file join $reports placed_timing.rpt]
report_worst_slack -max -digits 1 >> [file join $reports placed_timing.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $reports placed_limits.rpt]

# Cell count and threshold mix
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
    dict incr counts $flavour
  }
}
set summary [open [file join $reports placed_cells.rpt] w]
set total [tcl::mathop::+ {*}[dict values $counts]]
foreach flavour [lsort [dict keys $counts]] {
  puts $summary [format "%-4s %7d  %5.1f %%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
close $summary
report_design_area >> [file join $reports placed_cells.rpt]

# Congestion from a trial global route; the database is not saved.
global_route -allow_congestion -verbose -congestion_report_file [file join $reports placed_congestion.rpt]
