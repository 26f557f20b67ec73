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
mha-eco,bench_cycles,20351
mha-eco,bench_eack_latency_max,4
mha-eco,bench_link_rx_bytes_per_cycle,32
mha-eco,bench_link_tx_bytes_per_cycle,32
mha-eco,bench_request_rate,1
mha-eco,cell_area_um2,15241.9
mha-eco,core_area_um2,50104.6
mha-eco,die_area_um2,50104.6
mha-eco,excepted_endpoints,336
mha-eco,exceptions,17
mha-eco,hold_slack_ns,0.012941
mha-eco,max_delays_ns,1.176
mha-eco,period_ns,1.176
mha-eco,power_mw,96.6
mha-eco,setup_slack_ns,0.03688
mha-eco,synth_cells,73112
mha-eco,timed_endpoints,55526
mha-eco,wire_length_um,901774
