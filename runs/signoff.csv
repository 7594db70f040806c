name,figure,value
src_top,bench_coefficients_per_cycle,3.765
src_top,bench_cycles,26525
src_top,cell_area_um2,11164.6
src_top,core_area_um2,32300.9
src_top,die_area_um2,33886.4
src_top,die_aspect_ratio,1.6
src_top,excepted_endpoints,9222
src_top,exceptions,16
src_top,hold_slack_ns,0.005047
src_top,max_delays_ns,1
src_top,period_ns,1
src_top,power_mw,54.2892
src_top,setup_slack_ns,0.037003
src_top,synth_cells,85639
src_top,timed_endpoints,38389
src_top,wire_length_um,481798
