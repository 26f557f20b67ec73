# Slew margin on the routed wires, as a scripted ECO on the detailed route
#
# The repair on extracted parasitics holds every pin to the 90 ps limit by
# the flow's own extraction, and aims lower, but leaves pins between its aim
# and the limit where a round would lose. Sign-off extracts on its own and
# reads long, detoured nets higher: in the layout of commit f27e1a2 a write
# data net to a read-buffer SRAM, routed 183 um for a 56 um span along the
# south edge, read 88.7 ps in the flow and 93.3 ps in sign-off. Each load
# pin whose slew at SS_aged lies above routed_slew_aim, and whose wire adds
# at least routed_slew_wire to its driver's slew, gets a buffer of its own
# halfway along its routed wire from the driver, driving it and any other
# such loads of the net. Halfway is taken on the route, not between the
# pins: the nets that gave these slews run round an SRAM at the south edge,
# and a first version that put the buffer midway between the pins put it
# inside the macro's outline; legalized away from the route, the buffers
# drove their half of the wire at up to 124 ps. Every other cell stays where it is, and only the changed nets
# are routed again. A driver whose own slew is above routed_driver_aim
# takes the next size of its function where that fits near its place;
# other pins whose slew comes from the driver are listed. The stage ends
# with the extracted timing, as the detailed-route stage does.
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage detail_route both
source [file join $::env(GRADE_DIR) clock_layers.tcl]
add_shift_mode
set block [ord::get_db_block]
set reports [file join $pnr_dir reports]
set rules $platform_dir/rcx_patterns.rules

# The aim: sign-off has read long nets up to 11% above the flow's extraction
# (94.4 against 85.2 ps on one net of an earlier layout), so 90 ps less 11%.
set routed_slew_aim 80
set routed_slew_wire 15
set routed_slew_buffer BUFx6f_ASAP7_75t_R
set eco_move_limit 3.0
set eco_rounds 4
set eco_shares {0.5 0.35 0.65 0.25 0.75}
# A driver whose own slew lies above this gets the next size of its
# function, where that fits within eco_move_limit of its place, and so does
# the driver of a load pin above it whose wire adds less than
# routed_slew_wire: on the layout of commit 3871ff0 a buffer's input read
# 93.6 ps with 79.9 ps from its driver, was only listed, and sign-off read
# it at 90.11 ps.
set routed_driver_aim 86
# A slew buffer costs its path time: on the layout of commit 33621d8 one
# on a 95.7 um net took a path to a read-buffer SRAM from +30.8 to
# +10.6 ps. A net whose load has less setup slack than routed_eco_slack is
# first routed again on the upper signal layers, whose wires have less
# resistance, and gets a buffer in a later round only if its slew is then
# still above routed_driver_aim; else it is listed.
set routed_eco_slack 50
set routed_eco_layers {M5 M7}

proc read_extracted {name} {
  global pnr_dir rules
  extract_parasitics -ext_model_file $rules -allow_connection_faults
  set spef [file join $pnr_dir $name.spef]
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

# Load pins over the aim at SS_aged, with the test ports' case lifted so that
# the scan paths have slews too. Each entry: pin, its slew, its driver's
# slew, both in ps.
proc pins_over_aim {aim} {
  global test_ports slow_corner
  set_mode func
  unset_case_analysis [get_ports $test_ports]
  set_max_transition $aim [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2 -scenes $slow_corner
  set text [sta::redirect_string_end]
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  set found {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit slew]} {
      continue
    }
    if {$limit != $aim} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver_slew 0.0
    if {[llength $driver] == 1} {
      set driver_slew [get_property $driver slew_max]
    }
    lappend found [list $pin $slew $driver_slew]
  }
  return $found
}

# Points of a routed wire as straight segments {x1 y1 x2 y2}; vias join
# points of the same place, so layers are left out.
proc wire_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set points {}
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set junction [$decoder getJunctionValue]
      set last ""
      if {[dict exists $points $junction]} {
        set last [dict get $points $junction]
      }
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $point ne $last} {
        lappend segments [list {*}$last {*}$point]
      }
      set last $point
      dict set points [$decoder getJunctionId] $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      if {$last ne ""} {
        dict set points [$decoder getJunctionId] $last
      }
    }
  }
  return $segments
}

