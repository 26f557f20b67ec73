# Functional mode of mha. Times in ps, capacitance in fF.

# clk: the core clock, 850 MHz
create_clock -name clk -period 1176 [get_ports clk]

# reg_clk: the register-port clock, 100 MHz, asynchronous to clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
# Scan enable is low in functional mode, so scan muxes and SRAM input gates pass functional data only.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional mode, so clock gates follow their enables and resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]
# The kit's scan flops keep one setup and hold check on SI that has no condition, which the scan enable above
# does not turn off. SI is not selected in this mode, so those checks are disabled here and timed in shift mode.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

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

# Mesh ports, west edge
set mesh_inputs [get_ports -filter "direction == input" mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$core_clock -max 470 $mesh_inputs
set_input_delay {*}$core_clock -min 0 $mesh_inputs
set_output_delay {*}$core_clock -max 470 $mesh_outputs
set_output_delay {*}$core_clock -min 0 $mesh_outputs

# Link ports, east edge
set link_inputs [get_ports -filter "direction == input" link_*]
set link_outputs [get_ports -filter "direction == output" link_*]
set_input_delay {*}$core_clock -max 590 $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set_output_delay {*}$core_clock -max 590 $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# Register port, south edge
set port_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set port_outputs [get_ports {reg_ack reg_rdata* reg_error}]
set_input_delay {*}$port_clock -max 3500 $port_inputs
set_input_delay {*}$port_clock -min 0 $port_inputs
set_output_delay {*}$port_clock -max 3500 $port_outputs
set_output_delay {*}$port_clock -min 0 $port_outputs

# The register port crosses into clk by a request toggle and back by an acknowledge toggle, each through a
# two-flop synchronizer, while the command and the read data stay held. One clk period bounds every path between
# the two domains' registers, toggles and held data alike, so held data settles before its toggle leaves the
# synchronizer. Hold is not checked between the unrelated clocks.
set_max_delay 1176 -ignore_clock_latency -from [all_registers -clock reg_clk] -to [all_registers -clock clk]
set_false_path -hold -from [all_registers -clock reg_clk] -to [all_registers -clock clk]
# The return half of the same crossing, bounded alike.
set_max_delay 1176 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock reg_clk]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock reg_clk]

# Test ports, south edge
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$core_clock -max 3500 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max 3500 $test_outputs
set_output_delay {*}$core_clock -min 0 $test_outputs

# Resets
# rst_n and reg_rst_n are asynchronous at the pin and enter both domains through two-flop reset synchronizers.
# The zero input delays only start their paths for the timer. One clk period bounds the wire from the pin to the
# first stages, and hold is not checked against a pin that has no clock of its own.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
