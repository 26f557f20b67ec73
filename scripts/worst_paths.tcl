# Worst setup and hold paths of one layout stage, and the setup slack of the
# routed worst endpoints at that stage

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]

set stage [expr {[info exists ::env(WORST_PATHS_STAGE)] ? $::env(WORST_PATHS_STAGE) : "detail_route"}]
set out_dir [expr {[info exists ::env(WORST_PATHS_DIR)] ? $::env(WORST_PATHS_DIR) : [file join $pnr_dir reports]}]
set wires [expr {[info exists ::env(WORST_PATHS_WIRES)] ? $::env(WORST_PATHS_WIRES) : "extracted"}]
set path_count 10
set placed_stages {global_place scan_stitch place_repair detail_place}
file mkdir $out_dir

# Load
# A stage with a SPEF of its own is timed at both corners and in both modes
# on it, unless estimated wires are asked for. The filled layout takes the
# routed one's. Other stages are timed at the slow corner on wires estimated
# from the placement.
if {$wires ni {extracted estimated}} {
  error "wires must be extracted or estimated, not $wires"
}
set spef [file join $pnr_dir $stage.spef]
if {$stage eq "fill"} {
  set spef [file join $pnr_dir detail_route.spef]
}
set run $stage
if {![file exists $spef]} {
  set wires estimated
} elseif {$wires eq "estimated"} {
  set run ${stage}_estimated
}
if {$stage ni $placed_stages} {
  set ::clock_tree_built 1
}

if {$wires eq "extracted"} {
  open_stage $stage both
  add_shift_mode
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
} else {
  open_stage $stage
  if {$stage ni $placed_stages} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}

# One-corner sessions have a single scene of their own name
set scene_names [lmap scene [sta::scenes] {$scene name}]
set setup_scene $slow_corner
if {$setup_scene ni $scene_names} {
  if {[llength $scene_names] != 1} {
    error "no scene $slow_corner among $scene_names"
  }
  set setup_scene [lindex $scene_names 0]
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

proc unit_of {name} {
  set dot [string first . $name]
  if {$dot < 0} {
    return top
  }
  return [string range $name 0 [expr {$dot - 1}]]
}

proc pin_center {pin} {
  if {[get_property $pin is_port]} {
    set term [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [$term getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

# Launch kind and clock arrival at the launch pin
proc launch_of {start side} {
  if {[get_property $start is_port]} {
    return [list port 0.0]
  }
  set cell [get_cells -of_objects $start]
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
  if {[llength $clock_pin] != 1} {
    error "no single clock pin on [get_full_name $cell]"
  }
  set kind register
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    set kind sram
  }
  set clock [lindex [get_property $clock_pin clocks] 0]
  if {![get_property $clock is_propagated]} {
    return [list $kind 0.0]
  }
  return [list $kind [get_property $clock_pin arrival_${side}_rise]]
}

# One row per path end: units, launch, stages, wire share, clock latencies,
# CRPR, slack, and the driver-to-load distances along the data path
proc path_row {end side} {
  set points [get_property $end points]
  set start [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  lassign [launch_of $start $side] kind launch
  set wire 0.0
  set stages 0
  set buffers 0
  set length 0.0
  set longest 0.0
  set previous ""
  foreach point $points {
    set pin [$point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      if {[$pin is_load]} {
        set wire [expr {$wire + $arrival - $previous_arrival}]
        lassign [pin_center $previous_pin] x0 y0
        lassign [pin_center $pin] x1 y1
        set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set length [expr {$length + $hop}]
        set longest [expr {max($longest, $hop)}]
      } else {
        incr stages
        set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
          incr buffers
        }
      }
    }
    set previous [list $pin $arrival]
  }
  set arrival [get_property $end arrival]
  set data [expr {$arrival - ($kind eq "port" ? [get_property [lindex $points 0] arrival] : $launch)}]
  set capture [picoseconds [$end target_clk_delay]]
  set crpr [picoseconds [$end check_crpr]]
  lassign [pin_center $start] start_x
  lassign [pin_center $endpoint] end_x
  return [dict create \
    start [get_full_name $start] end [get_full_name $endpoint] \
    start_unit [unit_of [get_full_name $start]] end_unit [unit_of [get_full_name $endpoint]] \
    launch $kind stages $stages buffers $buffers data $data \
    wire_share [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}] \
    launch_latency $launch capture_latency $capture crpr $crpr \
    skew [expr {$launch - $capture - $crpr}] \
    length $length longest $longest west_east [expr {$end_x - $start_x}] \
    slack [get_property $end slack]]
}

# Stage by stage along one path: cell, its delay, the wire after it and the
# distance from its output to the next pin
proc write_hops {channel title end} {
  puts $channel "# $title: drivers along the path (ps, um)"
  puts $channel [format "%-28s %-22s %7s %7s %7s %8s" instance cell cell_delay wire hop arrival]
  set points [get_property $end points]
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    set pin [[lindex $points $index] pin]
    if {[$pin is_load] && $index > 0} {
      continue
    }
    set arrival [get_property [lindex $points $index] arrival]
    set delay 0.0
    if {$index > 0} {
      set delay [expr {$arrival - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
    }
    set wire 0.0
    set hop 0.0
    if {$index + 1 < $count} {
      set next [lindex $points [expr {$index + 1}]]
      set wire [expr {[get_property $next arrival] - $arrival}]
      lassign [pin_center $pin] x0 y0
      lassign [pin_center [$next pin]] x1 y1
      set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set cell [expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
    puts $channel [format "%-28s %-22s %7.1f %7.1f %7.1f %8.1f" [get_full_name $pin] $cell $delay $wire $hop $arrival]
  }
  puts $channel ""
}

# Cells that the repairs and the clock tree added, by the prefix of their names
proc write_added_cells {channel title} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^([a-z_]+?)_?[0-9]+$} [$inst getName] -> prefix] && ![[$inst getMaster] isBlock]} {
      dict incr counts $prefix
    }
  }
  puts $channel "# $title: cells by name prefix"
  foreach prefix [lsort [dict keys $counts]] {
    puts $channel [format "%-24s %7d" $prefix [dict get $counts $prefix]]
  }
  puts $channel ""
}

proc worst_ends {side scene count} {
  set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no $side paths at $scene"
  }
  return [lrange $ends 0 [expr {$count - 1}]]
}

