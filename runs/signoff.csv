name,figure,value
adcbe,bench_input_samples_per_cycle,16
adcbe,bench_latency_cycles,28
adcbe,bench_output_samples_per_cycle,8
adcbe,bench_stream_end_ns,2594
adcbe,bench_stream_start_ns,1278.2
adcbe,cell_area_um2,8012.28
adcbe,core_area_um2,72502
adcbe,die_area_um2,73876.7
adcbe,excepted_endpoints,272
adcbe,exceptions,13
adcbe,hold_slack_ns,0.016991
adcbe,latency_spread_cycles,0
adcbe,max_delays_ns,1.882
adcbe,period_ns,0.94118
adcbe,power_mw,190.434
adcbe,setup_slack_ns,0.0414
adcbe,synth_cells,30442
adcbe,timed_endpoints,38723
adcbe,wire_length_um,829856
adcbe_lane,bench_input_samples_per_cycle,16
adcbe_lane,bench_latency_cycles,28
adcbe_lane,bench_output_samples_per_cycle,8
adcbe_lane,bench_stream_end_ns,2594
adcbe_lane,bench_stream_start_ns,1278.2
adcbe_lane,cell_area_um2,3156.58
adcbe_lane,core_area_um2,5496.56
adcbe_lane,die_area_um2,5845.69
adcbe_lane,excepted_endpoints,248
adcbe_lane,exceptions,14
adcbe_lane,hold_slack_ns,0.013229
adcbe_lane,max_delays_ns,1.882
adcbe_lane,period_ns,0.94118
adcbe_lane,power_mw,14.377
adcbe_lane,setup_slack_ns,0.018467
adcbe_lane,synth_cells,17954
adcbe_lane,timed_endpoints,14144
adcbe_lane,wire_length_um,110474
