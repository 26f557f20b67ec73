# Clock tree and the SRAM clocks on their interface registers' leaves
source [file join [file dirname [info script]] load.tcl]
open_stage detail_place both
source [file join $::env(GRADE_DIR) clock_layers.tcl]

set block [ord::get_db_block]
set reports [file join $pnr_dir reports]

# The clock port of a clock net, and whether a clock gate or an inverter
# lies between the two
proc clock_path {net} {
  set gated 0
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    # An SRAM clock gate is off the tree while the tree is built.
    if {$net eq "NULL"} {
      return [list "" $gated $inverted]
    }
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $gated $inverted]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set master [$driver getMaster]
    set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
    set inputs {}
    set clock_input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set clock_input $iterm
        }
      }
    }
    if {$clock_input eq "" && [llength $inputs] == 1} {
      set clock_input [lindex $inputs 0]
    }
    if {$clock_input eq ""} {
      error "no clock input on [$driver getName], which drives [$net getName]"
    }
    if {[get_property $lib_cell is_inverter]} {
      set inverted [expr {!$inverted}]
    } elseif {![get_property $lib_cell is_buffer]} {
      set gated 1
    }
    set net [$clock_input getNet]
  }
  error "clock net [$net getName] does not reach a port"
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc gate_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# The clock gate that drives a macro clock pin, if any. A gate that also
# clocks other cells cannot move to the macro, and stops the stage.
proc macro_clock_gate {iterm} {
  set net [$iterm getNet]
  set driver [leaf_driver $net]
  if {$driver eq "" || [gate_clock_input $driver] eq ""} {
    return ""
  }
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
    error "clock gate [$driver getName] of [[$iterm getInst] getName] drives other cells too"
  }
  return $driver
}

# SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, balanced
# apart from the registers that feed them, and their hold needs would grow.
# They are taken off before the tree is built and hung on the register tree
# beside their own interface registers afterwards. A macro behind its own
# clock gate keeps it, and the gate's clock input is taken off instead.
set macro_cells [get_cells -filter "ref_name =~ fakeram*" *]
set sram_clocks {}
foreach cell $macro_cells {
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
  if {[llength $clock_pin] != 1} {
    error "[get_full_name $cell] has [llength $clock_pin] clock pins"
  }
  set iterm [sta::sta_to_db_pin $clock_pin]
  set gate [macro_clock_gate $iterm]
  set taken $iterm
  if {$gate ne ""} {
    set taken [gate_clock_input $gate]
  }
  set port [lindex [clock_path [$taken getNet]] 0]
  set registers {}
  foreach start [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      lappend registers [sta::sta_to_db_inst [get_cells -of_objects $start]]
    }
  }
  foreach end [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only] {
    if {![get_property $end is_port]} {
      lappend registers [sta::sta_to_db_inst [get_cells -of_objects $end]]
    }
  }
  # An endpoint may also be a logic cell whose outputs are left unloaded
  set kept {}
  foreach register [lsort -unique $registers] {
    if {![[$register getMaster] isBlock] && [$register findITerm CLK] ne "NULL"} {
      lappend kept $register
    }
  }
  set registers $kept
  if {[llength $registers] == 0} {
    error "[get_full_name $cell] has no interface registers"
  }
  dict set sram_clocks [get_full_name $cell] [list $cell $iterm $port $registers $gate]
  $taken disconnect
}

# Tree
# The slew aim stays under the 60 ps limit at SS_aged, and the skew bound
# keeps the port registers within sign-off's window around the mean arrival.
# A leaf spans less than a macro's width: leaves keep to M2 to M5, which
# cannot cross a macro, and one leaf with registers in two channels of the
# write data pairs was routed 160 um round the macro between them. The trunk
# rule is given after the repair behind the tree, so the builder adds none of
# its own.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_tree_slew -max_skew $clock_tree_skew -sink_clustering_max_diameter $clock_leaf_span \
  -apply_ndr none -no_inverters

