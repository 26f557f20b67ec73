# Clock tree figures of a routed layout on its extracted parasitics.
# Exit status 1: a section could not be computed; 2: the inputs could not be read.

proc give_up {message} {
  puts stderr "clock_tree_report: cannot run: $message"
  exit 2
}

foreach name {CLOCK_TREE_LAYOUT CLOCK_TREE_SPEF CLOCK_TREE_CLOCKS CLOCK_TREE_REPORT
              PNR_DIR PLATFORM_DIR GRADE_DIR FUNC_SDC SHIFT_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "$name is not set"
  }
}
foreach file [list $::env(CLOCK_TREE_LAYOUT) $::env(CLOCK_TREE_SPEF) $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
  if {![file readable $file]} {
    give_up "no file $file"
  }
}

# Layout and timing, as the routing stages set them up
set script_dir [file dirname [file normalize [info script]]]
set layout $::env(CLOCK_TREE_LAYOUT)
set spef $::env(CLOCK_TREE_SPEF)
set clocks $::env(CLOCK_TREE_CLOCKS)
set modes {func shift}
set ::clock_tree_built 1
if {[catch {
  source [file join $script_dir .. flow load.tcl]
  read_corner_views
  if {[string match *.odb $layout]} {
    read_db $layout
  } else {
    read_kit_views
    read_def $layout
  }
  apply_timing
  add_shift_mode
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
} message]} {
  give_up $message
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set corners [list $slow_corner $fast_corner]
set test_pins [concat $test_ports $asynchronous_inputs]

set failures {}
proc fail {section clock reason} {
  lappend ::failures [list $section $clock $reason]
}

# Tree topology
# From each clock port the tree is walked net by net. Buffers and inverters
# add a level; a clock gate passes the clock on at the same level, and its
# clock input is not a register clock in Liberty. A net that reaches a
# register or macro clock pin is a leaf, every other one a trunk.
proc lib_cell_of {inst} {
  set name [[$inst getMaster] getName]
  if {![info exists ::lib_cells($name)]} {
    set ::lib_cells($name) [lindex [get_lib_cells -quiet */$name] 0]
  }
  return $::lib_cells($name)
}

proc walk_tree {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return -code error "no port $port with a net"
  }
  set tree [dict create nets {} sinks {} buffers 0 gates 0 others 0]
  set work [list [list [$bterm getNet] 0]]
  while {[llength $work] > 0} {
    set next {}
    foreach item $work {
      lassign $item net level
      if {[dict exists $tree nets [$net getName]]} {
        continue
      }
      set leaf 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [sta::db_to_sta_pin $iterm]
        set cell [lib_cell_of $inst]
        if {[get_property $pin is_register_clock]} {
          set leaf 1
          set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "flop"}]
          dict set tree sinks [get_full_name $pin] [list $pin $kind $level]
        } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]
                                  || [get_property $pin is_clock])} {
          set step [expr {[get_property $pin is_clock] ? 0 : 1}]
          dict incr tree [expr {$step ? "buffers" : "gates"}]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$level + $step}]]
            }
          }
        } else {
          dict incr tree others
        }
      }
      dict set tree nets [$net getName] [list $net [expr {$leaf ? "leaf" : "trunk"}]]
    }
    set work $next
  }
  return $tree
}

# Wire of a net by layer, in database units. Each path starts on a layer,
# at a new point or at a junction, and a via moves it to the via's other
# layer.
proc wire_by_layer {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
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
      set last [expr {[dict exists $points $junction] ? [dict get $points $junction] : ""}]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $point ne $last} {
        set span [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer $span
      }
      set last $point
      dict set points [$decoder getJunctionId] $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      if {$last ne ""} {
        dict set points [$decoder getJunctionId] $last
      }
    }
  }
  return $lengths
}

# Clock arrival at a sink, midway between early and late, for the edge that
# the clock launches on its own rising edge
proc arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" [string trim $line] -> rise_early rise_late fall_early fall_late]} {
      foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
        if {[string is double -strict $early] && [string is double -strict $late]} {
          return [expr {($early + $late) / 2.0}]
        }
      }
    }
  }
  return ""
}

proc spread {values} {
  set count [llength $values]
  if {$count == 0} {
    return {}
  }
  set sorted [lsort -real $values]
  return [list $count [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $sorted end]]
}

