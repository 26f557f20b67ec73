# Landing gate on the stitched global placement: constraints, macros, supplies
source [file join [file dirname [info script]] load.tcl]

set failures {}
set reports [file join $pnr_dir reports]

# Constraints that match nothing
# Each object query of the constraints is wrapped, so that one that finds
# nothing is noted unless it was asked to be quiet.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command ${command}_unchecked
  proc $command {args} [string map [list @ $command] {
    set found [@_unchecked {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "@ $args"
    }
    return $found
  }]
}
read_slow_views
read_db [file join $pnr_dir scan_stitch.odb]
apply_timing
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# Unconstrained endpoints
set setup_report [file join $reports ci_check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set channel [open $setup_report]
set setup_text [string trim [read $channel]]
close $channel
if {$setup_text ne ""} {
  lappend failures "check_setup: see $setup_report"
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [block_macros]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {[string compare $name [$other getName]] >= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# Supplies
# Every supply pin of every instance must be on its net, and each net's
# shapes must form one grid with the block pins. The cells are not on their
# rows yet, so the grid is checked as at the floorplan.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net $supply_nets {
  if {[catch {check_power_grid -net $net -floorplanning -error_file [file join $reports ci_grid_$net.rpt]} message]} {
    lappend failures "supply grid $net: $message"
  }
}

set summary [open [file join $reports ci_checks.rpt] w]
puts $summary "macros [llength $macros], supply nets $supply_nets, failures [llength $failures]"
foreach failure $failures {
  puts $summary $failure
}
close $summary
foreach failure $failures {
  puts "CI check failed: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "CI checks pass: constraints, macros and supplies"