# The point at a share of the routed path from one place to another: the
# shortest path through the wire's segments, from the wire point nearest the
# first place to the one nearest the second. Empty when the wire has none.
proc route_point {wire from to share} {
  set graph {}
  foreach segment [wire_segments $wire] {
    lassign $segment x1 y1 x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    dict lappend graph "$x1 $y1" [list "$x2 $y2" $length]
    dict lappend graph "$x2 $y2" [list "$x1 $y1" $length]
  }
  if {[dict size $graph] == 0} {
    return ""
  }
  set ends {}
  foreach place [list $from $to] {
    lassign $place px py
    set best ""
    foreach node [dict keys $graph] {
      lassign $node nx ny
      set distance [expr {abs($nx - $px) + abs($ny - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $node
        set best_distance $distance
      }
    }
    lappend ends $best
  }
  lassign $ends start goal
  # Dijkstra over the few hundred points of one net
  set distance [dict create $start 0]
  set previous {}
  set open [list $start]
  set done {}
  while {[llength $open] > 0} {
    set node [lindex [lsort -command [list apply {{distance a b} {
      expr {[dict get $distance $a] - [dict get $distance $b]}}} $distance] $open] 0]
    set open [lsearch -all -inline -not -exact $open $node]
    dict set done $node 1
    if {$node eq $goal} {
      break
    }
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      if {[dict exists $done $next]} {
        continue
      }
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set previous $next $node
      }
    }
  }
  if {![dict exists $distance $goal]} {
    return ""
  }
  set path [list $goal]
  while {[lindex $path 0] ne $start} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  set half [expr {[dict get $distance $goal] * $share}]
  set walked 0.0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x1 y1
    lassign [lindex $path $i] x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$walked + $length >= $half && $length > 0} {
      set t [expr {($half - $walked) / double($length)}]
      return [list [expr {round($x1 + $t * ($x2 - $x1))}] [expr {round($y1 + $t * ($y2 - $y1))}] \
        [expr {round([dict get $distance $goal])}]]
    }
    set walked [expr {$walked + $length}]
  }
  return [list {*}$goal [expr {round([dict get $distance $goal])}]]
}

# Next larger cell of the same function and threshold voltage, or empty.
# The kit names a cell by its function, its drive after an x and its
# threshold voltage (NAND2x1p5_ASAP7_75t_L), so the sizes of a function are
# the cells that share the part before the drive and the last part.
proc next_size {lib_cell} {
  global dont_use_cells
  set name [get_name $lib_cell]
  if {![regexp {^([A-Za-z0-9]+?)x[0-9][0-9a-zA-Z]*_ASAP7_75t_(R|L|SL)$} $name -> function flavour]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP|TIE)} $function]} {
    return ""
  }
  set area [get_property $lib_cell area]
  set best ""
  set best_area 0.0
  foreach candidate [get_lib_cells -quiet */${function}x*_ASAP7_75t_$flavour] {
    set candidate_name [get_name $candidate]
    if {![regexp "^${function}x\\d" $candidate_name]} {
      continue
    }
    set barred 0
    foreach pattern $dont_use_cells {
      if {[string match [lindex [split $pattern /] end] $candidate_name]} {
        set barred 1
      }
    }
    set candidate_area [get_property $candidate area]
    if {$barred || $candidate_area <= $area} {
      continue
    }
    if {$best eq "" || $candidate_area < $best_area} {
      set best $candidate
      set best_area $candidate_area
    }
  }
  return $best
}

# The detailed route's own parasitics
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] [file join $pnr_dir detail_route.spef]
}

