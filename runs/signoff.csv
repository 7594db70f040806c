name,figure,value
src_top,bench_coefficients_per_cycle,3.765
src_top,bench_cycles,26525
src_top,cell_area_um2,10998.6
src_top,core_area_um2,32300.9
src_top,die_area_um2,33886.4
src_top,die_aspect_ratio,1.6
src_top,excepted_endpoints,5360
src_top,exceptions,15
src_top,hold_slack_ns,0.005793
src_top,max_delays_ns,1
src_top,period_ns,1
src_top,power_mw,47.1106
src_top,setup_slack_ns,0.04167
src_top,synth_cells,80204
src_top,timed_endpoints,38683
src_top,wire_length_um,461713
src_top_eco,bench_coefficients_per_cycle,3.765
src_top_eco,bench_cycles,26525
src_top_eco,cell_area_um2,11082.6
src_top_eco,core_area_um2,32300.9
src_top_eco,die_area_um2,33886.4
src_top_eco,die_aspect_ratio,1.6
src_top_eco,excepted_endpoints,9276
src_top_eco,exceptions,16
src_top_eco,hold_slack_ns,0.005765
src_top_eco,max_delays_ns,1
src_top_eco,period_ns,1
src_top_eco,power_mw,47.241
src_top_eco,setup_slack_ns,0.018336
src_top_eco,synth_cells,80465
src_top_eco,timed_endpoints,38683
src_top_eco,wire_length_um,472966
