# Clock wire by layer in a routed DEF, held to the trunk layers M6 and M7
#
# openroad -exit scripts/clock_trunk_layers.tcl, with CLOCK_LAYERS_DEF,
# CLOCK_LAYERS_LEFS (technology LEF first), CLOCK_LAYERS_LIBS (Liberty of
# every cell and macro, one corner), CLOCK_LAYERS_PORTS (clock ports),
# CLOCK_LAYERS_REPORT and, optionally, CLOCK_LAYERS_REACH (um, 1.0).
#
# A leaf is a clock net that drives a clock pin of a register or macro, and
# every other clock net is a trunk. Trunk wire must lie on M6 and M7 apart
# from vias and pin access. A trunk wire segment on another layer is pin
# access when the whole segment lies within the reach of one pin shape of
# its own net (an instance pin or a port pin), measured along x and y, so a
# segment that runs from one pin to another never is. Exit status 0 means
# the target is met, 1 that it is not, and 2 that the check could not run.

set trunk_layers {M6 M7}
set leaf_layers {M2 M3 M4 M5}

proc fail_to_run {message} {
  puts stderr "clock_trunk_layers: cannot run: $message"
  exit 2
}

# Liberty pin of an instance pin, looked up once for each cell and pin
proc liberty_pin {iterm} {
  set name "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::liberty_pins($name)]} {
    set found [get_lib_pins -quiet */$name]
    if {[llength $found] == 0} {
      error "no Liberty pin $name"
    }
    set ::liberty_pins($name) [lindex $found 0]
  }
  return $::liberty_pins($name)
}

# The clock passes buffers, inverters and clock gates, whose clock input
# Liberty marks as a clock but not as a register clock.
proc passes_clock {iterm} {
  set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property [liberty_pin $iterm] is_clock]}]
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Both ends within reach of one pin shape hold the whole straight segment there
proc near_pin {x1 y1 x2 y2 boxes reach} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {min($x1, $x2) >= $left - $reach && max($x1, $x2) <= $right + $reach
        && min($y1, $y2) >= $bottom - $reach && max($y1, $y2) <= $top + $reach} {
      return 1
    }
  }
  return 0
}

# Wire segments of a net as {layer x1 y1 x2 y2}. Each path starts on a
# layer, at a new point or at an earlier one (a junction), and a via moves
# it to the via's other layer.
proc wire_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set points {}
  set layer ""
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set junction [$decoder getJunctionValue]
      set last ""
      if {[dict exists $points $junction]} {
        set last [dict get $points $junction]
      }
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $point ne $last} {
        lappend segments [list $layer {*}$last {*}$point]
      }
      set last $point
      dict set points [$decoder getJunctionId] $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      if {$opcode == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
      if {$last ne ""} {
        dict set points [$decoder getJunctionId] $last
      }
    }
  }
  return $segments
}

proc add {dictionary_name value args} {
  upvar $dictionary_name dictionary
  set old [expr {[dict exists $dictionary {*}$args] ? [dict get $dictionary {*}$args] : 0}]
  dict set dictionary {*}$args [expr {$old + $value}]
}

proc value_of {dictionary args} {
  return [expr {[dict exists $dictionary {*}$args] ? [dict get $dictionary {*}$args] : 0}]
}

proc um {value} {
  return [format %.1f [expr {double($value) / $::units}]]
}