# Registers with a timed path from a data input port or to an output port.
# Clock, reset and test pins are left out.
proc port_sinks {} {
  global clocks test_pins
  set skip [concat $clocks $test_pins]
  set names {}
  foreach port [get_ports -filter "direction == input" *] {
    if {[get_name $port] in $skip} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only] {
      if {![get_property $pin is_port]} {
        lappend names [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  foreach port [get_ports -filter "direction == output" *] {
    foreach pin [get_fanin -to $port -startpoints_only] {
      if {[get_property $pin is_register_clock]} {
        lappend names [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  return [lsort -unique $names]
}

# Parasitics on the clock nets
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string map {\\ ""} [string trim $line]]
  if {$name ne "" && ![string match Found* $name]} {
    dict set unannotated $name 1
  }
}

set trees {}
set section_lines {}
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail setup $clock "no clock $clock in the constraints"
    continue
  }
  if {[catch {walk_tree $clock} tree]} {
    fail levels $clock $tree
    continue
  }
  dict set trees $clock $tree
  dict for {name record} [dict get $tree nets] {
    lassign $record net kind
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [get_full_name [sta::db_to_sta_pin $iterm]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers [$bterm getName]
      }
    }
    foreach driver $drivers {
      if {[dict exists $unannotated [string map {\\ ""} $driver]]} {
        fail parasitics $clock "clock net $name has no parasitics from [file tail $spef]"
      }
    }
  }
}

# Every register clock pin must hang on one of the clocks named
set reached 0
dict for {clock tree} $trees {
  incr reached [dict size [dict get $tree sinks]]
}
set registers [llength [all_registers -clock_pins]]
if {$reached != $registers} {
  fail levels [join $clocks ,] "the trees reach $reached of $registers register clock pins"
}

# Insertion delay and port registers, each mode at each corner
set port_names {}
foreach mode $modes {
  set_mode $mode
  dict set port_names $mode [port_sinks]
}
set_mode func

set delay_rows {}
set skew_rows {}
dict for {clock tree} $trees {
  foreach mode $modes {
    set ports [dict get $port_names $mode]
    foreach corner $corners {
      set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
      set values {flop {} sram {}}
      set by_cell {}
      set missing 0
      dict for {name sink} [dict get $tree sinks] {
        lassign $sink pin kind level
        set time [arrival $pin $clock $scene]
        if {$time eq ""} {
          incr missing
          continue
        }
        dict lappend values $kind $time
        dict set by_cell [get_full_name [get_cells -of_objects $pin]] $time
      }
      if {$missing > 0} {
        fail insertion $clock "$missing clock pins have no arrival in $scene"
      }
      set row [list $clock $mode $corner]
      foreach kind {flop sram} {
        set figures [spread [dict get $values $kind]]
        if {[llength $figures] == 0} {
          lappend row - - - -
        } else {
          lappend row {*}$figures
        }
      }
      lappend delay_rows $row
      if {[llength [dict get $values flop]] == 0} {
        fail insertion $clock "no flop clock pin has an arrival in $scene"
        continue
      }
      set mean [lindex [spread [dict get $values flop]] 2]
      set times {}
      foreach name $ports {
        if {[dict exists $by_cell $name]} {
          lappend times [dict get $by_cell $name]
        }
      }
      if {[llength $times] == 0} {
        fail skew $clock "no port register in $scene"
        continue
      }
      lassign [spread $times] count least average greatest
      set widest [expr {max($greatest - $mean, $mean - $least)}]
      lappend skew_rows [list $clock $mode $corner $count $least $greatest [expr {$greatest - $least}] $mean $widest]
    }
  }
}

# Every macro clock pin needs an arrival on some clock
set macro_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_pins
  }
}
set sram_reached 0
dict for {clock tree} $trees {
  dict for {name sink} [dict get $tree sinks] {
    if {[lindex $sink 1] eq "sram"} {
      incr sram_reached
    }
  }
}
if {$macro_pins == 0} {
  fail insertion sram "the layout has no macro"
} elseif {$sram_reached != $macro_pins} {
  fail insertion sram "the trees reach $sram_reached clock pins of $macro_pins macros"
}

