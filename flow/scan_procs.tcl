# Scan chain procedures of the stitch after placement and the reorder after the clock tree

proc is_sequential {master} {
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock domain of a register: the clock port that its clock pin traces back
# to, through buffers, inverters and clock gates.
proc clock_domain {inst} {
  set iterm [clock_input $inst]
  if {$iterm eq "" && [[$inst getMaster] isBlock]} {
    foreach candidate [$inst getITerms] {
      if {[[$candidate getMTerm] getName] eq "clk"} {
        set iterm $candidate
      }
    }
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set iterm [clock_input $source]
    if {$iterm eq ""} {
      set inputs [signal_inputs $source]
      if {[llength $inputs] != 1} {
        error "clock of [$inst getName] passes [$source getName], which has [llength $inputs] inputs"
      }
      set iterm [lindex $inputs 0]
    }
  }
  error "clock of [$inst getName] does not end at a port"
}

# Registers and domains
# Every register but a clock gate must be a scan flop by now, whatever size
# the placer gave it. Returns the scan flops, the scan flops of each domain,
# and the domain of every register, macros included.
proc scan_registers {block} {
  global scan_exempt_masters
  set flops {}
  set domains {}
  set domain_of {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_sequential $master]} {
      continue
    }
    set domain [clock_domain $inst]
    dict set domain_of $inst $domain
    if {[$master isBlock] || [string match $scan_exempt_masters [$master getName]]} {
      continue
    }
    if {[$master findMTerm SI] eq "NULL"} {
      error "register [$inst getName] ([$master getName]) is no scan flop"
    }
    if {$domain eq ""} {
      error "scan flop [$inst getName] has no clock"
    }
    lappend flops $inst
    dict lappend domains $domain $inst
  }
  return [list $flops $domains $domain_of]
}

# Returns {clean found}: clean when the functional fan-out of the net reaches
# nothing else, found when it reaches a register of the domain.
proc feeds_only_own_registers {net domain gates_left domain_of} {
  if {[llength [$net getBTerms]] > 0} {
    return {0 0}
  }
  set found 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_sequential [$inst getMaster]]} {
      if {$pin in {SI SE}} {
        continue
      }
      if {[[$inst getMaster] isBlock] || [dict get $domain_of $inst] ne $domain} {
        return {0 0}
      }
      if {$pin eq "D"} {
        set found 1
      }
      continue
    }
    set left $gates_left
    if {[llength [signal_inputs $inst]] > 1} {
      incr left -1
    }
    if {$left < 0} {
      return {0 0}
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [feeds_only_own_registers [$output getNet] $domain $left $domain_of] clean reached
        if {!$clean} {
          return {0 0}
        }
        set found [expr {$found || $reached}]
      }
    }
  }
  return [list 1 $found]
}

# Synchronizer first stages
# A chain's last flop drives a scan output, so it must never be the first
# stage of a synchronizer. Such a stage samples another clock domain or an
# asynchronous input, and its output reaches only registers of its own
# domain through at most one gate. Domains are propagated forward through
# the logic as bit masks until they stop changing, to find what each
# register samples. Returns 1 for each first stage and 0 for each other
# scan flop.
proc synchronizer_first_stages {block flops domains domain_of} {
  global asynchronous_inputs
  set domain_names [concat [dict keys $domains] {asynchronous}]
  set work {}
  dict for {inst domain} $domain_of {
    set bit [expr {1 << [lsearch $domain_names $domain]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set mask($net) [expr {[info exists mask($net)] ? $mask($net) | $bit : $bit}]
        lappend work $net
      }
    }
  }
  set asynchronous_bit [expr {1 << [lsearch $domain_names asynchronous]}]
  foreach port $asynchronous_inputs {
    set net [[$block findBTerm $port] getNet]
    set mask($net) $asynchronous_bit
    lappend work $net
  }
  while {[llength $work] > 0} {
    set next {}
    foreach net $work {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_sequential [$inst getMaster]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          set out_net [$output getNet]
          set old [expr {[info exists mask($out_net)] ? $mask($out_net) : 0}]
          set new [expr {$old | $mask($net)}]
          if {$new != $old} {
            set mask($out_net) $new
            lappend next $out_net
          }
        }
      }
    }
    set work $next
  }

  set capture {}
  foreach inst $flops {
    set domain [dict get $domain_of $inst]
    set own [expr {1 << [lsearch $domain_names $domain]}]
    set net [[$inst findITerm D] getNet]
    dict set capture $inst 0
    if {$net eq "NULL" || ![info exists mask($net)] || ($mask($net) & ~$own) == 0} {
      continue
    }
    set out_net [[$inst findITerm QN] getNet]
    if {$out_net ne "NULL" && [feeds_only_own_registers $out_net $domain 1 $domain_of] eq {1 1}} {
      dict set capture $inst 1
    }
  }
  return $capture
}

