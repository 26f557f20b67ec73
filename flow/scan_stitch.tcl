# Scan chains stitched by location, then placement again with the chain wires
source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir scan_procs.tcl]
open_stage global_place

set block [ord::get_db_block]

lassign [scan_registers $block] flops domains domain_of
set capture [synchronizer_first_stages $block $flops $domains $domain_of]
set first_stages {}
dict for {inst first} $capture {
  if {$first} {
    lappend first_stages [$inst getName]
  }
}
set total [llength $flops]
set chains_of [chain_counts $domains]

# Order by location
# A Hilbert curve over the die keeps each stretch of the order compact, and
# each domain's order is cut into chains of equal length.
set chains {}
foreach domain [dict keys $domains] {
  set keyed {}
  foreach inst [dict get $domains $domain] {
    lappend keyed [list [die_curve_index $block {*}[$inst getLocation]] $inst]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $pair 1]
  }
  set count [llength $ordered]
  set parts [dict get $chains_of $domain]
  for {set part 0} {$part < $parts} {incr part} {
    set from [expr {$part * $count / $parts}]
    set to [expr {($part + 1) * $count / $parts - 1}]
    lappend chains [list $domain [end_off_first_stage [lrange $ordered $from $to] $capture $domain]]
  }
}

# The reorder after the clock tree writes the chain list of the layout, so
# this stage's list is named after the stage.
stitch_chains $block $chains [file join $pnr_dir scan_stitch_chains.rpt]

set summary [open [file join $pnr_dir reports scan.rpt] w]
puts $summary "scan flops        $total"
puts $summary "chains            [llength $chains]"
foreach domain [dict keys $domains] {
  puts $summary "domain $domain  [llength [dict get $domains $domain]] flops in [dict get $chains_of $domain] chains"
}
puts $summary "synchronizer first stages, never last in a chain: [llength $first_stages]"
foreach name [lsort $first_stages] {
  puts $summary "  $name"
}
close $summary

global_connect
global_placement -incremental -routability_driven -density $place_density

save_stage scan_stitch
write_verilog [file join $pnr_dir scan_stitch.v]
