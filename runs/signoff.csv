name,figure,value
dcu,bench_latency_cycles,17
dcu,bench_stream_end_ns,7674
dcu,bench_stream_start_ns,4306
dcu,bench_throughput_mpxs,1187
dcu,cell_area_um2,5934.7
dcu,core_area_um2,19819
dcu,die_area_um2,21077.8
dcu,excepted_endpoints,614
dcu,exceptions,7
dcu,hold_slack_ns,0.008481
dcu,max_delays_ns,12.4
dcu,period_ns,0.8
dcu,power_mw,62.0827
dcu,setup_slack_ns,0.022638
dcu,synth_cells,35601
dcu,timed_endpoints,31077
dcu,wire_length_um,242305
dcu_eco,bench_latency_cycles,17
dcu_eco,bench_stream_end_ns,7674
dcu_eco,bench_stream_start_ns,4306
dcu_eco,bench_throughput_mpxs,1187
dcu_eco,cell_area_um2,5934.7
dcu_eco,core_area_um2,19819
dcu_eco,die_area_um2,21077.8
dcu_eco,excepted_endpoints,618
dcu_eco,exceptions,7
dcu_eco,hold_slack_ns,0.008421
dcu_eco,max_delays_ns,12.4
dcu_eco,period_ns,0.8
dcu_eco,power_mw,62.0908
dcu_eco,setup_slack_ns,0.022635
dcu_eco,synth_cells,35705
dcu_eco,timed_endpoints,31083
dcu_eco,wire_length_um,243500
dcu_m128,bench_latency_cycles,17
dcu_m128,bench_stream_end_ns,7674
dcu_m128,bench_stream_start_ns,4306
dcu_m128,bench_throughput_mpxs,1187
dcu_m128,cell_area_um2,6103.01
dcu_m128,core_area_um2,19819
dcu_m128,die_area_um2,21077.8
dcu_m128,excepted_endpoints,614
dcu_m128,exceptions,7
dcu_m128,hold_slack_ns,0.007025
dcu_m128,max_delays_ns,12.4
dcu_m128,period_ns,0.8
dcu_m128,power_mw,65.2916
dcu_m128,setup_slack_ns,0.020489
dcu_m128,synth_cells,36585
dcu_m128,timed_endpoints,32920
dcu_m128,wire_length_um,299269