# Chains per domain
# Every domain gets enough chains for the length limit, and the rest are
# shared out by register count.
proc chain_counts {domains} {
  global scan_chains scan_chain_max
  set total 0
  foreach domain [dict keys $domains] {
    incr total [llength [dict get $domains $domain]]
  }
  set chains_of {}
  set assigned 0
  foreach domain [dict keys $domains] {
    set count [llength [dict get $domains $domain]]
    set least [expr {int(ceil(double($count) / $scan_chain_max))}]
    set share [expr {max($least, int(round(double($scan_chains) * $count / $total)))}]
    dict set chains_of $domain $share
    incr assigned $share
  }
  set largest ""
  foreach domain [dict keys $domains] {
    if {$largest eq "" || [llength [dict get $domains $domain]] > [llength [dict get $domains $largest]]} {
      set largest $domain
    }
  }
  dict incr chains_of $largest [expr {$scan_chains - $assigned}]
  foreach domain [dict keys $domains] {
    set count [llength [dict get $domains $domain]]
    if {[dict get $chains_of $domain] * $scan_chain_max < $count} {
      error "$count registers of $domain do not fit into [dict get $chains_of $domain] chains"
    }
  }
  return $chains_of
}

# Index of a point along a Hilbert curve over a square of size points a side
proc hilbert_index {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Position on a Hilbert curve of 1024 points a side over the die
proc die_curve_index {block x y} {
  set die [$block getDieArea]
  set size 1024
  set cx [expr {int(double($x - [$die xMin]) / [$die dx] * ($size - 1))}]
  set cy [expr {int(double($y - [$die yMin]) / [$die dy] * ($size - 1))}]
  return [hilbert_index $size $cx $cy]
}

# A first stage never ends a chain: the last other flop moves there.
proc end_off_first_stage {chain capture domain} {
  if {![dict get $capture [lindex $chain end]]} {
    return $chain
  }
  set position [expr {[llength $chain] - 1}]
  while {$position >= 0 && [dict get $capture [lindex $chain $position]]} {
    incr position -1
  }
  if {$position < 0} {
    error "a chain of $domain holds only synchronizer first stages"
  }
  set moved [lindex $chain $position]
  set chain [lreplace $chain $position $position]
  lappend chain $moved
  return $chain
}

proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitch
# Chains, each a pair of domain and flops, are given to scan port indices in
# the order of their pins along the south edge, by the mean x of each chain.
# Each flop's QN feeds the next SI, so the chain inverts at every stage. The
# scan output is an AND with scan_en, so it stays low in functional mode. A
# gate left by an earlier stitch is kept and moves beside its new last flop;
# its input must be free. The scan inputs must be free too. The chain list
# goes to report_path.
proc stitch_chains {block chains report_path} {
  global scan_chains scan_in_port scan_out_port scan_enable_port scan_out_gate
  set keyed {}
  foreach chain $chains {
    set sum 0.0
    foreach inst [lindex $chain 1] {
      set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
    }
    lappend keyed [list [expr {$sum / [llength [lindex $chain 1]]}] $chain]
  }
  set chains {}
  foreach pair [lsort -real -index 0 $keyed] {
    lappend chains [lindex $pair 1]
  }
  set ports {}
  for {set index 0} {$index < $scan_chains} {incr index} {
    lappend ports [list [pin_x [$block findBTerm "$scan_in_port\[$index\]"]] $index]
  }
  set port_order {}
  foreach pair [lsort -integer -index 0 $ports] {
    lappend port_order [lindex $pair 1]
  }

  set enable_net [port_net $block $scan_enable_port]
  set gate_master [[ord::get_db] findMaster $scan_out_gate]
  set report [open $report_path w]
  puts $report "# chain index, clock, length, then its flops from scan_in to scan_out"
  puts $report "# QN of each flop feeds SI of the next, so every stage inverts."
  foreach chain $chains index $port_order {
    lassign $chain domain members
    [[lindex $members 0] findITerm SI] connect [port_net $block "$scan_in_port\[$index\]"]
    for {set position 1} {$position < [llength $members]} {incr position} {
      set previous [lindex $members $position-1]
      [[lindex $members $position] findITerm SI] connect [output_net $block $previous QN]
    }

    set last [lindex $members end]
    set gate [$block findInst "scan_out_gate_$index"]
    if {$gate eq "NULL"} {
      # The netlist ties the scan outputs low. A tie cell left with no load goes.
      set out_net [port_net $block "$scan_out_port\[$index\]"]
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [$iterm getInst]
          $iterm disconnect
          set used 0
          foreach other [$tie getITerms] {
            if {([$other isInputSignal] || [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $tie
          }
        }
      }
      set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
      [$gate findITerm B] connect $enable_net
      [$gate findITerm Y] connect $out_net
    }
    [$gate findITerm A] connect [output_net $block $last QN]
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED

    puts $report "chain $index $domain [llength $members]"
    foreach inst $members {
      puts $report "  [$inst getName]"
    }
  }
  close $report
}