# Levels and wire by layer
set level_rows {}
set wire_rows {}
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
dict for {clock tree} $trees {
  set levels {flop {} sram {}}
  dict for {name sink} [dict get $tree sinks] {
    dict lappend levels [lindex $sink 1] [lindex $sink 2]
  }
  set all [concat [dict get $levels flop] [dict get $levels sram]]
  if {[llength $all] == 0} {
    fail levels $clock "the port reaches no register clock pin"
    continue
  }
  set all [lsort -integer $all]
  set trunk_nets 0
  set leaf_nets 0
  set trunk {}
  set leaf {}
  set bare {}
  dict for {name record} [dict get $tree nets] {
    lassign $record net kind
    set lengths [wire_by_layer $net]
    if {[dict size $lengths] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend bare $name
    }
    if {$kind eq "trunk"} {
      incr trunk_nets
      set target trunk
    } else {
      incr leaf_nets
      set target leaf
    }
    dict for {layer length} $lengths {
      dict incr $target $layer $length
    }
  }
  set flop_levels [lsort -integer [dict get $levels flop]]
  set sram_levels [lsort -integer [dict get $levels sram]]
  lappend level_rows [list $clock [dict get $tree buffers] [dict get $tree gates] $trunk_nets $leaf_nets \
    [lindex $all 0] [lindex $all end] \
    [expr {[llength $sram_levels] ? "[lindex $sram_levels 0]-[lindex $sram_levels end]" : "-"}]]
  if {[lindex $all 0] == 0} {
    set direct 0
    foreach level $all {
      if {$level == 0} {
        incr direct
      }
    }
    fail levels $clock "$direct clock pins hang on the port's own net, with no buffer"
  }
  if {$trunk_nets == 0} {
    fail trunk $clock "no trunk net: the port drives only leaves"
  } elseif {[tcl::mathop::+ 0 {*}[dict values $trunk]] == 0} {
    fail trunk $clock "its $trunk_nets trunk nets carry no wire"
  }
  if {[llength $bare] > 0} {
    fail trunk $clock "[llength $bare] clock nets have no wire, such as [lindex $bare 0]"
  }
  lappend wire_rows [list $clock $trunk $leaf]
}

# Report
proc ps {value} {
  return [expr {$value eq "-" ? "-" : [format %.1f $value]}]
}
proc um {value} {
  return [format %.1f [expr {double($value) / $::units}]]
}

set report [open $::env(CLOCK_TREE_REPORT) w]
puts $report "Clock tree of [file tail $layout] on [file tail $spef], clocks [join $clocks {, }]"
puts $report "Arrivals in ps, midway between early and late, on the rising clock edge."
puts $report ""
puts $report "Insertion delay"
puts $report [format "%-8s %-6s %-8s | %6s %8s %8s %8s | %5s %8s %8s %8s" \
  clock mode corner flops least mean greatest srams least mean greatest]
foreach row $delay_rows {
  lassign $row clock mode corner flops flop_least flop_mean flop_greatest srams sram_least sram_mean sram_greatest
  puts $report [format "%-8s %-6s %-8s | %6s %8s %8s %8s | %5s %8s %8s %8s" $clock $mode $corner \
    $flops [ps $flop_least] [ps $flop_mean] [ps $flop_greatest] $srams [ps $sram_least] [ps $sram_mean] [ps $sram_greatest]]
}
puts $report ""
puts $report "Port registers (a timed path from a data input or to an output)"
puts $report [format "%-8s %-6s %-8s %9s %8s %8s %7s %10s %12s" \
  clock mode corner registers least greatest skew "flop mean" "widest off"]
foreach row $skew_rows {
  lassign $row clock mode corner count least greatest skew mean widest
  puts $report [format "%-8s %-6s %-8s %9d %8.1f %8.1f %7.1f %10.1f %12.1f" $clock $mode $corner $count $least $greatest $skew $mean $widest]
}
puts $report ""
puts $report "Levels (buffers and inverters from the port to a clock pin; clock gates are not counted)"
puts $report [format "%-8s %8s %6s %7s %7s %6s %6s %12s" clock buffers gates trunks leaves least greatest "sram levels"]
foreach row $level_rows {
  puts $report [format "%-8s %8d %6d %7d %7d %6d %6d %12s" {*}$row]
}
puts $report ""
puts $report "Wire by layer, um"
foreach row $wire_rows {
  lassign $row clock trunk leaf
  puts $report [format "%-8s %-6s %10s %10s" $clock layer trunk leaf]
  set trunk_total 0
  set leaf_total 0
  foreach layer $layers {
    set trunk_length [expr {[dict exists $trunk $layer] ? [dict get $trunk $layer] : 0}]
    set leaf_length [expr {[dict exists $leaf $layer] ? [dict get $leaf $layer] : 0}]
    if {$trunk_length == 0 && $leaf_length == 0} {
      continue
    }
    incr trunk_total $trunk_length
    incr leaf_total $leaf_length
    puts $report [format "%-8s %-6s %10s %10s" "" $layer [um $trunk_length] [um $leaf_length]]
  }
  puts $report [format "%-8s %-6s %10s %10s" "" total [um $trunk_total] [um $leaf_total]]
}
puts $report ""
foreach failure $failures {
  lassign $failure section clock reason
  puts $report "cannot compute $section for $clock: $reason"
}
if {[llength $failures] > 0} {
  puts $report "CLOCK TREE REPORT FAIL: [llength $failures] sections could not be computed"
} else {
  puts $report "CLOCK TREE REPORT DONE"
}
close $report

set channel [open $::env(CLOCK_TREE_REPORT)]
puts -nonewline [read $channel]
close $channel
exit [expr {[llength $failures] > 0 ? 1 : 0}]
