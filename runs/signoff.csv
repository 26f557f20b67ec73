name,figure,value
mha,bench_cycles,20351
mha,bench_eack_latency_max,4
mha,bench_link_rx_bytes_per_cycle,32
mha,bench_link_tx_bytes_per_cycle,32
mha,bench_request_rate,1
mha,cell_area_um2,13636.7
mha,core_area_um2,50104.6
mha,die_area_um2,50104.6
mha,excepted_endpoints,336
mha,exceptions,17
mha,hold_slack_ns,0.010976
mha,max_delays_ns,1.176
mha,period_ns,1.176
mha,power_mw,61.6107
mha,setup_slack_ns,0.033217
mha,synth_cells,68455
mha,timed_endpoints,53282
mha,wire_length_um,932171
