# Filler cells in every row, then the final views
source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage route_eco both

# Plain fillers only: the decap cells carry M1 shapes of their own, which
# could break spacing to the wires that are already routed.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Rows must be full: the cells, taps and fillers cover every site. The
# placement check above has ruled out overlaps, so the areas tell.
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set site [[lindex [$block getRows] 0] getSite]
set empty_sites [expr {round(($row_area - $cell_area) / ([$site getWidth] * [$site getHeight]))}]
puts "empty sites after fill: $empty_sites"
if {$empty_sites != 0} {
  error "$empty_sites sites are left empty"
}

save_stage fill
write_verilog [file join $pnr_dir fill.v]