# Registers far from their leaf's driver
# The builder's clusters can hold a register well away from the rest of its
# leaf. In the layout of commit 0f2401c two leaves of the ingress queue's
# gated entries, each a BUFx4 with four registers within 3 um, held a fifth
# register 23 um away across the queue's busiest channel. Their routed leaf
# wires went round it on M5 (117 um of M5 on one net), and the far clock pins
# read 126.5 and 114.0 ps at SS_aged against the 60 ps limit. A register
# farther than the leaf span from its leaf's driver moves to the leaf behind
# the same gate (or the same port) whose driver lies nearest to it, if that
# driver is within the span. A leaf keeps at least one register.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [leaf_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set lib_cell [lindex [get_lib_cells */[[$driver getMaster] getName]] 0]
    if {![get_property $lib_cell is_buffer]} {
      return [$driver getName]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}
proc is_register_pin {iterm} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]
}
set leaves_by_root {}
foreach net [clock_nets] {
  if {[is_clock_leaf $net] && [leaf_driver $net] ne ""} {
    dict lappend leaves_by_root [clock_root $net] $net
  }
}
set far_report [open [file join $reports cts_far_registers.rpt] w]
puts $far_report "# register, leaf before, distance to its driver (um), leaf after, distance to its driver (um)"
set far_moved 0
set far_left 0
dict for {root leaves} $leaves_by_root {
  foreach leaf $leaves {
    lassign [[leaf_driver $leaf] getLocation] dx dy
    set sinks {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [is_register_pin $iterm]} {
        lappend sinks $iterm
      }
    }
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] sx sy
      set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
      if {$distance <= [dbu $clock_leaf_span] || [llength $sinks] < 2} {
        continue
      }
      set best ""
      set best_distance $distance
      foreach other $leaves {
        if {$other eq $leaf} {
          continue
        }
        lassign [[leaf_driver $other] getLocation] ox oy
        set other_distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best ne "" && $best_distance <= [dbu $clock_leaf_span]} {
        $iterm disconnect
        $iterm connect $best
        set sinks [lsearch -all -inline -not -exact $sinks $iterm]
        incr far_moved
        puts $far_report [format "%-50s %-28s %6.1f %-28s %6.1f" [[$iterm getInst] getName] \
          [$leaf getName] [microns $distance] [$best getName] [microns $best_distance]]
      } else {
        incr far_left
        puts $far_report [format "%-50s %-28s %6.1f %-28s" [[$iterm getInst] getName] \
          [$leaf getName] [microns $distance] "none within [format %.1f $clock_leaf_span] um"]
      }
    }
  }
}
close $far_report
puts "registers far from their leaf: $far_moved moved, $far_left left"

# SRAM clock pins back on the tree
# Each macro is clocked from the parent of a leaf of its interface registers
# (those that feed its inputs or take its outputs), through a buffer of its
# own beside its clock pin, of the same cell as that leaf's driver. The macro
# then sits at the depth of those registers and shares their clock path down
# to the parent. Hung on the leaf itself, a macro clock pin (25 fF, as much
# as some forty register clock pins) and the wire to it broke the 60 ps slew
# limit, even behind the largest buffer. The leaf chosen is the one driven
# nearest to the clock pin. Where no leaf of the macro's registers lies
# within reach, as where its inputs come through muxes from other units, the
# nearest leaf of the register tree serves, since the tree is balanced.
# Gated and inverted leaves are passed over.
#
# A macro behind a clock gate of its own keeps the gate, ahead of the
# buffer. The gate stands beside the driver of the leaf chosen for the macro,
# among the sinks of its clock's branch, and its own net of one load runs on
# to the buffer at the clock pin. Beside the pin it pulled its branch down
# the channel to the macro's corner: in the layout of commit 25c8771 two
# read-buffer gates at the foot of the die were estimated at 47.4 ps on
# their net and read 169 ps routed at SS_aged, with the leaf buffers of that
# net, and the macros behind them missed the hold margin at FF by 2.7 ps.
# The gate cannot take the buffer's place: by the kit's tables a gate that
# drives the macro's clock pin within the slew aim (ICGx8DC) has nearly
# seven times the input capacitance of a BUFx8, and in a trial with such
# gates most parents missed the 60 ps limit even behind BUFx24. The gate hangs on the grandparent, the
# net that drives the parent's buffer, so that the macro keeps the depth of
# its registers. Hung on the parent, the gated macros were clocked about
# 80 ps after the mean flop at SS_aged, and hold at their inputs took twice
# the buffers of release 1.1.
proc clock_input_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "[$inst getName] is no buffer"
  }
  return [lindex $inputs 0]
}

