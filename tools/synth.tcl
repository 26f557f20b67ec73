# gatesyn script: synthesis of mha at SS_aged, run by the synthesis rule of tools/tools.mk

set out_dir $env(SYNTH_DIR)
set grade_dir $env(GRADE_DIR)
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
set macros {fakeram7_128x64 fakeram_256x128 fakeram7_64x256 fakeram_256x64}
set_thread_count $env(SYNTH_THREADS)

# Libraries
# The standard cells come first, since the first library sets the units (ps, fF).
foreach flavour {RVT LVT SLVT} {
  read_liberty [lsort [glob $grade_dir/asap7sc7p5t_*_${flavour}_SS_aged_nldm_*.lib]]
}
foreach macro $macros {
  read_liberty $grade_dir/${macro}_SS_aged.lib
}

# Wires
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef [lmap flavour {R L SL} {string cat $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef}]
read_lef [lmap macro $macros {string cat $lef_dir/$macro.lef}]
flow_source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Cells left out
# SLVT is kept for timing repair in layout, which holds the share to the limit.
# Flip-flops without a scan twin (x4 with Q, set and reset, falling edge), latches
# and scan flops are left out, because layout swaps DFFHQN for SDFH and adds its
# own lockup latches.
# Clock gates come only from the RTL's wrapper, which places ICGx1. The xp and
# x1p sizes are barred by the platform.
set_dont_use {
  *_ASAP7_75t_SL
  DFFHQx4_* DFFLQx4_* DFFASRHQN* DFFLQN*
  DHL* DLL* SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# Registers
# Every register of the RTL keeps its name and stores its own value, so that
# the equivalence and RTL checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top mha -parameter DOMAINS=$env(DOMAINS) {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# The clock gates of the RTL stay, also those whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

synthesize -stages $out_dir/stages

write_netlist $out_dir/mha.v
report_results > $out_dir/mha.results.txt
report_estimate > $out_dir/mha.estimate.txt
report_cell_usage > $out_dir/mha.cells.txt

# Cell count by kind and threshold flavour, for the size and SLVT checks
set counts [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr counts macro
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set total 0
dict for {key count} $counts {
  incr total $count
}
set report [open $out_dir/mha.cells.txt a]
puts $report "\ncells by flavour"
foreach key {R L SL macro other} {
  set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
  puts $report [format "%-6s %8d %6.1f%%" $key $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-6s %8d" total $total]
close $report
