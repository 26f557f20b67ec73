# Small picture of a placed or routed DEF: openroad -exit scripts/layout_picture.tcl
# with PICTURE_DEF, PICTURE_PNG and PLATFORM_DIR set, and QT_QPA_PLATFORM=offscreen.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/$tech_lef
foreach lef $cell_lefs {
  read_lef $platform_dir/lef/$lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def [file normalize $::env(PICTURE_DEF)]

# Cells, macros, keep-outs and pins, without the supply grid or names. The
# viewer leaves out cells under about one pixel a row, hence 0.2 um a pixel.
save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  [file normalize $::env(PICTURE_PNG)]