set report [open [file join $reports route_eco.rpt] w]
puts $report "# load pin, slew and its driver's slew at $slow_corner (ps), action; aim $routed_slew_aim ps, wire part at least $routed_slew_wire ps"
# Each round works on the extraction of the one before, until no pin is
# left to change. On a layout of commit 1c55626 one SRAM address pin went
# from under the aim to 114.8 ps in the first round's routes. On the
# layout of commit aec8017 the second round resized seven drivers, whose
# larger inputs took one driver before them to 112.5 ps, and the third
# round resized that one.
set promoted {}
for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {
  if {$eco_round > 1} {
    read_extracted route_eco_round
    puts $report "# round $eco_round"
  }
  set by_net {}
  set drivers {}
  set to_promote {}
  foreach entry [pins_over_aim $routed_slew_aim] {
    lassign $entry pin slew driver_slew
    if {$driver_slew > $routed_driver_aim || ($slew > $routed_driver_aim && $slew - $driver_slew < $routed_slew_wire)} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set driver_inst [get_name [get_cells -of_objects $driver]]
      if {![dict exists $drivers $driver_inst]} {
        dict set drivers $driver_inst [get_full_name $pin]
      }
    }
    set slack [get_property $pin slack_max]
    set net_name [get_name [get_nets -of_objects $pin]]
    if {$slew - $driver_slew >= $routed_slew_wire && $slack < $routed_eco_slack && ![dict exists $promoted $net_name]} {
      dict set to_promote $net_name 1
      puts $report [format "%-50s %6.1f %6.1f promoted: setup slack %.1f ps" [get_full_name $pin] $slew $driver_slew $slack]
    } elseif {$slew - $driver_slew >= $routed_slew_wire && $slack < $routed_eco_slack && $slew <= $routed_driver_aim} {
      puts $report [format "%-50s %6.1f %6.1f listed: setup slack %.1f ps, promoted before" [get_full_name $pin] $slew $driver_slew $slack]
    } elseif {$slew - $driver_slew >= $routed_slew_wire} {
      dict lappend by_net $net_name $pin
      puts $report [format "%-50s %6.1f %6.1f buffered" [get_full_name $pin] $slew $driver_slew]
    } elseif {$slew > $routed_driver_aim} {
      puts $report [format "%-50s %6.1f %6.1f driver resized" [get_full_name $pin] $slew $driver_slew]
    } else {
      puts $report [format "%-50s %6.1f %6.1f listed: the driver's own slew" [get_full_name $pin] $slew $driver_slew]
    }
  }

  set start_status {}
  foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
  }
  set new_buffers {}
  set aimed {}
  set taken_back {}
  set resized {}
  if {[dict size $by_net] == 0 && [dict size $drivers] == 0 && [dict size $to_promote] == 0} {
    puts "route_eco: round $eco_round, no pin above the aim with a wire part over $routed_slew_wire ps or a driver over $routed_driver_aim ps"
    break
  }
  global_route -start_incremental
  if {[dict size $to_promote] > 0} {
    route_nets_on_layers [join $routed_eco_layers -] [dict keys $to_promote]
    foreach net_name [dict keys $to_promote] {
      dict set promoted $net_name 1
    }
  }
  if {[dict size $drivers] > 0} {

    # Drivers whose own slew is above their aim take the next size, one
    # legalization for all; a driver that would move further than
    # eco_move_limit keeps its size and place. The clock tree's cells and
    # the flops stay as they are.
    set sized {}
    dict for {name pin} $drivers {
      set inst [$block findInst $name]
      set lib_cell [get_lib_cells -of_objects [get_cells $name]]
      set larger [next_size $lib_cell]
      if {$larger eq "" || [$inst isDoNotTouch] || [string match clkbuf* $name]
          || [string match sram_clock_buffer* $name]} {
        puts $report [format "driver %-30s %-26s of %s: no larger size here, listed" $name [get_name $lib_cell] $pin]
        continue
      }
      lassign [$inst getLocation] x y
      dict set sized $name [list [$inst getMaster] $x $y [$inst getOrient] $pin]
      $inst swapMaster [[ord::get_db] findMaster [get_name $larger]]
    }
    if {[dict size $sized] > 0} {
      foreach inst [$block getInsts] {
        if {![dict exists $sized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
        }
      }
      detailed_placement
      check_placement -verbose
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name] && [dict get $start_status $name] eq "PLACED"} {
          $inst setPlacementStatus PLACED
        }
      }
      dict for {name before} $sized {
        lassign $before master x y orient pin
        set inst [$block findInst $name]
        lassign [$inst getLocation] lx ly
        set distance [microns [expr {abs($lx - $x) + abs($ly - $y)}]]
        if {$distance <= $eco_move_limit} {
          lappend resized $name
          puts $report [format "driver %-30s %s to %s for %s, %.1f um from its place" \
            $name [$master getName] [[$inst getMaster] getName] $pin $distance]
        } else {
          $inst swapMaster $master
          $inst setLocation $x $y
          $inst setOrient $orient
          puts $report [format "driver %-30s back to %s for %s: the next size went %.1f um away" \
            $name [$master getName] $pin $distance]
        }
      }
    }
  }
  if {[dict size $by_net] > 0} {
    # Points first, since a buffer put in takes the wire of its net away
    set points {}
    dict for {net_name pins} $by_net {
      set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
      set driver_box [[sta::sta_to_db_pin $driver] getBBox]
      set sx 0.0
      set sy 0.0
      foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set sx [expr {$sx + [$box xCenter]}]
        set sy [expr {$sy + [$box yCenter]}]
      }
      set count [llength $pins]
      set loads [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
      set wire [[$block findNet $net_name] getWire]
      set driver_place [list [$driver_box xCenter] [$driver_box yCenter]]
      set net_points {}
      foreach share $eco_shares {
        set point [route_point $wire $driver_place $loads $share]
        if {$point eq ""} {
          error "net $net_name has no routed path from its driver to its loads"
        }
        lappend net_points $point
      }
      dict set points $net_name $net_points
    }

    # Each pass puts a buffer at the next point of each net still without one.
    # A buffer that found no place near its point is taken back, and its
    # loads return to the net they came from. Put further off, it lengthened
    # the driver's wire: on a layout of commit 1c55626, 17 of 79 buffers at
    # the midpoints went 3 to 22.6 um away, and the ECO left pins at up to
    # 176 ps where the detailed route had one at 100.9 ps.
    set waiting [dict keys $by_net]
    for {set pass 0} {$pass < [llength $eco_shares] && [llength $waiting] > 0} {incr pass} {
      set pass_buffers {}
      foreach net_name $waiting {
        set pins [dict get $by_net $net_name]
        lassign [lindex [dict get $points $net_name] $pass] mx my route_length
        set x [microns $mx]
        set y [microns $my]
        set buffer [insert_buffer -buffer_cell $routed_slew_buffer -load_pins $pins -location [list $x $y] \
          -buffer_name slew_eco -net_name slew_eco_net]
        lappend pass_buffers [get_full_name $buffer]
        dict set aimed [get_full_name $buffer] [list $x $y $net_name]
        puts $report [format "net %-30s %d load(s), route %.1f um: %s at (%.1f, %.1f), %.2f of the route" \
          $net_name [llength $pins] [microns $route_length] [get_full_name $buffer] $x $y [lindex $eco_shares $pass]]
      }
      # Only this pass's buffers may move while they are legalized.
      foreach inst [$block getInsts] {
        if {[$inst getName] ni $pass_buffers && [$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
        }
      }
      detailed_placement
      check_placement -verbose
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_status $name] && [dict get $start_status $name] eq "PLACED"} {
          $inst setPlacementStatus PLACED
        }
      }
      set waiting {}
      foreach name $pass_buffers {
        set inst [$block findInst $name]
        lassign [$inst getLocation] lx ly
        lassign [dict get $aimed $name] x y net_name
        set distance [expr {abs([microns $lx] - $x) + abs([microns $ly] - $y)}]
        if {$distance <= $eco_move_limit} {
          lappend new_buffers $name
          puts $report [format "kept %-20s %.1f um from its point" $name $distance]
          continue
        }
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        foreach iterm [$output_net getITerms] {
          if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        lappend waiting $net_name
        puts $report [format "taken back %-20s %.1f um from its point" $name $distance]
      }
    }
    set taken_back $waiting
    foreach net_name $taken_back {
      puts $report [format "net %-30s no place near any point: listed" $net_name]
    }
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $start_status $name] && [dict get $start_status $name] eq "PLACED"} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  if {[llength $new_buffers] + [llength $taken_back] + [llength $resized] + [dict size $to_promote] == 0} {
    global_route -end_incremental -congestion_report_file [file join $reports route_eco_congestion.rpt]
    puts "route_eco: round $eco_round, nothing could be changed"
    break
  }

  # The changed nets lose their wires and are routed again.
  set rerouted 0
  foreach name [concat $new_buffers $resized] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        incr rerouted
      }
    }
  }
  foreach net_name [concat $taken_back [dict keys $to_promote]] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  assign_clock_layers
  global_route -end_incremental -congestion_report_file [file join $reports route_eco_congestion.rpt]
  detailed_route -output_drc [file join $reports route_eco_drc_first.rpt] \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] -verbose 1
  puts "route_eco: round $eco_round, [llength $new_buffers] buffers, [llength $taken_back] taken back, [llength $resized] drivers resized, [dict size $to_promote] nets promoted, $rerouted net ends routed again"
}

