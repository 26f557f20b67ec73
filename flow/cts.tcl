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
  set kept {}
  foreach register [lsort -unique $registers] {
    if {![[$register getMaster] isBlock]} {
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
# A macro behind a clock gate of its own keeps the gate, which moves beside
# the macro's clock pin, ahead of the buffer. The gate cannot take the
# buffer's place: by the kit's tables a gate that drives the macro's clock
# pin within the slew aim (ICGx8DC) has nearly seven times the input
# capacitance of a BUFx8, and in a trial with such gates most parents missed
# the 60 ps limit even behind BUFx24. The gate hangs on the grandparent, the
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
    $gate setLocation [$pin_box xCenter] [$pin_box yCenter]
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

# Gates and buffers of gated macros sit on the clock pins until legalized.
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
# largest clock buffer drives within the slew aim. Those gates hang on their
# parents instead, one level deeper than their registers.
set lowered [open [file join $reports cts_sram_gates_lowered.rpt] w]
puts $lowered "# grandparent net, its worst slew with the largest clock buffer (ps, $slow_corner), gates moved to their parents"
estimate_parasitics -placement
dict for {net_name entries} $gate_hangs {
  set net [$block findNet $net_name]
  set driver [leaf_driver $net]
  set original [[$driver getMaster] getName]
  set slew [net_slew $net]
  if {$slew <= $clock_tree_slew} {
    continue
  }
  foreach cell_name [larger_drivers $original] {
    $driver swapMaster [[ord::get_db] findMaster $cell_name]
  }
  estimate_parasitics -placement
  set slew [net_slew $net]
  $driver swapMaster [[ord::get_db] findMaster $original]
  if {$slew <= $clock_tree_slew} {
    continue
  }
  set moved {}
  foreach entry $entries {
    lassign $entry gate parent
    set clock_pin [gate_clock_input $gate]
    $clock_pin disconnect
    $clock_pin connect $parent
    lappend moved [$gate getName]
  }
  estimate_parasitics -placement
  puts $lowered [format "%-28s %6.1f %s" $net_name $slew [join $moved]]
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
