# Well taps and end caps
source [file join [file dirname [info script]] load.tcl]
open_stage scan_swap

# Rows were already cut at the keep-outs, so no halo is added here.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y 0 -row_min_width $row_piece_min

save_stage taps
