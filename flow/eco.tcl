# Functional ECO on the routed and filled database of the layout of record
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
set reports [file join $eco_dir reports]
file mkdir $reports

open_stage fill both
source [file join $::env(GRADE_DIR) clock_layers.tcl]
add_shift_mode
set block [ord::get_db_block]

# Cells and nets of the layout of record, to count what the ECO changes
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Cones of the changed registers
# The cone file lists the cells of the new netlist that feed the changed
# registers, the nets at the cone's edge (register, macro and port outputs)
# and the register pins that the cones drive.
source $::env(ECO_CONE)

proc edge_net {inst_name pin_name} {
  set block [ord::get_db_block]
  if {$inst_name eq ""} {
    set bterm [$block findBTerm $pin_name]
    if {$bterm eq "NULL"} {
      error "no port $pin_name in the database"
    }
    return [$bterm getNet]
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name in the database"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on $inst_name/$pin_name in the database"
  }
  return [$iterm getNet]
}

set cone_nets {}
foreach entry $eco_cone_inputs {
  lassign $entry net_name inst_name pin_name
  dict set cone_nets $net_name [edge_net $inst_name $pin_name]
}

# New cells and their nets. Names are prefixed, since the new netlist's
# generated names can collide with the database's.
set db [ord::get_db]
set new_insts {}
set new_nets {}
set count 0
foreach entry $eco_cone_cells {
  lassign $entry cell_name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master eco_[incr count]]
  lappend new_insts $inst
  foreach {pin_name net_name} $pins {
    if {![dict exists $cone_nets $net_name]} {
      set net [odb::dbNet_create $block eco_net_[dict size $cone_nets]]
      dict set cone_nets $net_name $net
      lappend new_nets $net
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "no pin $pin_name on $master_name"
    }
    $iterm connect [dict get $cone_nets $net_name]
  }
}

# New registers take the scan twin of their cell and keep their names. The
# clock and scan pins are joined once the register has a place.
set new_registers {}
foreach entry $eco_new_registers {
  lassign $entry register_name master_name pins
  set master [scan_twin [$db findMaster $master_name]]
  if {$master eq ""} {
    error "no scan twin of $master_name"
  }
  set inst [odb::dbInst_create $block $master $register_name]
  lappend new_insts $inst
  lappend new_registers $inst
  foreach {pin_name net_name} $pins {
    if {$pin_name ni {D QN}} {
      continue
    }
    if {![dict exists $cone_nets $net_name]} {
      set net [odb::dbNet_create $block eco_net_[dict size $cone_nets]]
      dict set cone_nets $net_name $net
      lappend new_nets $net
    }
    [$inst findITerm $pin_name] connect [dict get $cone_nets $net_name]
  }
}

# Register pins move to the new cones; what drove them before is swept
# below once nothing reads it.
set dead_candidates {}
foreach entry $eco_cone_roots {
  lassign $entry inst_name pin_name net_name
  if {[lsearch -exact [lmap inst $new_registers {$inst getName}] $inst_name] >= 0} {
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no register $inst_name in the database"
  }
  set iterm [$inst findITerm $pin_name]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $cone_nets $net_name]
  if {$old_net ne "NULL"} {
    lappend dead_candidates [$old_net getName]
  }
}

