# Netlist edit for the scan shift self-test: the middle flop of the first
# chain takes its scan input from a constant, so that chain is broken.
# Usage: tclsh THIS CHAIN_LIST NETLIST EDITED_NETLIST
lassign $argv chain_list netlist edited

set channel [open $chain_list]
set members {}
set chains 0
foreach line [split [read $channel] \n] {
  if {[regexp {^chain\s} $line]} {
    incr chains
  } elseif {$chains == 1 && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend members [string map {\\ ""} $name]
  }
}
close $channel
if {[llength $members] < 3} {
  puts stderr "the first chain of $chain_list is too short to break"
  exit 2
}
set victim [lindex $members [expr {[llength $members] / 2}]]

set channel [open $netlist]
set text [read $channel]
close $channel

# An escaped name ends at white space, a plain one may not.
set at [string first "\\$victim " $text]
if {$at < 0} {
  set at [string first " $victim " $text]
}
set pin [string first ".SI(" $text $at]
set close [string first ")" $text $pin]
if {$at < 0 || $pin < 0 || [string first ";" $text $at] < $pin} {
  puts stderr "no scan input of $victim in $netlist"
  exit 2
}
set text [string replace $text $pin $close ".SI(1'b0)"]

set channel [open $edited w]
puts -nonewline $channel $text
close $channel
puts "scan input of $victim tied low"