set columns {start_unit end_unit launch stages buffers data wire_share launch_latency capture_latency crpr skew length longest west_east slack}
set header [format "%-3s %-16s %-16s %-8s %6s %4s %7s %5s %7s %7s %5s %6s %7s %6s %7s %7s  %s" \
  # from to launch stages bufs data wire% launch capture crpr skew length longest dx slack "startpoint -> endpoint"]

proc write_table {channel title rows} {
  global header
  puts $channel "# $title (ps, um)"
  puts $channel $header
  set rank 0
  foreach row $rows {
    incr rank
    dict with row {
      puts $channel [format "%-3d %-16s %-16s %-8s %6d %4d %7.1f %5.1f %7.1f %7.1f %5.1f %6.1f %7.1f %6.1f %7.1f %7.1f  %s -> %s" \
        $rank $start_unit $end_unit $launch $stages $buffers $data $wire_share \
        $launch_latency $capture_latency $crpr $skew $length $longest $west_east $slack $start $end]
    }
  }
  puts $channel ""
}

# Worst paths
set report [open [file join $out_dir worst_paths_$run.rpt] w]
set checks [list [list max $setup_scene "setup, func, $slow_corner"]]
if {$wires eq "extracted"} {
  lappend checks [list min $fast_corner "hold, func, $fast_corner"] [list min shift_$fast_corner "hold, shift, $fast_corner"]
}
foreach check $checks {
  lassign $check side scene title
  set rows {}
  set ends [worst_ends $side $scene $path_count]
  foreach end $ends {
    lappend rows [path_row $end $side]
  }
  write_table $report "$run, $title" $rows
  write_table stdout "$run, $title" $rows
  write_hops $report "$run, $title, first path" [lindex $ends 0]
  if {$side eq "max"} {
    set setup_rows $rows
  }
}
write_added_cells $report $run

# Routed worst endpoints at this stage
# The routed stage writes its worst setup endpoints, and every stage times
# them with its own clocks and again with ideal clocks. The ideal timing
# leaves the port budgets at the mean arrival of the propagated tree.
set endpoints_file [file join $out_dir worst_paths_endpoints.txt]
if {$run eq "detail_route"} {
  set channel [open $endpoints_file w]
  foreach row $setup_rows {
    puts $channel [dict get $row end]
  }
  close $channel
}
if {![file exists $endpoints_file]} {
  error "no routed endpoints in $endpoints_file: time detail_route first"
}
set channel [open $endpoints_file]
set endpoints [split [string trim [read $channel]] \n]
close $channel

proc endpoint_end {name side scene} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    error "endpoint $name is missing"
  }
  set ends [find_timing_paths -to $pin -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no $side path to $name at $scene"
  }
  return [lindex $ends 0]
}

set own {}
foreach name $endpoints {
  dict set own $name [path_row [endpoint_end $name max $setup_scene] max]
}
write_hops $report "$run, setup at [lindex $endpoints 0]" [endpoint_end [lindex $endpoints 0] max $setup_scene]
report_checks -to [get_pins [lindex $endpoints 0]] -path_delay max -scenes $setup_scene -format full_clock \
  -fields {slew cap fanout} -digits 1 > [file join $out_dir worst_paths_${run}_first.rpt]
unset_propagated_clock [all_clocks]
set ideal {}
foreach name $endpoints {
  dict set ideal $name [path_row [endpoint_end $name max $setup_scene] max]
}

foreach channel [list $report stdout] {
  puts $channel "# $run, setup at the routed worst endpoints, $slow_corner (ps): own clocks, ideal clocks"
  puts $channel [format "%-3s %8s %8s %7s %7s %6s %6s %6s %6s  %s" # own ideal data ideal_data skew stages bufs wire% "startpoint -> endpoint"]
  set rank 0
  foreach name $endpoints {
    incr rank
    set row [dict get $own $name]
    set bare [dict get $ideal $name]
    puts $channel [format "%-3d %8.1f %8.1f %7.1f %7.1f %6.1f %6d %6d %6.1f  %s -> %s" $rank [dict get $row slack] \
      [dict get $bare slack] [dict get $row data] [dict get $bare data] [dict get $row skew] \
      [dict get $row stages] [dict get $row buffers] [dict get $row wire_share] [dict get $row start] $name]
  }
  puts $channel ""
}
close $report
