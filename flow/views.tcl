# Hand-off views of the filled block at one corner, named by VIEWS_CORNER
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1

set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
if {$corner ni [list $slow_corner TT $fast_corner]} {
  error "unknown corner $corner"
}

# Liberty of the corner
# Only one corner is loaded. With several, the model of every corner takes
# the slow clock-to-output. The typical and fast sets are the kit's files of
# the same releases as the aged slow set, and the macros keep their one
# typical view at both.
set grade_dir $::env(GRADE_DIR)
set kit_dir $platform_dir/lib/NLDM
set slow_libs [lsort [glob -nocomplain -directory $grade_dir *${slow_corner}*.lib]]
if {[llength $slow_libs] == 0} {
  error "no $slow_corner Liberty in $grade_dir"
}
foreach lib $slow_libs {
  set name [file tail $lib]
  if {$corner eq $slow_corner} {
    set found [list $lib]
  } elseif {[regexp "^(fakeram\\w+)_${slow_corner}\\.lib\$" $name -> macro]} {
    set found [glob -nocomplain $kit_dir/$macro.lib]
  } elseif {[regexp "^(asap7sc7p5t_\\w+?)_${slow_corner}(_nldm_\\d+)\\.lib\$" $name -> head tail]} {
    set found [glob -nocomplain $kit_dir/${head}_${corner}${tail}.lib $kit_dir/${head}_${corner}${tail}.lib.gz]
  } else {
    error "no $corner counterpart known for $name"
  }
  if {[llength $found] != 1} {
    error "no $corner Liberty for $name in $kit_dir"
  }
  read_liberty [lindex $found 0]
}
foreach macro $macro_masters {
  if {[llength [get_lib_cells -quiet */$macro]] == 0} {
    error "no $corner view of $macro"
  }
}

read_db [file join $pnr_dir fill.odb]

# Routed parasitics
# Fill adds no signal wire, so the extraction of the routed stage stands
# for the filled block.
set spef [file join $pnr_dir route_eco.spef]
read_spef $spef

# Constraints without port drive
# write_timing_model counts the clock port's driving cell into every arc,
# which the top would count again with its own driver. The lines are
# dropped from a copy, and the copy is renamed into place whole because
# the corners may run side by side.
set sdc [file join $views_dir func_no_driving_cell.sdc]
set original [open $::env(FUNC_SDC) r]
set text [read $original]
close $original
set kept {}
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
set partial $sdc.$corner.partial
set target [open $partial w]
puts -nonewline $target [join $kept \n]
close $target
file rename -force $partial $sdc
set ::env(FUNC_SDC) $sdc
apply_timing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set model [file join $views_dir mha_$corner.lib]
write_timing_model -library_name mha_$corner -cell_name mha $model

# The model's area is the sum of the cell areas. The top places the block
# by its outline, so the model states the outline's area instead.
set die [[ord::get_db_block] getDieArea]
set outline_area [format %.3f [expr {[microns [$die dx]] * [microns [$die dy]]}]]
set channel [open $model]
set text [read $channel]
close $channel
if {[regexp -all -line {^\s*area : [0-9.]+;} $text] != 1} {
  error "expected one area statement in $model"
}
regsub -line {^(\s*area : )[0-9.]+;} $text "\\1$outline_area;" text
set channel [open $model w]
puts -nonewline $channel $text
close $channel

# Views common to the corners, written in the slow corner's session
if {$corner eq $slow_corner} {
  write_sdc -digits 4 [file join $views_dir mha.sdc]
  write_abstract_lef -bloat_occupied_layers [file join $views_dir mha.lef]
  write_verilog [file join $views_dir mha.v]
  file copy -force $spef [file join $views_dir mha.spef]
  file copy -force [file join $pnr_dir final.gds] [file join $views_dir mha.gds]
  file copy -force [file join $flow_dir grade_setup.tcl] [file join $views_dir grade_setup.tcl]
}
