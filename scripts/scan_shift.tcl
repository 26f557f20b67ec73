#!/usr/bin/env tclsh
# Scan shift simulation of a stitched netlist.
# Exit status: 0 every chain shifts, 1 a chain fails, 2 the check could not run.

package require cmdline

set options {
  {netlist.arg  ""  "stitched netlist"}
  {chains.arg   ""  "chain list written by the scan stitch stage"}
  {work.arg     ""  "work folder"}
  {liberty.arg  ""  "Liberty files that give the cell functions"}
  {models.arg   ""  "models of the macros"}
  {top.arg      mha "top module"}
  {simulate.arg ""  "simulator command, to which a file list and the plusargs are added"}
}
set usage "scan_shift.tcl -netlist V -chains RPT -work DIR -liberty LIBS -models FILES -simulate COMMAND"
if {[catch {array set arg [cmdline::getoptions argv $options $usage]} message]} {
  puts stderr $message
  exit 2
}
set script_dir [file dirname [file normalize [info script]]]

# The testbench drives these clock ports, in this order.
set clock_ports {clk reg_clk}

proc give_up {message} {
  puts "scan-shift: cannot run: $message"
  exit 2
}

proc read_file {path} {
  if {![file readable $path]} {
    give_up "no file $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

foreach name {netlist chains work liberty models simulate} {
  if {$arg($name) eq ""} {
    give_up "-$name is not given"
  }
}
file mkdir $arg(work)

# Chain list
# A header line "chain INDEX CLOCK LENGTH" is followed by the flops from
# scan_in to scan_out, one a line. Names lose the escapes of the database.
set chains {}
set current ""
set line_number 0
foreach line [split [read_file $arg(chains)] \n] {
  incr line_number
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$} $line -> index clock length]} {
    set current $index
    if {[dict exists $chains $index]} {
      give_up "chain $index is listed twice in $arg(chains)"
    }
    dict set chains $index [dict create clock $clock length $length members {}]
    continue
  }
  if {$current ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    dict with chains $current {
      lappend members [string map {\\ ""} $name]
    }
    continue
  }
  give_up "line $line_number of $arg(chains) is not understood: $line"
}
if {[dict size $chains] == 0} {
  give_up "no chain in $arg(chains)"
}
dict for {index chain} $chains {
  if {[dict get $chain length] != [llength [dict get $chain members]]} {
    give_up "chain $index claims [dict get $chain length] flops and lists [llength [dict get $chain members]]"
  }
}

# Netlist
# Only the top module's instances are read: master, name and the pins that
# are connected.
set text [read_file $arg(netlist)]
set start [string first "module $arg(top) " $text]
if {$start < 0} {
  set start [string first "module $arg(top)(" $text]
}
if {$start < 0} {
  give_up "no module $arg(top) in $arg(netlist)"
}
set stop [string first "endmodule" $text $start]
set body [string range $text $start $stop]
unset text

set scan_ports 0
set masters [dict create]
set instances [dict create]
foreach statement [split $body ";"] {
  set statement [string trim $statement]
  if {[regexp {^input\s+\[(\d+):(\d+)\]\s+scan_in$} $statement -> high low]} {
    set scan_ports [expr {abs($high - $low) + 1}]
    continue
  }
  if {[regexp {^(input|output|inout|wire|assign|module)\M} $statement]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name connections]} {
    continue
  }
  set name [string map {\\ ""} $name]
  set pin_names {}
  foreach {match pin} [regexp -all -inline {\.(\w+)\s*\(\s*[^)\s]} $connections] {
    lappend pin_names $pin
  }
  dict set instances $name [list $master $pin_names]
  if {[llength $pin_names] > 0} {
    dict set masters $master 1
  } elseif {![dict exists $masters $master]} {
    dict set masters $master 0
  }
}
unset body
if {$scan_ports == 0} {
  give_up "$arg(netlist) has no scan_in bus"
}

