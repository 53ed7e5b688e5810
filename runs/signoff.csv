name,figure,value
adcbe_lane,bench_input_samples_per_cycle,16
adcbe_lane,bench_latency_cycles,28
adcbe_lane,bench_output_samples_per_cycle,8
adcbe_lane,bench_stream_end_ns,2594
adcbe_lane,bench_stream_start_ns,1278.2
adcbe_lane,cell_area_um2,3154.62
adcbe_lane,core_area_um2,5508.97
adcbe_lane,die_area_um2,5858.65
adcbe_lane,excepted_endpoints,248
adcbe_lane,exceptions,14
adcbe_lane,hold_slack_ns,0.012712
adcbe_lane,max_delays_ns,1.882
adcbe_lane,period_ns,0.94118
adcbe_lane,power_mw,14.4557
adcbe_lane,setup_slack_ns,0.020748
adcbe_lane,synth_cells,17983
adcbe_lane,timed_endpoints,14144
adcbe_lane,wire_length_um,116997
