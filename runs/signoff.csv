name,figure,value
mha,bench_cycles,12536
mha,bench_eack_latency_max,4
mha,cell_area_um2,15506.2
mha,core_area_um2,50104.6
mha,die_area_um2,50104.6
mha,excepted_endpoints,336
mha,exceptions,17
mha,hold_slack_ns,0.011993
mha,max_delays_ns,1.176
mha,period_ns,1.176
mha,setup_slack_ns,0.036085
mha,synth_cells,76691
mha,timed_endpoints,56706
mha,wire_length_um,1.02165e+06
