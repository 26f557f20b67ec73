# Lines added to the constraints: an input delay on a port that the block does not have
set_input_delay 100.0000 -clock [get_clocks {clk}] -max [get_ports {mesh_req_spare}]