# Dead gates
# A net that no pin or port reads loses its driver, if that is a logic
# cell; the driver's inputs are then looked at in turn.
proc net_is_read {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set touched {}
while {[llength $dead_candidates] > 0} {
  set net [$block findNet [lindex $dead_candidates 0]]
  set dead_candidates [lrange $dead_candidates 1 end]
  if {$net eq "NULL" || [net_is_read $net] || [$net isSpecial]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dead_candidates [[$iterm getNet] getName]
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $new_insts] cells added, [llength $removed] removed"

# Supply pins of the new cells
global_connect

# Places beside the logic
# Each new cell starts at the centre of the placed cells that it connects
# to, then legalization moves only the new cells: every other cell is locked
# in place until the repair below has ended, since the repair legalizes too.
proc connected_centre {inst placed} {
  set sum_x 0
  set sum_y 0
  set n 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
        continue
      }
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr n
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr n
      }
    }
  }
  if {$n == 0} {
    return {}
  }
  return [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] 1
  }
}
set waiting $new_insts
while {[llength $waiting] > 0} {
  set still {}
  foreach inst $waiting {
    set centre [connected_centre $inst $placed]
    if {$centre eq {}} {
      lappend still $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $still] == [llength $waiting]} {
    error "[llength $still] new cells connect to nothing placed"
  }
  set waiting $still
}

# Clock, scan enable and chain of each new register come from the nearest
# register of the chains on clk. The new register goes into that chain right
# after it: it takes the net that fed the next register's scan input, and its
# own output feeds that input instead.
set chain_lines {}
set chain_clock {}
set position {}
set chain ""
set channel [open [file join $pnr_dir scan_chains.rpt]]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+\d+} $line -> chain clock]} {
    dict set chain_clock $chain $clock
    dict set chain_lines $chain {}
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> flop] && $chain ne ""} {
    dict set position $flop [list $chain [llength [dict get $chain_lines $chain]]]
    dict lappend chain_lines $chain $flop
  }
}
close $channel

# A register behind a clock gate must not lend its clock: the clock net is
# followed back through the tree's buffers to the clk port or to a gate.
proc clock_from_port {net port} {
  global clock_origin
  set name [$net getName]
  if {[dict exists $clock_origin $name]} {
    return [dict get $clock_origin $name]
  }
  set free 0
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    set free 1
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set inputs {}
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
        set free [clock_from_port [[lindex $inputs 0] getNet] $port]
      }
    }
  }
  dict set clock_origin $name $free
  return $free
}
set clock_origin {}

foreach register $new_registers {
  lassign [$register getLocation] x y
  set nearest ""
  set best 0
  foreach {flop place} $position {
    if {[dict get $chain_clock [lindex $place 0]] ne "clk"} {
      continue
    }
    set inst [$block findInst $flop]
    if {$inst eq "NULL"} {
      error "chain register $flop is not in the database"
    }
    if {![clock_from_port [[$inst findITerm CLK] getNet] clk]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $flop
      set best $distance
    }
  }
  lassign [dict get $position $nearest] chain index
  set flops [dict get $chain_lines $chain]
  set neighbour [$block findInst $nearest]
  [$register findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$register findITerm SE] connect [[$neighbour findITerm SE] getNet]
  if {$index + 1 < [llength $flops]} {
    set next_input [[$block findInst [lindex $flops [expr {$index + 1}]]] findITerm SI]
  } else {
    set next_input ""
  }
  if {$next_input eq ""} {
    error "$nearest ends chain $chain, and a new register there is not handled"
  }
  set hop [$next_input getNet]
  $next_input disconnect
  [$register findITerm SI] connect $hop
  $next_input connect [[$register findITerm QN] getNet]
  dict set chain_lines $chain [linsert $flops [expr {$index + 1}] [$register getName]]
  puts "eco: [$register getName] on chain $chain after $nearest"
}

# Chains of the ECO layout, for the scan shift check
set channel [open [file join $eco_dir scan_chains.rpt] w]
puts $channel "# chain index, clock, length, then its flops from scan_in to scan_out"
puts $channel "# QN of each flop feeds SI of the next, so every stage inverts."
foreach chain [lsort -integer [dict keys $chain_lines]] {
  set flops [dict get $chain_lines $chain]
  puts $channel "chain $chain [dict get $chain_clock $chain] [llength $flops]"
  foreach flop $flops {
    puts $channel "  $flop"
  }
}
close $channel

