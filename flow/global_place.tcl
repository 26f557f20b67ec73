# First global placement, which the scan stitch follows
source [file join [file dirname [info script]] load.tcl]
open_stage power_grid

# Not timing-driven: the placer's own buffering added far more cells than the
# repair after placement does, for no better slack.
global_placement -routability_driven -density $place_density

save_stage global_place
