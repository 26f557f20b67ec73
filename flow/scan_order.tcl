# Scan chains walked leaf by leaf along the clock tree
source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir scan_procs.tcl]
open_stage cts

set block [ord::get_db_block]

lassign [scan_registers $block] flops domains domain_of
set capture [synchronizer_first_stages $block $flops $domains $domain_of]
set chains_of [chain_counts $domains]

proc leaf_net {inst} {
  return [[clock_input $inst] getNet]
}

proc hop_length {from to} {
  lassign [$from getLocation] x1 y1
  lassign [$to getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Net one level up the clock tree: the net at the clock input of the
# driver, or none at the clock port
proc parent_net {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set input [clock_input $inst]
  if {$input eq ""} {
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set input [lindex $inputs 0]
  }
  set up [$input getNet]
  return [expr {$up eq "NULL" ? "" : $up}]
}

# Whether two leaves have a parent or grandparent in common
proc near_leaves {first second} {
  set above {}
  set net $first
  for {set level 0} {$level < 2 && $net ne ""} {incr level} {
    set net [parent_net $net]
    lappend above $net
  }
  set net $second
  for {set level 0} {$level < 2 && $net ne ""} {incr level} {
    set net [parent_net $net]
    if {$net ne "" && $net in $above} {
      return 1
    }
  }
  return 0
}

# Hops as pairs of flops: count, hops on one leaf, hops between near leaves,
# length from cell origin to cell origin in um
proc hop_figures {hops} {
  set same 0
  set near 0
  set length 0
  foreach {from to} $hops {
    if {[leaf_net $from] eq [leaf_net $to]} {
      incr same
    } elseif {[near_leaves [leaf_net $from] [leaf_net $to]]} {
      incr near
    }
    incr length [hop_length $from $to]
  }
  return [list [expr {[llength $hops] / 2}] $same $near [microns $length]]
}

# Hops as stitched
# Each scan input is followed back through buffers and inverters to the
# flop that feeds it.
set stitched_hops {}
foreach flop $flops {
  set net [[$flop findITerm SI] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    if {[$source findITerm SI] ne "NULL"} {
      lappend stitched_hops $source $flop
      break
    }
    set inputs [signal_inputs $source]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Old chains off
# Every scan input and scan output gate is cut from the net that fed it. A
# buffer or inverter that then drives nothing is removed, and so on back to
# the flop or port: the repairs at placement had put it there for the old
# hop alone. Nets are held by name, since one may be removed before it
# comes up again.
set loose {}
foreach flop $flops {
  set input [$flop findITerm SI]
  if {[$input getNet] ne "NULL"} {
    lappend loose [[$input getNet] getName]
    $input disconnect
  }
}
for {set index 0} {$index < $scan_chains} {incr index} {
  set gate [$block findInst "scan_out_gate_$index"]
  if {$gate eq "NULL"} {
    error "no scan output gate scan_out_gate_$index"
  }
  set input [$gate findITerm A]
  if {[$input getNet] ne "NULL"} {
    lappend loose [[$input getNet] getName]
    $input disconnect
  }
}

set removed {}
while {[llength $loose] > 0} {
  set net [$block findNet [lindex $loose end]]
  set loose [lrange $loose 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  set driver [net_driver $net]
  if {$loaded || $driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set lib_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
    continue
  }
  set input_net [[lindex [signal_inputs $inst] 0] getNet]
  dict incr removed [[$inst getMaster] getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input_net ne "NULL"} {
    lappend loose [$input_net getName]
  }
}

# Walk through the flops of one leaf from a point: nearest flop first, then
# any stretch of the walk is reversed where that makes it shorter
proc leaf_walk {members start_x start_y} {
  set here_x $start_x
  set here_y $start_y
  set walk {}
  while {[llength $members] > 0} {
    set best 0
    set best_distance ""
    for {set position 0} {$position < [llength $members]} {incr position} {
      lassign [[lindex $members $position] getLocation] x y
      set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
    }
    lappend walk [lindex $members $best]
    lassign [[lindex $members $best] getLocation] here_x here_y
    set members [lreplace $members $best $best]
  }

  set xs [list $start_x]
  set ys [list $start_y]
  foreach inst $walk {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set last [llength $walk]
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 1} {$first < $last} {incr first} {
      set before_x [lindex $xs $first-1]
      set before_y [lindex $ys $first-1]
      for {set end [expr {$first + 1}]} {$end <= $last} {incr end} {
        set old [expr {abs([lindex $xs $first] - $before_x) + abs([lindex $ys $first] - $before_y)}]
        set new [expr {abs([lindex $xs $end] - $before_x) + abs([lindex $ys $end] - $before_y)}]
        if {$end < $last} {
          set old [expr {$old + abs([lindex $xs $end] - [lindex $xs $end+1]) + abs([lindex $ys $end] - [lindex $ys $end+1])}]
          set new [expr {$new + abs([lindex $xs $first] - [lindex $xs $end+1]) + abs([lindex $ys $first] - [lindex $ys $end+1])}]
        }
        if {$new < $old} {
          set xs [lreplace $xs $first $end {*}[lreverse [lrange $xs $first $end]]]
          set ys [lreplace $ys $first $end {*}[lreverse [lrange $ys $first $end]]]
          set walk [lreplace $walk $first-1 $end-1 {*}[lreverse [lrange $walk $first-1 $end-1]]]
          set improved 1
        }
      }
    }
  }
  return $walk
}

# Order along the clock tree
# Hold on a hop between two leaves is timed with credit for the clock path
# that the two flops share, so the hops that need padding are those between
# leaves of distant branches. The leaves of a domain are visited depth first
# through the tree, and consecutive leaves then share a parent or a
# grandparent nearly always. From each net the walk goes on to the nearest
# subtree left, by the centre of its scan flops, and through each leaf from
# where the last leaf ended. Each domain's order is cut into chains of equal
# length, as at the stitch.
set die [$block getDieArea]
set chains {}
set leaf_count 0
foreach domain [dict keys $domains] {
  set leaves {}
  foreach inst [dict get $domains $domain] {
    dict lappend leaves [leaf_net $inst] $inst
  }
  incr leaf_count [dict size $leaves]

  set children {}
  set sums {}
  set roots {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set net $leaf
    for {set depth 0} {$depth < 64} {incr depth} {
      if {[dict exists $sums $net]} {
        lassign [dict get $sums $net] node_x node_y node_count
      } else {
        lassign {0 0 0} node_x node_y node_count
      }
      dict set sums $net [list [expr {$node_x + $sum_x}] [expr {$node_y + $sum_y}] [expr {$node_count + [llength $members]}]]
      set up [parent_net $net]
      if {$up eq ""} {
        if {$net ni $roots} {
          lappend roots $net
        }
        break
      }
      if {![dict exists $children $up] || $net ni [dict get $children $up]} {
        dict lappend children $up $net
      }
      set net $up
    }
  }

  set ordered {}
  set here_x [$die xMin]
  set here_y [$die yMin]
  foreach root $roots {
    set stack [list [list $root [list $root]]]
    while {[llength $stack] > 0} {
      lassign [lindex $stack end] net left
      if {[llength $left] == 0} {
        set stack [lrange $stack 0 end-1]
        continue
      }
      set best 0
      set best_distance ""
      for {set position 0} {$position < [llength $left]} {incr position} {
        lassign [dict get $sums [lindex $left $position]] node_x node_y node_count
        set distance [expr {abs($node_x / $node_count - $here_x) + abs($node_y / $node_count - $here_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
      }
      set next [lindex $left $best]
      lset stack end [list $net [lreplace $left $best $best]]
      if {[dict exists $leaves $next]} {
        set walk [leaf_walk [dict get $leaves $next] $here_x $here_y]
        lappend ordered {*}$walk
        lassign [[lindex $walk end] getLocation] here_x here_y
      }
      if {[dict exists $children $next]} {
        lappend stack [list $next [dict get $children $next]]
      }
    }
  }
  if {[llength $ordered] != [llength [dict get $domains $domain]]} {
    error "the tree walk of $domain reached [llength $ordered] of [llength [dict get $domains $domain]] scan flops"
  }

  set count [llength $ordered]
  set parts [dict get $chains_of $domain]
  for {set part 0} {$part < $parts} {incr part} {
    set from [expr {$part * $count / $parts}]
    set to [expr {($part + 1) * $count / $parts - 1}]
    lappend chains [list $domain [end_off_first_stage [lrange $ordered $from $to] $capture $domain]]
  }
}

set ordered_hops {}
foreach chain $chains {
  set members [lindex $chain 1]
  for {set position 1} {$position < [llength $members]} {incr position} {
    lappend ordered_hops [lindex $members $position-1] [lindex $members $position]
  }
}

# Stitch on the same ports
# The chain list of the layout, read by the scan shift check and the ECO,
# is this stage's.
stitch_chains $block $chains [file join $pnr_dir scan_chains.rpt]

# The scan output gates moved beside their new last flops.
detailed_placement
check_placement -verbose

# Figures
set summary [open [file join $pnr_dir reports scan_order.rpt] w]
puts $summary [format "%-40s %10s %10s" "scan hops, flop to flop" stitched reordered]
lassign [hop_figures $stitched_hops] hops_before same_before near_before length_before
lassign [hop_figures $ordered_hops] hops_after same_after near_after length_after
puts $summary [format "%-40s %10d %10d" hops $hops_before $hops_after]
puts $summary [format "%-40s %10d %10d" "on one leaf" $same_before $same_after]
puts $summary [format "%-40s %10d %10d" "across leaves" [expr {$hops_before - $same_before}] [expr {$hops_after - $same_after}]]
puts $summary [format "%-40s %10d %10d" "  of one parent or grandparent" $near_before $near_after]
puts $summary [format "%-40s %10.1f %10.1f" "length, origin to origin (um)" $length_before $length_after]
puts $summary "scan flops [llength $flops] on $leaf_count leaves in [llength $chains] chains"
puts $summary "buffers and inverters removed with the old hops: [tcl::mathop::+ 0 {*}[dict values $removed]]"
dict for {master count} $removed {
  puts $summary "  $master $count"
}
close $summary
set channel [open [file join $pnr_dir reports scan_order.rpt]]
puts [read $channel]
close $channel

save_stage scan_order
