# Legal placement
source [file join [file dirname [info script]] load.tcl]
open_stage place_repair

detailed_placement
check_placement -verbose

save_stage detail_place
write_verilog [file join $pnr_dir detail_place.v]
