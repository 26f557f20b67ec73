#!/usr/bin/env tclsh
# Copy of a flat Verilog netlist with some output ports of its top turned into
# plain wires, for a comparison with a reference that lacks them.
# Usage: tclsh remove_ports.tcl IN OUT TOP PORT..

if {[llength $argv] < 4} {
  puts stderr "usage: remove_ports.tcl IN OUT TOP PORT.."
  exit 2
}
set ports [lassign $argv source target top]

set channel [open $source]
set text [read $channel]
close $channel

set start [string first "module $top " $text]
if {$start < 0} {
  set start [string first "module ${top}(" $text]
}
if {$start < 0} {
  puts stderr "no module $top in $source"
  exit 2
}
set header_end [string first ");" $text $start]
set header [string range $text $start $header_end]
set rest [string range $text [expr {$header_end + 1}] end]

foreach port $ports {
  set edited [regsub -all "(\\(|,)\\s*$port\\s*(,|\\))" $header {\1\2} header]
  if {$edited != 1} {
    puts stderr "the port list of $top names $port $edited times"
    exit 2
  }
  regsub {\(,} $header "(" header
  regsub {,\)} $header ")" header
  regsub {,,} $header "," header
  set edited [regsub "(\n\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port;" $rest "\\1wire\\2 $port;" rest]
  if {$edited != 1} {
    puts stderr "no output declaration of $port in $top"
    exit 2
  }
}

set channel [open $target w]
puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]
puts -nonewline $channel $header
puts -nonewline $channel $rest
close $channel
