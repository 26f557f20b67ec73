# Outline, macro rows, keep-outs and pins
source [file join [file dirname [info script]] load.tcl]
open_stage setup

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set tap_cell [$db findMaster $tap_master]

# Measured area
# Registers count at the size of their scan twins, since the swap follows.
set cell_area 0.0
set macro_area 0.0
set register_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
    incr register_count
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Taps
# Every row gets two end caps and a tap every two tap distances. The end caps
# where macros cut the rows are not counted here; the report below gives them.
set tap_area [microns [$tap_cell getWidth]]
set tap_area [expr {$tap_area * [microns [$tap_cell getHeight]]}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set height [expr {sqrt($core_area / $aspect_ratio)}]
  set width [expr {$core_area / $height}]
  set rows [expr {$height / $row_height}]
  set taps_per_row [expr {ceil($width / (2.0 * $tap_distance)) + 2}]
  set tap_total [expr {$rows * $taps_per_row * $tap_area}]
  set core_area [expr {($cell_area + $macro_area + $tap_total) / $utilization}]
}
set row_count [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set height [expr {$row_count * $row_height}]
set site_count [expr {round($core_area / $height / $site_width)}]
set width [expr {$site_count * $site_width}]

# The outline was frozen with the RTL, so a later netlist keeps it. The
# measured one is printed beside it.
puts [format "measured outline %.3f x %.3f um, frozen outline %.3f x %.3f um" $width $height {*}$frozen_outline]
lassign $frozen_outline width height

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Macro groups by master
set write_data [macros_of fakeram_256x128]
set tracker [macros_of fakeram7_128x64]
set order_links [macros_of fakeram_256x64]
set read_data [macros_of fakeram7_64x256]
foreach {group count} [list write_data 4 tracker 8 order_links 2 read_data 4] {
  if {[llength [set $group]] != $count} {
    error "expected $count macros for $group, found [llength [set $group]]"
  }
}

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# The fakeram pins lie on M4 at 0.048 um steps from the macro's lower edge,
# so every macro's y is held to that step to keep its pins on the M4 tracks.
set pin_step 0.048

proc place_at {inst x y orient} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# A pair faces its pins into the channel: the west macro is mirrored. A
# flipped pair is also mirrored top to bottom.
proc place_pair {west east x y {channel ""} {flipped 0}} {
  global pair_channel site_width
  if {$channel eq ""} {
    set channel $pair_channel
  }
  place_at $west $x $y [expr {$flipped ? "R180" : "MY"}]
  set east_x [snap_up [expr {$x + [macro_width $west] + $channel}] $site_width]
  place_at $east $east_x $y [expr {$flipped ? "MX" : "R0"}]
  return [expr {$east_x + [macro_width $east]}]
}

proc pair_width {inst {channel ""}} {
  global pair_channel
  if {$channel eq ""} {
    set channel $pair_channel
  }
  return [expr {2 * [macro_width $inst] + $channel}]
}

# Lowest y at or above a given one that puts the macro's M4 pins on the M4
# tracks in the given orientation. A flipped macro counts its pins down
# from its upper edge, so it sits half a pin step off the grid.
proc pin_aligned_y {inst y orient} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  place_at $inst 0 $y $orient
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      break
    }
  }
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  set shift [expr {(($origin - $center) % $step + $step) % $step}]
  return [microns [expr {[dbu $y] + $shift}]]
}

# North row
# West to east: write data pairs A and B, then the tracker in two tiers of two
# bank pairs, with the order links under its west half. Port strips of equal
# width stay free along both edges for the mesh and link registers.
set tracker_tier [expr {2 * [pair_width [lindex $tracker 0]] + $macro_gap}]
set north_span [expr {2 * [pair_width [lindex $write_data 0]] + 2 * $macro_gap + $tracker_tier}]
set strip [snap_down [expr {($width - $north_span) / 2.0}] $site_width]

