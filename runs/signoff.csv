name,figure,value
mha,bench_cycles,12188
mha,bench_link_rx_bytes_per_cycle,32
mha,bench_link_tx_bytes_per_cycle,32
mha,bench_request_rate,1
mha,cell_area_um2,15190.6
mha,core_area_um2,50104.6
mha,die_area_um2,50104.6
mha,excepted_endpoints,336
mha,exceptions,17
mha,hold_slack_ns,0.014021
mha,max_delays_ns,1.176
mha,period_ns,1.176
mha,power_mw,96.3901
mha,setup_slack_ns,0.036977
mha,synth_cells,72668
mha,timed_endpoints,55523
mha,wire_length_um,893752
