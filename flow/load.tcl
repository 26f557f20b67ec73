# Views, timing set-up and database hand-over shared by the layout stages

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source $::env(PNR_PROCS)

set pnr_dir $::env(PNR_DIR)
set platform_dir $::env(PLATFORM_DIR)
file mkdir [file join $pnr_dir reports]

proc read_kit_views {} {
  global platform_dir tech_lef cell_lefs macro_masters
  read_lef $platform_dir/lef/$tech_lef
  foreach lef $cell_lefs {
    read_lef $platform_dir/lef/$lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# The slow corner's views of cells and macros all come from the grade set-up.
# Derates and uncertainty are the constraints' own.
proc read_slow_views {} {
  global macro_masters slow_corner
  set grade_dir $::env(GRADE_DIR)
  set libs [lsort [glob -nocomplain -directory $grade_dir *${slow_corner}*.lib *${slow_corner}*.lib.gz]]
  if {[llength $libs] == 0} {
    error "no $slow_corner Liberty in $grade_dir"
  }
  foreach lib $libs {
    read_liberty $lib
  }
  foreach macro $macro_masters {
    if {[llength [get_lib_cells -quiet */$macro]] == 0} {
      error "no $slow_corner view of $macro in $grade_dir"
    }
  }
}

# Two corners for the stages from the clock tree on. The fast corner takes
# the kit's FF Liberty of the same releases as the aged slow set, and the
# macros' one typical view, which the constraints derate.
proc read_corner_views {} {
  global macro_masters slow_corner fast_corner platform_dir
  set grade_dir $::env(GRADE_DIR)
  set kit_dir $platform_dir/lib/NLDM
  define_corners $slow_corner $fast_corner
  set slow_libs [lsort [glob -nocomplain -directory $grade_dir *${slow_corner}*.lib]]
  if {[llength $slow_libs] == 0} {
    error "no $slow_corner Liberty in $grade_dir"
  }
  foreach lib $slow_libs {
    read_liberty -corner $slow_corner $lib
    dict lappend ::corner_libs $slow_corner $lib
    set name [file tail $lib]
    if {[regexp "^(fakeram\\w+)_${slow_corner}\\.lib\$" $name -> macro]} {
      set fast $kit_dir/$macro.lib
    } elseif {[regexp "^(asap7sc7p5t_\\w+?)_${slow_corner}(_nldm_\\d+)\\.lib\$" $name -> head tail]} {
      set fast [glob -nocomplain $kit_dir/${head}_${fast_corner}${tail}.lib $kit_dir/${head}_${fast_corner}${tail}.lib.gz]
    } else {
      error "no $fast_corner counterpart known for $name"
    }
    if {[llength $fast] != 1 || ![file exists [lindex $fast 0]]} {
      error "no $fast_corner Liberty for $name in $kit_dir"
    }
    read_liberty -corner $fast_corner [lindex $fast 0]
    dict lappend ::corner_libs $fast_corner [lindex $fast 0]
  }
  foreach macro $macro_masters {
    if {[llength [get_lib_cells -quiet */$macro]] == 0} {
      error "no view of $macro"
    }
  }
}

# The functional constraints go into a mode named func. The timer drops what
# its unnamed default mode holds once a second mode is made, so the mode is
# named before anything is read.
proc apply_timing {} {
  global platform_dir m8_resistance m9_resistance
  set_mode func
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  estimate_by_extraction_rules $platform_dir/rcx_patterns.rules
  read_sdc $::env(FUNC_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Scan shift as a second mode, from the clock tree on
# The functional constraints hold scan_en at 0 and disable the scan inputs'
# checks, so hold from the scan_in ports and along the chains is timed in this
# mode alone. It gets a scene at each corner (shift_SS_aged, shift_FF), and
# repairs work on every scene of both modes together. The new scenes have no
# parasitics until the next estimate or extraction, which must follow.
proc add_shift_mode {} {
  global slow_corner fast_corner
  set_mode shift
  foreach corner [list $slow_corner $fast_corner] {
    define_scene shift_$corner -mode shift -liberty [dict get $::corner_libs $corner]
  }
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set_mode func
  set ::shift_mode_added 1
}

# Setup repair under a slew limit of its own
# The timing repair buffers every net that it rebuilds to about two thirds of
# the slew limit in force, whatever the net's slack. It runs under
# setup_repair_slew in every mode, and the constraints are read again after
# it, so that the slew repair which must follow holds their limit.
proc repair_setup {margin} {
  global setup_repair_slew
  set modes func
  if {[info exists ::shift_mode_added]} {
    lappend modes shift
  }
  foreach mode $modes {
    set_mode $mode
    set_max_transition $setup_repair_slew [current_design]
  }
  set_mode func
  repair_timing -setup -setup_margin $margin
  read_sdc $::env(FUNC_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {[info exists ::shift_mode_added]} {
    set_mode shift
    read_sdc -mode shift $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
    set_mode func
  }
}

# Hold repair with the kit's delay cells
# The delay cells are barred with the other reduced-drive sizes, and are let
# in for hold repair alone, where one of them stands for a chain of small
# buffers. Slew and setup repairs never see them.
proc repair_hold {margin} {
  global hold_delay_cells
  set delay_cells [get_lib_cells $hold_delay_cells]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $delay_cells
}

proc open_stage {stage {corners slow}} {
  global pnr_dir signal_layers dont_use_cells repair_area_per_period
  if {$corners eq "both"} {
    read_corner_views
  } else {
    read_slow_views
  }
  read_db [file join $pnr_dir $stage.odb]
  apply_timing
  price_repairs $repair_area_per_period
  set_dont_use $dont_use_cells
  if {$stage ne "setup"} {
    set_routing_layers -signal [join $signal_layers -]
  }
}

proc save_stage {stage} {
  global pnr_dir
  write_db [file join $pnr_dir $stage.odb]
  write_def [file join $pnr_dir $stage.def]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc macros_of {master_name} {
  set found {}
  foreach inst [block_macros] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# DFFHQNx1_ASAP7_75t_R becomes SDFHx1_ASAP7_75t_R, in the same threshold flavour
proc scan_twin {master} {
  global scan_flop_map
  set name [$master getName]
  set cut [string first _ASAP7 $name]
  if {$cut < 0} {
    return ""
  }
  set base [string range $name 0 [expr {$cut - 1}]]
  if {![dict exists $scan_flop_map $base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster [dict get $scan_flop_map $base][string range $name $cut end]]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# Clock network layers: the trunk rule and the trunk layers on the trunks,
# the leaf layers on the leaves. The router keeps a net's layers as far as
# it can; pin access may leave them. Needs the grade set-up's
# clock_layers.tcl, sourced by the stage.
proc assign_clock_layers {} {
  global clock_trunk_layers clock_leaf_layers
  assign_clock_trunk_rule
  set trunks {}
  set leaves {}
  foreach net [clock_nets] {
    if {[is_clock_leaf $net]} {
      lappend leaves [$net getName]
    } else {
      lappend trunks [$net getName]
    }
  }
  route_nets_on_layers [join $clock_trunk_layers -] $trunks
  route_nets_on_layers [join $clock_leaf_layers -] $leaves
  puts "trunk layers [join $clock_trunk_layers -] on [llength $trunks] nets, leaf layers [join $clock_leaf_layers -] on [llength $leaves] nets"
}

# Cells by threshold flavour; fill and taps are left out
proc threshold_mix {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match FILLER* $name] || [string match TAPCELL* $name]} {
      continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# Clock arrival at each rising-edge register of clk, midway between early
# and late, at one corner. Macros and clock gates are left out.
proc register_arrivals {corner} {
  global scan_exempt_masters
  set arrivals {}
  set head "(clk ^) r "
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [string match $scan_exempt_masters [[$inst getMaster] getName]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set arrivals [$inst getName] [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

# Registers on the paths of the mesh and link ports
proc port_registers {} {
  set registers {}
  set inputs [get_ports -filter "direction == input" {mesh_* link_*}]
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {![get_property $pin is_port]} {
      lappend registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    }
  }
  set outputs [get_ports -filter "direction == output" {mesh_* link_*}]
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      lappend registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    }
  }
  return [lsort -unique $registers]
}

# Worst and total slack at each corner, port register skew, clocks, limits
# and the cell mix of a stage
proc report_stage_timing {stage} {
  global pnr_dir slow_corner fast_corner
  set path [file join $pnr_dir reports ${stage}_timing.rpt]
  set summary [open $path w]
  set lines {}
  set scenes [lmap scene [sta::scenes] {$scene name}]
  foreach corner [concat $slow_corner $fast_corner [lsearch -all -inline $scenes shift_*]] {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      lappend lines [format "%-14s %-5s worst %8.1f ps  total %10.1f ps" $corner $check $worst $total]
    }
  }
  set ports [port_registers]
  foreach corner [list $slow_corner $fast_corner] {
    set arrivals [register_arrivals $corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set widest 0.0
    foreach name $ports {
      if {[dict exists $arrivals $name]} {
        set widest [expr {max($widest, abs([dict get $arrivals $name] - $mean))}]
      }
    }
    lappend lines [format "%-8s port registers %d, clock arrival within %.1f ps of the mean %.1f ps" $corner [llength $ports] $widest $mean]
  }
  set counts [threshold_mix]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  foreach flavour [lsort [dict keys $counts]] {
    lappend lines [format "%-4s %7d cells  %5.1f %%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
  }
  foreach line $lines {
    puts $summary $line
    puts "$stage: $line"
  }
  close $summary
  foreach corner [list $slow_corner $fast_corner] {
    report_clock_skew -scenes $corner -digits 1 >> $path
    report_clock_latency -scenes $corner -digits 1 >> $path
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $path
  report_design_area >> $path
  set paths [file join $pnr_dir reports ${stage}_paths.rpt]
  report_checks -path_delay max -scenes $slow_corner -group_path_count 3 -fields {slew cap fanout} -digits 1 > $paths
  report_checks -path_delay min -scenes $fast_corner -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths
  if {"shift_$fast_corner" in $scenes} {
    report_checks -path_delay min -scenes shift_$fast_corner -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths
  }
}