# Clock trunk wire off M6 and M7
# Trunks keep to M6 and M7 by net, as far as the router can. On the layout
# of commit 5aeac01 it still left 36.3 um of trunk wire on lower layers,
# beyond pin access, on 42 nets: half-micron jogs down to M4 where an M6
# track of a trunk runs into a supply via stack from M5 to M8, most of them
# on the configuration gates' trees, and the 1.3 to 1.6 um hops on M2 from
# three SRAM gates to the clock buffers beside them, which are no clock nets
# to the layer rules. Routed again alone, the jogging nets kept 27.9 um with
# their double-width rule and 13.1 um without it. Here the SRAM gates' nets
# join the trunk layers, and the nets with such wire are routed again, up to
# six rounds; from the second round on, a net that still strays loses the
# trunk's double-width, double-spacing rule, which a track between the via
# stacks may not hold.
proc trunk_wire_strays {reach} {
  global clock_trunk_layers
  set block [ord::get_db_block]
  set work {}
  foreach name {clk reg_clk} {
    lappend work [[$block findBTerm $name] getNet]
  }
  set seen {}
  set strays {}
  while {[llength $work] > 0} {
    set next {}
    foreach net $work {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set leaf 0
      set boxes {}
      foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [sta::db_to_sta_pin $iterm]
        if {[get_property $pin is_register_clock]} {
          set leaf 1
        } else {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set lib_cell [lindex [get_lib_cells */$master] 0]
          if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] || [string match ICG* $master]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lappend boxes $box
          }
        }
      }
      if {$leaf || [$net getWire] eq "NULL"} {
        continue
      }
      set stray 0
      foreach segment [wire_layer_segments [$net getWire]] {
        lassign $segment layer x1 y1 x2 y2
        if {$layer in $clock_trunk_layers} {
          continue
        }
        set near 0
        foreach box $boxes {
          if {min($x1, $x2) >= [$box xMin] - $reach && max($x1, $x2) <= [$box xMax] + $reach
              && min($y1, $y2) >= [$box yMin] - $reach && max($y1, $y2) <= [$box yMax] + $reach} {
            set near 1
            break
          }
        }
        if {!$near} {
          incr stray [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        }
      }
      if {$stray > 0} {
        dict set strays [$net getName] $stray
      }
    }
    set work $next
  }
  return $strays
}

