# Scan shift mode of mha. Times in ps, capacitance in fF.

# clk: the core clock, shifting at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]

# reg_clk: the register-port clock, 100 MHz, asynchronous to clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
# Scan enable is high while shifting, so every scan flop takes SI and the SRAM inputs are held off.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high while shifting, so clock gates stay open and synchronized resets stay inactive.
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have one typical view, so their arcs take 10% each way at every corner, in place of the 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Transition limits
set_max_transition 90 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

# Mesh and link ports
set core_inputs [get_ports -filter "direction == input" {mesh_* link_*}]
set core_outputs [get_ports -filter "direction == output" {mesh_* link_*}]
set_input_delay {*}$core_clock -max 3500 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3500 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Register port
set port_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set port_outputs [get_ports {reg_ack reg_rdata* reg_error}]
set_input_delay {*}$port_clock -max 3500 $port_inputs
set_input_delay {*}$port_clock -min 0 $port_inputs
set_output_delay {*}$port_clock -max 3500 $port_outputs
set_output_delay {*}$port_clock -min 0 $port_outputs

# The crossing keeps its functional bound while shifting: its data pins are still timed, and the two clocks
# stay unrelated. Hold is not checked between them.
set_max_delay 1176 -ignore_clock_latency -from [all_registers -clock reg_clk] -to [all_registers -clock clk]
set_false_path -hold -from [all_registers -clock reg_clk] -to [all_registers -clock clk]
# The return half of the same crossing, bounded alike.
set_max_delay 1176 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock reg_clk]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock reg_clk]

# Test ports
# Each chain holds flops of one clock, so each scan port is timed against the clock of its own chain. A port that
# reaches no reg_clk flop, as before the chains are stitched, stays on clk.
set port_flops [lmap cell [all_registers -clock reg_clk -cells] {get_full_name $cell}]
proc chain_clock {port flops} {
  if {[get_property $port direction] eq "input"} {
    set cells [get_fanout -from $port -endpoints_only -only_cells -flat]
  } else {
    set cells [get_fanin -to $port -startpoints_only -only_cells -flat]
  }
  foreach cell $cells {
    if {[get_full_name $cell] in $flops} {
      return reg_clk
    }
  }
  return clk
}
foreach port [get_ports {scan_in* scan_out*}] {
  set clock [expr {[chain_clock $port $port_flops] eq "clk" ? $core_clock : $port_clock}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$clock -max 3500 $port
    set_input_delay {*}$clock -min 0 $port
  } else {
    set_output_delay {*}$clock -max 3500 $port
    set_output_delay {*}$clock -min 0 $port
  }
}
set_input_delay {*}$core_clock -max 3500 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_clock -min 0 [get_ports {test_mode scan_en}]

# Resets
# rst_n and reg_rst_n are asynchronous at the pin and enter both domains through two-flop reset synchronizers.
# The zero input delays only start their paths for the timer. The functional bound of one clk period holds on
# the wire from the pin to the first stages, and hold is not checked against a pin that has no clock of its own.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