# Chains against the netlist
# Each chain must name scan flops of the netlist, every scan flop must be on
# exactly one chain, and every scan port pair must have its chain. A flop
# with only an inverted output inverts the data once.
set failures {}
set on_chain [dict create]
dict for {index chain} $chains {
  if {$index >= $scan_ports} {
    lappend failures "chain $index has no scan port (the netlist has $scan_ports)"
  }
  if {[lsearch -exact $clock_ports [dict get $chain clock]] < 0} {
    give_up "chain $index is on [dict get $chain clock], which the testbench does not drive"
  }
  set inverts 0
  foreach member [dict get $chain members] {
    if {![dict exists $instances $member]} {
      lappend failures "chain $index names $member, which the netlist lacks"
      continue
    }
    lassign [dict get $instances $member] master pins
    if {"SI" ni $pins} {
      lappend failures "chain $index names $member ($master), which has no scan input"
    }
    if {"QN" in $pins && "Q" ni $pins} {
      incr inverts
    }
    if {[dict exists $on_chain $member]} {
      lappend failures "$member is on chains [dict get $on_chain $member] and $index"
    }
    dict set on_chain $member $index
  }
  dict set chains $index inverts $inverts
}
set scan_flops 0
dict for {name instance} $instances {
  if {"SI" in [lindex $instance 1]} {
    incr scan_flops
    if {![dict exists $on_chain $name]} {
      lappend failures "scan flop $name is on no chain"
    }
  }
}
for {set port 0} {$port < $scan_ports} {incr port} {
  if {![dict exists $chains $port]} {
    lappend failures "scan port $port has no chain"
  }
}
puts "scan-shift: [dict size $chains] chains, $scan_flops scan flops in the netlist, [dict size $on_chain] on chains"

# Cell models
# Yosys writes a model for every cell whose function its Liberty gives. The
# clock gates get a latch model here, and cells without connections (taps)
# an empty one. Any other cell without a model stops the check.
set commands {}
foreach lib $arg(liberty) {
  if {![file readable $lib]} {
    give_up "no Liberty $lib"
  }
  lappend commands "read_liberty -ignore_miss_func $lib"
}
set cell_models [file join $arg(work) cells.v]
lappend commands "write_verilog -noattr $cell_models"
if {[catch {exec yosys -q -p [join $commands "; "] 2>@1} message]} {
  give_up "yosys could not write the cell models: $message"
}
set modelled [dict create]
foreach file [concat [list $cell_models] $arg(models)] {
  foreach {match module} [regexp -all -inline -line {^\s*module\s+(\w+)} [read_file $file]] {
    dict set modelled $module 1
  }
}
set extra_models [file join $arg(work) extra_cells.v]
set channel [open $extra_models w]
puts $channel "// Written by scripts/scan_shift.tcl"
dict for {master connected} $masters {
  if {[dict exists $modelled $master]} {
    continue
  }
  if {[string match ICG* $master]} {
    puts $channel "module $master (output GCLK, input ENA, input SE, input CLK);"
    puts $channel "  reg enable_low;"
    puts $channel "  always_latch if (!CLK) enable_low = ENA | SE;"
    puts $channel "  assign GCLK = CLK & enable_low;"
    puts $channel "endmodule"
  } elseif {!$connected} {
    puts $channel "module $master; endmodule"
  } else {
    close $channel
    give_up "no model for the cell $master"
  }
}
close $channel

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "scan-shift: $failure"
  }
  if {[llength $failures] > 20} {
    puts "scan-shift: [expr {[llength $failures] - 20}] more"
  }
  puts "SCAN SHIFT FAIL: the chain list does not match the netlist"
  exit 1
}

# Chain table for the testbench
set channel [open [file join $arg(work) scan_ports.svh] w]
puts $channel "// Written by scripts/scan_shift.tcl"
puts $channel "localparam int SCAN_PORTS = $scan_ports;"
close $channel

set chain_table [file join $arg(work) chains.txt]
set channel [open $chain_table w]
foreach index [lsort -integer [dict keys $chains]] {
  set clock [lsearch -exact $clock_ports [dict get $chains $index clock]]
  set length [dict get $chains $index length]
  set inverts [dict get $chains $index inverts]
  puts $channel "$index $index $clock $length [expr {$inverts % 2}]"
}
close $channel

# Run
# The simulator compiles and runs in one call. It exits non-zero on a failed
# chain and on an error alike, so the verdict line decides.
set file_list [file join $arg(work) sources.f]
set channel [open $file_list w]
puts $channel "+incdir+[file normalize $arg(work)]"
foreach file [concat [list $cell_models $extra_models] $arg(models) \
    [list $arg(netlist) [file join $script_dir scan_shift_tb.sv]]] {
  puts $channel [file normalize $file]
}
close $channel

set started [clock seconds]
set run_log [file join $arg(work) run.log]
set status [catch {exec {*}$arg(simulate) [file normalize $file_list] +chains=[file normalize $chain_table] \
  > $run_log 2>@1}]
set log [read_file $run_log]
foreach line [split $log \n] {
  if {[regexp {FAIL|PASS} $line]} {
    puts $line
  }
}
puts "scan-shift: compiled and ran in [expr {[clock seconds] - $started}] s"
if {[string match "*SCAN SHIFT PASS*" $log] && $status == 0} {
  exit 0
}
if {[string match "*SCAN SHIFT FAIL*" $log]} {
  exit 1
}
give_up "the simulation ended without a verdict, see $run_log"