proc wire_layer_segments {wire} {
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

# The SRAM gates' output nets are clock nets with the trunk layers.
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [[$load getInst] getName]
          }
        }
        if {[llength $loads] == 1 && [string match sram_clock_buffer* [lindex $loads 0]]} {
          $net setSigType CLOCK
          lappend gate_nets [$net getName]
        }
      }
    }
  }
}
assign_clock_layers
set reach [dbu 1.0]
set strays [trunk_wire_strays $reach]
set trunk_rounds {}
lappend trunk_rounds [list 0 [dict size $strays] [microns [tcl::mathop::+ 0 {*}[dict values $strays]]]]
for {set round 1} {$round <= 6 && [dict size $strays] > 0} {incr round} {
  dict for {name length} $strays {
    set net [$block findNet $name]
    if {$round >= 2} {
      $net setNonDefaultRule NULL
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc [file join $reports route_eco_trunks_drc.rpt] \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] -verbose 1
  set strays [trunk_wire_strays $reach]
  lappend trunk_rounds [list $round [dict size $strays] [microns [tcl::mathop::+ 0 {*}[dict values $strays]]]]
}
set trunk_report [open [file join $reports route_eco_trunks.rpt] w]
puts $trunk_report "# round, trunk nets with wire off M6 and M7 beyond 1 um of a pin, that wire (um); [llength $gate_nets] SRAM gate nets on the trunk layers"
foreach entry $trunk_rounds {
  puts $trunk_report [format "%d %4d %8.1f" {*}$entry]
}
dict for {name length} $strays {
  puts $trunk_report [format "  %-40s %6.1f" $name [microns $length]]
}
close $trunk_report
puts "route_eco: trunk rounds [join [lmap entry $trunk_rounds {format {%d:%d nets %.1f um} {*}$entry}] {, }]"

# Checks on the final wires, as in the detailed-route stage
set drc_report [file join $reports route_eco_drc.rpt]
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "router violations after the route ECO: $markers"
set antenna_violations [check_antennas -report_file [file join $reports route_eco_antennas.rpt]]
puts "antenna violations after the route ECO: $antenna_violations"
check_routed_wiring

save_stage route_eco
write_verilog [file join $pnr_dir route_eco.v]

read_extracted route_eco
puts $report "# after the ECO: load pins above the aim at $slow_corner"
foreach entry [pins_over_aim $routed_slew_aim] {
  lassign $entry pin slew driver_slew
  puts $report [format "%-50s %6.1f %6.1f" [get_full_name $pin] $slew $driver_slew]
}
close $report
report_stage_timing route_eco
