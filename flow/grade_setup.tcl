#!/usr/bin/env tclsh
# Grade set-up of mha from the installed ASAP7 kit: tclsh flow/grade_setup.tcl [OUT_DIR]

# Aging scales cell_rise and cell_fall only. Output transitions and the setup,
# hold and pulse-width tables keep the kit's values, so the derate is exactly
# the delay factor of the specification, and a slower slew does not add to it
# again through the next cell's lookup.
set aging 1.06
set flavours {RVT LVT SLVT}
set groups {AO INVBUF OA SEQ SIMPLE}
set macros {fakeram7_128x64 fakeram_256x128 fakeram7_64x256 fakeram_256x64}

if {![info exists env(FLOW_HOME)]} {
  puts stderr "grade_setup: FLOW_HOME is not set"
  exit 1
}
set kit_dir [file join $env(FLOW_HOME) platforms asap7 lib NLDM]
set out_dir [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/grade"}]
file mkdir $out_dir

proc kit_file {pattern} {
  global kit_dir
  set found [glob -nocomplain -directory $kit_dir $pattern]
  if {[llength $found] != 1} {
    error "grade_setup: expected one kit file $kit_dir/$pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc scale_quoted {line factor} {
  set result ""
  set rest $line
  while {[regexp -indices {"([^"]*)"} $rest whole inner]} {
    append result [string range $rest 0 [lindex $whole 0]]
    set numbers {}
    foreach word [split [string range $rest {*}$inner] ","] {
      lappend numbers [format %.7g [expr {[string trim $word] * $factor}]]
    }
    append result [join $numbers ", "] "\""
    set rest [string range $rest [expr {[lindex $whole 1] + 1}] end]
  }
  return [append result $rest]
}

# Copy one Liberty file, renamed, with every cell_rise and cell_fall value
# times factor. Returns the number of tables scaled.
proc age_liberty {source target library factor} {
  set in [open $source r]
  if {[string match *.gz $source]} {
    zlib push gunzip $in
  }
  set out [open $target.part w]
  puts $out "/* $library: cell_rise and cell_fall of [file tail $source] times $factor, written by flow/grade_setup.tcl */"

  set renamed 0
  set tables 0
  set depth 0
  set in_table 0
  set in_values 0
  while {[gets $in line] >= 0} {
    if {!$renamed && [regsub {^(\s*library\s*\(\s*)[^\s)]+} $line "\\1$library" line]} {
      set renamed 1
    }
    if {!$in_table && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
      set in_table 1
      set depth 0
      incr tables
    }
    if {$in_table} {
      if {[regexp {^\s*values\s*\(} $line]} {
        set in_values 1
      }
      if {$in_values} {
        set line [scale_quoted $line $factor]
        if {[string first ")" [regsub -all {"[^"]*"} $line ""]] >= 0} {
          set in_values 0
        }
      }
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth <= 0 && [string first "\}" $line] >= 0} {
        set in_table 0
      }
    }
    puts $out $line
  }
  close $in
  close $out

  # A kit file in another form must not pass as aged
  if {!$renamed || $tables == 0} {
    file delete $target.part
    error "grade_setup: $source gave no library name or no delay table"
  }
  file rename -force $target.part $target
  return $tables
}

# Standard cells, each Vt flavour
foreach flavour $flavours {
  foreach group $groups {
    set source [kit_file asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    regexp {^(asap7sc7p5t_\w+?_SS)(_nldm_\d+)\.lib} [file tail $source] -> head tail
    set library ${head}_aged$tail
    set tables [age_liberty $source [file join $out_dir $library.lib] $library $aging]
    puts "$library.lib: $tables tables"
  }
}

# SRAM macros: the typical view with the aging factor. The 10% derate for a
# typical-only view is applied by the constraints at every corner.
foreach macro $macros {
  set library ${macro}_SS_aged
  set tables [age_liberty [kit_file $macro.lib] [file join $out_dir $library.lib] $library $aging]
  puts "$library.lib: $tables tables"
}

# Clock layer rules for the clock-tree and routing stages
set rules [open [file join $out_dir clock_layers.tcl] w]
puts $rules {# Clock layer rules of the grade set-up, written by flow/grade_setup.tcl

# Trunks are clock nets that reach no clock pin of a flop or macro, such as
# those into buffers and clock gates, and the global router keeps them on M6
# and M7. Leaves reach flop or SRAM clock pins. The router has no layer range
# of its own for them, so they take the signal range, and their layers are
# measured after routing against M2 to M5.
set clock_trunk_layers {M6 M7}
set clock_leaf_layers {M2 M5}
set_routing_layers -clock [join $clock_trunk_layers -]

# Estimates before routing, on the layer that carries most clock wire
set_wire_rc -clock -layer M5

# Double width and double spacing on the trunk layers
if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -width {M1:Pad *1 M6:M7 *2} -spacing {M6:M7 *2}
}

proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

proc is_clock_leaf {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins -quiet [$iterm getName]]
    if {[llength $pin] && [get_property $pin is_register_clock]} {
      return 1
    }
  }
  return 0
}

proc clock_trunk_nets {} {
  set trunks {}
  foreach net [clock_nets] {
    if {![is_clock_leaf $net]} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Run after the tree is built, and again after any step that adds clock buffers
proc assign_clock_trunk_rule {} {
  set count 0
  foreach net [clock_trunk_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr count
  }
  puts "clock_trunk rule on $count nets"
  return $count
}}
close $rules
puts "clock_layers.tcl"
