# Repair cells, slack and output slews of one layout stage
# PNR_DIR and REPORT_STAGE name the database, as the stages' own variables do.
source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

set stage $::env(REPORT_STAGE)
if {![file exists [file join $pnr_dir $stage.odb]]} {
  error "no database $stage.odb in $pnr_dir"
}
if {$stage in {cts global_route}} {
  set ::clock_tree_built 1
  open_stage $stage both
  add_shift_mode
} elseif {$stage in {detail_route fill}} {
  error "$stage needs extracted parasitics, which this report does not make"
} else {
  open_stage $stage
}
if {$stage eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Cells by the name that their step gives them
set kinds {hold rebuffer load_slew wire clkbuf sram_clock_buffer port_buffer scan_out_gate remap}
set counts {}
set areas {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  }
  set kind netlist
  foreach prefix $kinds {
    if {[string match $prefix* [$inst getName]]} {
      set kind $prefix
      break
    }
  }
  dict incr counts $kind
  if {![dict exists $areas $kind]} {
    dict set areas $kind 0.0
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set total 0
set total_area 0.0
foreach kind [concat netlist $kinds] {
  if {[dict exists $counts $kind]} {
    puts [format "cells %-18s %7d %9.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
    incr total [dict get $counts $kind]
    set total_area [expr {$total_area + [dict get $areas $kind]}]
  }
}
puts [format "cells %-18s %7d %9.1f um2" all $total $total_area]

# Worst slack of each scene
foreach scene [sta::scenes] {
  puts [format "slack %-14s setup %8.1f ps  hold %8.1f ps" [$scene name] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# Slew at the cell outputs, at the slow corner, in 10 ps steps
# Macros are left out, since their slews come from their own views, and so
# are clock gates, whose outputs wait for the clock tree.
set bins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [string match $scan_exempt_masters [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
    if {[string is double -strict $slew]} {
      dict incr bins [expr {int($slew / 10.0) * 10}]
    }
  }
}
foreach low [lsort -integer [dict keys $bins]] {
  puts [format "slew %3d to %3d ps %7d outputs" $low [expr {$low + 10}] [dict get $bins $low]]
}

set limits [file join $pnr_dir reports ${stage}_repair_limits.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $limits
set violators 0
set report [open $limits]
foreach line [split [read $report] \n] {
  if {[string match *VIOLATED* $line]} {
    incr violators
  }
}
close $report
puts "limit violations $violators, listed in $limits"
