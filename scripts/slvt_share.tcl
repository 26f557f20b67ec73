#!/usr/bin/env tclsh
# SLVT share of the standard cells in a DEF or a Verilog netlist.
# Exit status: 0 within the limit, 1 over it, 2 the check could not run.

# The specification's Vt mix allows at most 28% SLVT cells.
set limit_percent 28.0

# Cells without logic (taps, fill, decap) are counted apart and left out of
# the share, as are macros.
set physical_patterns {TAPCELL* FILLER* DECAP*}
set flavours {R RVT L LVT SL SLVT}

proc give_up {message} {
  puts "slvt-share: cannot run: $message"
  exit 2
}

if {[llength $argv] != 1} {
  give_up "usage: slvt_share.tcl DEF_OR_NETLIST"
}
set path [lindex $argv 0]
if {![file readable $path]} {
  give_up "no file $path"
}
set channel [open $path]
set text [read $channel]
close $channel

# Masters of the instances
set masters {}
if {[regexp {(?n)^\s*COMPONENTS\s+(\d+)\s*;} $text -> declared]} {
  set start [string first "COMPONENTS" $text]
  set stop [string first "END COMPONENTS" $text $start]
  if {$stop < 0} {
    give_up "$path has no END COMPONENTS"
  }
  foreach {match master} [regexp -all -inline {(?n)^\s*-\s+\S+\s+(\S+)} [string range $text $start $stop]] {
    lappend masters $master
  }
  if {[llength $masters] != $declared} {
    give_up "$path declares $declared components and lists [llength $masters]"
  }
} elseif {[regexp {(?n)^\s*module\s} $text]} {
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output|inout|wire|assign|module|endmodule)\M} $statement]} {
      continue
    }
    if {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\(} $statement -> master]} {
      lappend masters $master
    }
  }
} else {
  give_up "$path is neither a DEF nor a Verilog netlist"
}

# Counts
set counts [dict create R 0 L 0 SL 0]
set physical 0
set other [dict create]
foreach master $masters {
  set is_physical 0
  foreach pattern $physical_patterns {
    if {[string match $pattern $master]} {
      set is_physical 1
    }
  }
  if {$is_physical} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr other $master
  }
}
set logic [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$logic == 0} {
  give_up "no standard cell in $path"
}

puts [format "%-8s %8s %7s" flavour cells share]
foreach {key name} $flavours {
  set count [dict get $counts $key]
  puts [format "%-8s %8d %6.2f%%" $name $count [expr {100.0 * $count / $logic}]]
}
puts [format "%-8s %8d" total $logic]
puts [format "%-8s %8d  (taps, fill and decap, not in the share)" physical $physical]
set other_count 0
dict for {master count} $other {
  incr other_count $count
}
if {$other_count > 0} {
  puts [format "%-8s %8d  (%s)" other $other_count [join [lsort [dict keys $other]] " "]]
}

set share [expr {100.0 * [dict get $counts SL] / $logic}]
if {$share > $limit_percent} {
  puts [format "SLVT SHARE FAIL: %.2f%% of %d cells, limit %.0f%%" $share $logic $limit_percent]
  exit 1
}
puts [format "SLVT SHARE PASS: %.2f%% of %d cells, limit %.0f%%" $share $logic $limit_percent]