set x $strip
foreach {west east} $write_data {
  set y [snap_down [expr {$height - [macro_height $west]}] $pin_step]
  set x [place_pair $west $east $x $y]
  set x [snap_up [expr {$x + $macro_gap}] $site_width]
}
set tracker_x $x
set tier_height [macro_height [lindex $tracker 0]]
set top_tier_y [snap_down [expr {$height - $tier_height}] $pin_step]
set lower_tier_y [snap_down [expr {$top_tier_y - $macro_gap - $tier_height}] $pin_step]
set x $tracker_x
foreach {west east} [lrange $tracker 0 3] {
  set x [place_pair $west $east $x $top_tier_y]
  set x [snap_up [expr {$x + $macro_gap}] $site_width]
}
set x $tracker_x
foreach {west east} [lrange $tracker 4 7] {
  set x [place_pair $west $east $x $lower_tier_y]
  set x [snap_up [expr {$x + $macro_gap}] $site_width]
}
set order_y [snap_down [expr {$lower_tier_y - $macro_gap - [macro_height [lindex $order_links 0]]}] $pin_step]
place_pair {*}$order_links $tracker_x $order_y
set tracker_east [expr {$x - $macro_gap}]

# South row
# The read data pairs are flipped, so that their read data pins face the
# middle band rather than the south edge. Their channels are wider than the
# others, since each pair brings 1,042 signal pins into it, and stay centred
# where a standard pair under the port strip's inner edge has its channel.
# The register, scan, clock and reset pins use the gap between the pairs.
set read_pair_width [pair_width [lindex $read_data 0] $read_pair_channel]
set widening [expr {($read_pair_channel - $pair_channel) / 2.0}]
set read_y [pin_aligned_y [lindex $read_data 0] 0.0 R180]
set west_pair_x [snap_down [expr {$strip - $widening}] $site_width]
set west_pair_end [place_pair {*}[lrange $read_data 0 1] $west_pair_x $read_y $read_pair_channel 1]
set east_pair_x [snap_down [expr {$width - $strip - $read_pair_width + $widening}] $site_width]
place_pair {*}[lrange $read_data 2 3] $east_pair_x $read_y $read_pair_channel 1
set south_gap [expr {$east_pair_x - $west_pair_end}]
if {$south_gap < $south_pin_gap_min} {
  error "south pin gap of $south_gap um is under $south_pin_gap_min um"
}

# Keep-outs
# Each macro gets a hard placement blockage: a narrow halo on its pin side
# and a wider one elsewhere. Gaps between macros that are no pair channel are
# blocked whole, since snapping to the pin grid leaves them a little over 4 um.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr count
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  return [expr {$sum / $count < $middle ? "west" : "east"}]
}

set core [$block getCoreArea]
foreach inst [block_macros] {
  set box [$inst getBBox]
  set west_halo $halo_other_sides
  set east_halo $halo_other_sides
  if {[pin_side $inst] eq "west"} {
    set west_halo $halo_pin_side
  } else {
    set east_halo $halo_pin_side
  }
  set x1 [expr {max([$core xMin], [$box xMin] - [dbu $west_halo])}]
  set y1 [expr {max([$core yMin], [$box yMin] - [dbu $halo_other_sides])}]
  set x2 [expr {min([$core xMax], [$box xMax] + [dbu $east_halo])}]
  set y2 [expr {min([$core yMax], [$box yMax] + [dbu $halo_other_sides])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2 $inst
}

set channel_limit [dbu [expr {$pair_channel - 1.0}]]
set macros [block_macros]
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set across [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set along [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set shared_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    set shared_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    if {$across > 0 && $across < $channel_limit && $shared_y > 0} {
      odb::dbBlockage_create $block [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
        [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]
    } elseif {$along > 0 && $along < $channel_limit && $shared_x > 0} {
      odb::dbBlockage_create $block [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
        [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]
    }
  }
}

# Rows stop at the keep-outs, and pieces too short for two end caps and a
# cell are dropped.
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend blocked [list [$box xMin] [$box xMax]]
    }
  }
  if {[llength $blocked] == 0} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set origin_y [$row_box yMin]
  set step [$site_master getWidth]
  set start [$row_box xMin]
  set row_end [$row_box xMax]
  set pieces {}
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span from to
    if {$from > $start} {
      lappend pieces [list $start [expr {min($from, $row_end)}]]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $row_end} {
    lappend pieces [list $start $row_end]
  }
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece from to
    set from [expr {int(ceil(double($from) / $step)) * $step}]
    set sites [expr {($to - $from) / $step}]
    if {$sites * $step < [dbu $row_piece_min]} {
      continue
    }
    odb::dbRow_create $block ${name}_$index $site_master $from $origin_y $orient HORIZONTAL $sites $step
    incr index
  }
}

