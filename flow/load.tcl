# Views, timing set-up and database hand-over shared by the layout stages

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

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

proc apply_timing {} {
  global platform_dir m8_resistance m9_resistance
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  read_sdc $::env(FUNC_SDC)
}

proc open_stage {stage} {
  global pnr_dir signal_layers dont_use_cells
  read_slow_views
  read_db [file join $pnr_dir $stage.odb]
  apply_timing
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