set free_leaves {}
foreach net [clock_nets] {
  if {[is_clock_leaf $net]} {
    lassign [clock_path $net] port gated inverted
    if {!$gated && !$inverted} {
      dict lappend free_leaves $port $net
    }
  }
}

set sram_nets {}
set hung [open [file join $reports cts_sram_clocks.rpt] w]
puts $hung "# macro, leaf whose parent clocks it, distance from that leaf's driver to the clock pin (um), interface registers on the leaf / all, clock gate if any, buffer"
set moved_gates 0
set gate_hangs {}
dict for {name record} $sram_clocks {
  lassign $record cell iterm port registers gate
  set own {}
  foreach register $registers {
    set net [[$register findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict incr own [$net getName]
    }
  }
  set pin_box [$iterm getBBox]
  set ranked {}
  foreach net [dict get $free_leaves $port] {
    lassign [[leaf_driver $net] getLocation] x y
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    set count [expr {[dict exists $own [$net getName]] ? [dict get $own [$net getName]] : 0}]
    set far [expr {$count == 0 || $distance > [dbu $sram_leaf_reach]}]
    lappend ranked [list $far $distance $net $count]
  }
  lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] 0] far distance leaf count

  set driver [leaf_driver $leaf]
  set parent [[clock_input_of $driver] getNet]
  if {$gate eq ""} {
    $iterm connect $parent
  } else {
    set parent_driver [leaf_driver $parent]
    set hang_net $parent
    if {$parent_driver ne "" && [get_property [lindex [get_lib_cells */[[$parent_driver getMaster] getName]] 0] is_buffer]} {
      set hang_net [[clock_input_of $parent_driver] getNet]
    }
    [gate_clock_input $gate] connect $hang_net
    if {$hang_net ne $parent} {
      dict lappend gate_hangs [$hang_net getName] [list $gate $parent]
    }
    lassign [$driver getLocation] leaf_x leaf_y
    $gate setLocation $leaf_x $leaf_y
    $gate setPlacementStatus PLACED
    lappend sram_nets [$iterm getNet]
    incr moved_gates
  }
  set buffer [insert_buffer -buffer_cell [[$driver getMaster] getName] \
    -load_pins [get_pins -of_objects $cell -filter "is_register_clock"] \
    -location [list [microns [$pin_box xCenter]] [microns [$pin_box yCenter]]] \
    -buffer_name sram_clock_buffer -net_name sram_clock]
  set buffer [$block findInst [get_full_name $buffer]]
  lappend sram_nets [$iterm getNet] $parent
  if {$gate ne ""} {
    lappend sram_nets $hang_net
  }
  set hanger [$buffer getName]
  if {$gate ne ""} {
    set hanger "[$gate getName] [$buffer getName]"
  }
  puts $hung [format "%-44s %-24s %7.1f %5d / %-5d %s" $name [$leaf getName] [microns $distance] $count [llength $registers] $hanger]
}
close $hung

# Gates on leaf drivers and buffers on clock pins sit there until legalized.
if {$moved_gates > 0} {
  detailed_placement
  check_placement -verbose
}

# Slew on the nets that changed
# The clocks are propagated first, since an ideal clock carries no slew.
# Where a macro's buffer or a parent with its new branch misses the slew
# aim, its driver takes the next larger clock buffer, and a macro's clock
# gate the next larger of ICGx1 to ICGx5 in its own Vt, leaving out the
# cells of the dont_use list.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc larger_drivers {master_name} {
  global clock_buffers dont_use_cells
  set at [lsearch $clock_buffers $master_name]
  if {$at >= 0} {
    return [lrange $clock_buffers [expr {$at + 1}] end]
  }
  set larger {}
  if {[regexp {^ICGx(\d)(_ASAP7_75t_\w+)$} $master_name -> size flavour]} {
    for {set next [expr {$size + 1}]} {$next <= 5} {incr next} {
      set name ICGx$next$flavour
      set excluded 0
      foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
          set excluded 1
        }
      }
      if {!$excluded && [[ord::get_db] findMaster $name] ne "NULL"} {
        lappend larger $name
      }
    }
  }
  return $larger
}