proc check {} {
  global trunk_layers leaf_layers units
  set reach_um [expr {[info exists ::env(CLOCK_LAYERS_REACH)] ? $::env(CLOCK_LAYERS_REACH) : 1.0}]

  # Layout and views
  foreach lef $::env(CLOCK_LAYERS_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CLOCK_LAYERS_LIBS) {
    read_liberty $lib
  }
  read_def $::env(CLOCK_LAYERS_DEF)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $units)}]

  # Clock nets from the ports down
  set work {}
  foreach name $::env(CLOCK_LAYERS_PORTS) {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no clock port $name with a net"
    }
    lappend work [$bterm getNet]
  }
  set kind {}
  while {[llength $work] > 0} {
    set next {}
    foreach net $work {
      if {[dict exists $kind [$net getName]]} {
        continue
      }
      set leaf 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[get_property [liberty_pin $iterm] is_register_clock]} {
          set leaf 1
        } elseif {[passes_clock $iterm]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      dict set kind [$net getName] [expr {$leaf ? "leaf" : "trunk"}]
    }
    set work $next
  }

  # Lengths by layer
  set length {}
  set access {}
  set offenders {}
  set unrouted {}
  set counts {leaf 0 trunk 0}
  dict for {name net_kind} $kind {
    set net [$block findNet $name]
    dict incr counts $net_kind
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
      }
      continue
    }
    set boxes {}
    if {$net_kind eq "trunk"} {
      set boxes [pin_boxes $net]
    }
    set stray 0
    foreach segment [wire_segments $wire] {
      lassign $segment layer x1 y1 x2 y2
      set span [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      add length $span $net_kind $layer
      if {$net_kind ne "trunk" || $layer in $trunk_layers} {
        continue
      }
      if {[near_pin $x1 $y1 $x2 $y2 $boxes $reach]} {
        add access $span $layer
      } else {
        incr stray $span
      }
    }
    if {$stray > 0} {
      lappend offenders [list $name $stray]
    }
  }

  # Report
  set report [open $::env(CLOCK_LAYERS_REPORT) w]
  puts $report "Clock wire by layer in [file tail $::env(CLOCK_LAYERS_DEF)], clocks $::env(CLOCK_LAYERS_PORTS)"
  puts $report "[dict get $counts trunk] trunk nets, [dict get $counts leaf] leaf nets, pin access reach $reach_um um"
  puts $report ""
  puts $report [format "%-6s %12s %14s %12s" layer "trunk um" "pin access um" "leaf um"]
  set totals {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set layer [$layer getName]
    set trunk [value_of $length trunk $layer]
    set leaf [value_of $length leaf $layer]
    if {$trunk == 0 && $leaf == 0} {
      continue
    }
    add totals $trunk trunk
    add totals $leaf leaf
    add totals [value_of $access $layer] access
    if {$layer in $trunk_layers} {
      add totals $trunk on_target
    }
    if {$layer ni $leaf_layers} {
      add totals $leaf leaf_elsewhere
    }
    puts $report [format "%-6s %12s %14s %12s" $layer [um $trunk] [um [value_of $access $layer]] [um $leaf]]
  }
  set trunk_total [value_of $totals trunk]
  puts $report [format "%-6s %12s %14s %12s" total [um $trunk_total] [um [value_of $totals access]] [um [value_of $totals leaf]]]
  puts $report ""
  puts $report [format "trunk wire on %s: %s of %s um (%.2f %%)" [join $trunk_layers " and "] [um [value_of $totals on_target]] \
    [um $trunk_total] [expr {$trunk_total > 0 ? 100.0 * [value_of $totals on_target] / $trunk_total : 0.0}]]
  set stray_total 0
  foreach offender $offenders {
    incr stray_total [lindex $offender 1]
  }
  puts $report "trunk wire elsewhere beyond pin access: [um $stray_total] um on [llength $offenders] nets"
  foreach offender [lrange [lsort -integer -decreasing -index 1 $offenders] 0 19] {
    puts $report [format "  %-40s %10s um" [lindex $offender 0] [um [lindex $offender 1]]]
  }
  puts $report "leaf wire outside [lindex $leaf_layers 0] to [lindex $leaf_layers end] (not judged): [um [value_of $totals leaf_elsewhere]] um"
  if {[llength $unrouted] > 0} {
    puts $report "clock nets without wire: [llength $unrouted] ([join [lrange $unrouted 0 9] {, }])"
  }
  set passed [expr {$trunk_total > 0 && $stray_total == 0 && [llength $unrouted] == 0}]
  puts $report "clock trunk layers: [expr {$passed ? {PASS} : {FAIL}}]"
  close $report
  return $passed
}

foreach name {CLOCK_LAYERS_DEF CLOCK_LAYERS_LEFS CLOCK_LAYERS_LIBS CLOCK_LAYERS_PORTS CLOCK_LAYERS_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail_to_run "$name is not set"
  }
}
foreach file [concat $::env(CLOCK_LAYERS_DEF) $::env(CLOCK_LAYERS_LEFS) $::env(CLOCK_LAYERS_LIBS)] {
  if {![file readable $file]} {
    fail_to_run "no file $file"
  }
}
if {[catch {check} passed]} {
  fail_to_run $passed
}
set channel [open $::env(CLOCK_LAYERS_REPORT)]
puts -nonewline [read $channel]
close $channel
exit [expr {$passed ? 0 : 1}]
