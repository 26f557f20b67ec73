# Netlist, views and constraints into the first database
source [file join [file dirname [info script]] load.tcl]

read_kit_views
read_slow_views
read_verilog $::env(SYNTH_NETLIST)
link_design mha
apply_timing

report_design_area
save_stage setup
