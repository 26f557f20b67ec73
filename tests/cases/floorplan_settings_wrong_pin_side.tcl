# Layout settings with the link transmit pins moved to the west edge, which
# the floorplan check must refuse
source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]

set moved {}
foreach {pattern edge part} $pin_regions {
  if {$pattern eq "link_tx_*"} {
    set edge left
  }
  lappend moved $pattern $edge $part
}
set pin_regions $moved