set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED" || $status eq "FIRM"} {
    dict set held [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose

# Nets whose pins changed lose their wires and are routed again: those of
# the new cells, the register pins that moved and the inputs of removed cells
foreach entry $eco_cone_roots {
  dict set new_names [lindex $entry 0] 1
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set changed [dict exists $touched [$net getName]]
  foreach iterm [$net getITerms] {
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      set changed 1
      break
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted [$net getName]
  }
}
puts "eco: [llength $rerouted] nets to route again"
assign_clock_layers
global_route -end_incremental -congestion_report_file [file join $reports eco_congestion.rpt]

# Route and repair on extracted parasitics, as in the detailed-route stage.
# The repair may change only the new cells and the nets routed again: every
# other cell and net is held by dont_touch meanwhile, so that the rest of
# the layout stays as signed off. Without that, the repair also padded 1,278
# endpoints of the layout of record that meet hold narrowly.
detailed_route -output_drc [file join $reports eco_drc_first.rpt] \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] -verbose 1

set open_nets {}
foreach name $rerouted {
  dict set open_nets $name 1
}
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set rules $platform_dir/rcx_patterns.rules
repair_on_extraction $routed_setup_margin $hold_margin 12 $rules 8
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach {name status} $held {
  [$block findInst $name] setPlacementStatus $status
}

# Cells that the repair added take the ECO's prefix too, so that one pattern
# names every added cell. New registers keep their names.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] && ![string match eco_* $name] && ![[$inst getMaster] isSequential]} {
    $inst rename eco_$name
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

set drc_report [file join $reports eco_drc.rpt]
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "router violations after the ECO: $markers"
set antenna_violations [check_antennas -report_file [file join $reports eco_antennas.rpt]]
puts "antenna violations after the ECO: $antenna_violations"
check_routed_wiring

write_verilog [file join $eco_dir route.v]
write_def [file join $eco_dir route.def]

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Size of the ECO against the layout of record
set added 0
set resized 0
set end_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  dict set end_cells $name 1
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] ne $master} {
    incr resized
  }
}
set gone 0
foreach {name master} $start_cells {
  if {![string match FILLER* $master] && ![dict exists $end_cells $name]} {
    incr gone
  }
}
set changes [open [file join $reports eco_changes.rpt] w]
foreach {name master} $start_cells {
  if {![string match FILLER* $master] && ![dict exists $end_cells $name]} {
    puts $changes "removed $name"
  }
}
foreach name [dict keys $end_cells] {
  if {![dict exists $start_cells $name]} {
    puts $changes "added $name"
  }
}
close $changes

# Outlines of the added cells in um, for the layout picture
set outlines [open [file join $reports eco_cells.txt] w]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $outlines [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}
close $outlines
set size [open [file join $reports eco_size.rpt] w]
puts $size "cells added $added"
puts $size "cells removed $gone"
puts $size "cells resized $resized"
puts $size "nets routed again by the ECO edit [llength $rerouted]"
close $size
puts "eco: cells added $added, removed $gone, resized $resized"

write_db [file join $eco_dir fill.odb]
write_def [file join $eco_dir fill.def]
write_verilog [file join $eco_dir fill.v]

# Extracted timing
extract_parasitics -ext_model_file $rules -allow_connection_faults
# The views read a layout's extraction under the detailed-route stage's name.
set spef [file join $eco_dir detail_route.spef]
write_spef $spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $spef
}
set pnr_dir $eco_dir
file mkdir [file join $eco_dir reports]
report_stage_timing eco
foreach entry $eco_cone_roots {
  set pin [lindex $entry 0]/[lindex $entry 1]
  report_checks -path_delay max -scenes $slow_corner -to $pin -fields {slew cap fanout} -digits 1 >> [file join $reports eco_paths.rpt]
  report_checks -path_delay min -scenes $fast_corner -to $pin -fields {slew cap fanout} -digits 1 >> [file join $reports eco_paths.rpt]
}