# Pins
# Each interface takes the half edge beside the memory that it feeds.
set west_pair_box [[lindex $read_data 1] getBBox]
set east_pair_box [[lindex $read_data 2] getBBox]
set gap_from [expr {[microns [$west_pair_box xMax]] + $pin_corner_keepout}]
set gap_to [expr {[microns [$east_pair_box xMin]] - $pin_corner_keepout}]
set middle_y [expr {$height / 2.0}]
set placed_ports {}
foreach {pattern edge part} $pin_regions {
  switch $part {
    upper {set interval "$middle_y-[expr {$height - $pin_corner_keepout}]"}
    lower {set interval "$pin_corner_keepout-$middle_y"}
    between_read_pairs {set interval "$gap_from-$gap_to"}
    default {error "unknown pin region $part"}
  }
  set ports [get_ports $pattern]
  if {[llength $ports] == 0} {
    error "pin region $pattern matches no port"
  }
  set_io_pin_constraint -pin_names $ports -region $edge:$interval
  foreach port $ports {
    lappend placed_ports [get_full_name $port]
  }
}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed_ports} {
    error "port [get_full_name $port] has no pin region"
  }
}
# The supply grid comes after the pins, and its M5 straps cross the south
# edge. The span of each strap pair, with a track either side, is closed to
# pins there, since a pin under a strap cannot be reached.
set strap_span [expr {2 * $m5_width + $m5_spacing}]
set track [expr {$m5_width / 2.0 + $m5_spacing}]
set excluded {}
for {set x [expr {$m5_offset - $m5_width / 2.0}]} {$x < $width} {set x [expr {$x + $m5_pitch}]} {
  if {$x + $strap_span + $track > $gap_from && $x - $track < $gap_to} {
    lappend excluded -exclude "bottom:[format %.3f [expr {$x - $track}]]-[format %.3f [expr {$x + $strap_span + $track}]]"
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_keepout {*}$excluded

# Summary
set row_pieces [llength [$block getRows]]
set end_cap_area [expr {2 * $row_pieces * $tap_area}]
set report [open [file join $pnr_dir reports floorplan.rpt] w]
puts $report [format "registers counted as scan flops  %d" $register_count]
puts $report [format "standard cell area               %.1f um2" $cell_area]
puts $report [format "macro area                       %.1f um2" $macro_area]
puts $report [format "tap estimate                     %.1f um2" $tap_total]
puts $report [format "core                             %.3f x %.3f um, %.1f um2" $width $height [expr {$width * $height}]]
puts $report [format "aspect                           %.4f" [expr {$width / $height}]]
puts $report [format "utilization at this outline      %.2f %%" [expr {100.0 * ($cell_area + $macro_area + $tap_total) / ($width * $height)}]]
puts $report [format "end caps of %4d row pieces      %.1f um2" $row_pieces $end_cap_area]
puts $report [format "port strips                      %.3f um" $strip]
puts $report [format "tracker block                    %.3f to %.3f um" $tracker_x $tracker_east]
puts $report [format "south pin gap                    %.3f um" $south_gap]
puts $report [format "read pair channels               %.3f um" $read_pair_channel]
puts $report [format "band under write data            %.3f um" [expr {[microns [[[lindex $write_data 0] getBBox] yMin]] - [macro_height [lindex $read_data 0]]}]]
puts $report [format "band under order links           %.3f um" [expr {$order_y - [macro_height [lindex $read_data 0]]}]]
close $report

save_stage floorplan