# Gates that a grandparent cannot drive
# A gate far from its grandparent's branch can load that net beyond what the
# largest clock buffer drives within the slew aim. Those gates hang one level
# deeper, on a parent net, one gate at a time: each takes the nearest parent
# net (a net that drives the buffer of an ungated leaf of the same clock,
# nearest by any of its pins) that still meets the slew aim behind the
# largest clock buffer with the gate on it. In the layout of commit 0f2401c
# all seven such gates went to the parents of their own macros' leaves, which
# were one net; with its largest buffer that net kept 65.1 ps by the
# estimate, and its extracted slews read up to 83.4 ps at SS_aged against
# the 60 ps limit.
proc slew_with_largest {net} {
  global clock_buffers
  set driver [leaf_driver $net]
  set original [[$driver getMaster] getName]
  set largest [lindex $clock_buffers end]
  if {[lsearch $clock_buffers $original] >= 0 && $original ne $largest} {
    $driver swapMaster [[ord::get_db] findMaster $largest]
  }
  estimate_parasitics -placement
  set slew [net_slew $net]
  $driver swapMaster [[ord::get_db] findMaster $original]
  return $slew
}
set parent_nets {}
dict for {port leaves} $free_leaves {
  foreach leaf $leaves {
    set parent_net [[clock_input_of [leaf_driver $leaf]] getNet]
    dict set parent_nets $port [$parent_net getName] $parent_net
  }
}
proc nearest_parents {gate port count} {
  global parent_nets
  lassign [$gate getLocation] gx gy
  set ranked {}
  dict for {name net} [dict get $parent_nets $port] {
    set nearest {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne ""} {
      lappend ranked [list $nearest $net]
    }
  }
  return [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}
set lowered [open [file join $reports cts_sram_gates_lowered.rpt] w]
puts $lowered "# grandparent net and its worst slew with the largest clock buffer (ps, $slow_corner); then each gate moved to a parent net, and that net's worst slew with the largest buffer"
estimate_parasitics -placement
dict for {net_name entries} $gate_hangs {
  set net [$block findNet $net_name]
  set slew [slew_with_largest $net]
  if {$slew <= $clock_tree_slew} {
    continue
  }
  puts $lowered [format "%-28s %6.1f" $net_name $slew]
  foreach entry $entries {
    lassign $entry gate parent
    set clock_pin [gate_clock_input $gate]
    set port [lindex [clock_path $parent] 0]
    set chosen ""
    set chosen_slew ""
    foreach candidate [nearest_parents $gate $port 6] {
      $clock_pin disconnect
      $clock_pin connect $candidate
      set candidate_slew [slew_with_largest $candidate]
      if {$candidate_slew <= $clock_tree_slew} {
        set chosen $candidate
        set chosen_slew $candidate_slew
        break
      }
    }
    if {$chosen eq ""} {
      # None of the nearest meets the aim: the gate's own parent serves, and
      # the report shows the miss.
      $clock_pin disconnect
      $clock_pin connect $parent
      set chosen $parent
      set chosen_slew [slew_with_largest $parent]
    }
    lappend sram_nets $chosen
    puts $lowered [format "  %-44s %-28s %6.1f" [$gate getName] [$chosen getName] $chosen_slew]
  }
  estimate_parasitics -placement
}
close $lowered

set resized [open [file join $reports cts_sram_slews.rpt] w]
puts $resized "# clock net, driver cell before and after, worst slew before and after (ps, $slow_corner)"
estimate_parasitics -placement
foreach net [lsort -unique $sram_nets] {
  set driver [leaf_driver $net]
  set original [[$driver getMaster] getName]
  set before [net_slew $net]
  set after $before
  if {$before > $clock_tree_slew} {
    foreach cell_name [larger_drivers $original] {
      $driver swapMaster [[ord::get_db] findMaster $cell_name]
      estimate_parasitics -placement
      set after [net_slew $net]
      if {$after <= $clock_tree_slew} {
        break
      }
    }
  }
  puts $resized [format "%-28s %-20s %-20s %6.1f %6.1f" [$net getName] $original [[$driver getMaster] getName] $before $after]
}
close $resized

# A larger gate or buffer may overlap its neighbours.
if {$moved_gates > 0} {
  detailed_placement
  check_placement -verbose
}

save_stage cts
