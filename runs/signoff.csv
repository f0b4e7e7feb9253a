name,figure,value
agung_tcr,bench_samples_per_cycle,10
agung_tcr,bench_symbols_per_kcycle,4501
agung_tcr,cell_area_um2,6013.05
agung_tcr,core_area_um2,39008.2
agung_tcr,die_area_um2,39462.2
agung_tcr,excepted_endpoints,82
agung_tcr,exceptions,10
agung_tcr,hold_slack_ns,0.008788
agung_tcr,max_delays_ns,1
agung_tcr,period_ns,1
agung_tcr,power_mw,117.389
agung_tcr,setup_slack_ns,0.045869
agung_tcr,symbol_rate_margin,1
agung_tcr,synth_cells,32473
agung_tcr,timed_endpoints,21664
agung_tcr,wire_length_um,293710
agung_tcr_1100,bench_samples_per_cycle,10
agung_tcr_1100,bench_symbols_per_kcycle,4501
agung_tcr_1100,cell_area_um2,6109.63
agung_tcr_1100,core_area_um2,39008.2
agung_tcr_1100,die_area_um2,39462.2
agung_tcr_1100,excepted_endpoints,82
agung_tcr_1100,exceptions,10
agung_tcr_1100,hold_slack_ns,0.009842
agung_tcr_1100,max_delays_ns,0.909
agung_tcr_1100,period_ns,0.909
agung_tcr_1100,power_mw,128.033
agung_tcr_1100,setup_slack_ns,0.034679
agung_tcr_1100,symbol_rate_margin,1
agung_tcr_1100,synth_cells,32736
agung_tcr_1100,timed_endpoints,21664
agung_tcr_1100,wire_length_um,298365
agung_tcr_eco,bench_samples_per_cycle,10
agung_tcr_eco,bench_symbols_per_kcycle,4501
agung_tcr_eco,cell_area_um2,6013.05
agung_tcr_eco,core_area_um2,39008.2
agung_tcr_eco,die_area_um2,39462.2
agung_tcr_eco,excepted_endpoints,82
agung_tcr_eco,exceptions,10
agung_tcr_eco,hold_slack_ns,0.008788
agung_tcr_eco,max_delays_ns,1
agung_tcr_eco,period_ns,1
agung_tcr_eco,power_mw,117.408
agung_tcr_eco,setup_slack_ns,0.045869
agung_tcr_eco,symbol_rate_margin,1
agung_tcr_eco,synth_cells,32473
agung_tcr_eco,timed_endpoints,21664
agung_tcr_eco,wire_length_um,293710
agung_tcr_low_power,bench_samples_per_cycle,10
agung_tcr_low_power,bench_symbols_per_kcycle,4501
agung_tcr_low_power,cell_area_um2,5693.15
agung_tcr_low_power,core_area_um2,39008.2
agung_tcr_low_power,die_area_um2,39462.2
agung_tcr_low_power,excepted_endpoints,82
agung_tcr_low_power,exceptions,10
agung_tcr_low_power,hold_slack_ns,0.009348
agung_tcr_low_power,max_delays_ns,1
agung_tcr_low_power,own_cell_power_mw,21.3045
agung_tcr_low_power,period_ns,1
agung_tcr_low_power,power_mw,106.13
agung_tcr_low_power,setup_slack_ns,0.017059
agung_tcr_low_power,symbol_rate_margin,1
agung_tcr_low_power,synth_cells,30337
agung_tcr_low_power,timed_endpoints,21314
agung_tcr_low_power,wire_length_um,257907
tcr_lane,bench_samples_per_cycle,10
tcr_lane,bench_symbols_per_kcycle,4501
tcr_lane,cell_area_um2,3138.49
tcr_lane,core_area_um2,5235.68
tcr_lane,die_area_um2,5397.81
tcr_lane,excepted_endpoints,196
tcr_lane,exceptions,10
tcr_lane,hold_slack_ns,0.007031
tcr_lane,max_delays_ns,1
tcr_lane,period_ns,1
tcr_lane,power_mw,12.6645
tcr_lane,setup_slack_ns,0.028956
tcr_lane,synth_cells,17648
tcr_lane,timed_endpoints,13236
tcr_lane,wire_length_um,104009
tcr_lane_1100,bench_samples_per_cycle,10
tcr_lane_1100,bench_symbols_per_kcycle,4501
tcr_lane_1100,cell_area_um2,3196.45
tcr_lane_1100,core_area_um2,5235.68
tcr_lane_1100,die_area_um2,5397.81
tcr_lane_1100,excepted_endpoints,198
tcr_lane_1100,exceptions,10
tcr_lane_1100,hold_slack_ns,0.00656
tcr_lane_1100,max_delays_ns,0.909
tcr_lane_1100,period_ns,0.909
tcr_lane_1100,power_mw,14.0793
tcr_lane_1100,setup_slack_ns,0.027376
tcr_lane_1100,synth_cells,18036
tcr_lane_1100,timed_endpoints,13248
tcr_lane_1100,wire_length_um,104895
tcr_lane_eco,bench_samples_per_cycle,10
tcr_lane_eco,bench_symbols_per_kcycle,4501
tcr_lane_eco,cell_area_um2,3141.57
tcr_lane_eco,core_area_um2,5235.68
tcr_lane_eco,die_area_um2,5397.81
tcr_lane_eco,excepted_endpoints,198
tcr_lane_eco,exceptions,10
tcr_lane_eco,hold_slack_ns,0.007033
tcr_lane_eco,max_delays_ns,1
tcr_lane_eco,period_ns,1
tcr_lane_eco,power_mw,12.6692
tcr_lane_eco,setup_slack_ns,0.028956
tcr_lane_eco,synth_cells,17746
tcr_lane_eco,timed_endpoints,13248
tcr_lane_eco,wire_length_um,104397
tcr_lane_low_power,bench_samples_per_cycle,10
tcr_lane_low_power,bench_symbols_per_kcycle,4501
tcr_lane_low_power,cell_area_um2,2886.97
tcr_lane_low_power,core_area_um2,5235.68
tcr_lane_low_power,die_area_um2,5397.81
tcr_lane_low_power,excepted_endpoints,198
tcr_lane_low_power,exceptions,10
tcr_lane_low_power,hold_slack_ns,0.004941
tcr_lane_low_power,max_delays_ns,1
tcr_lane_low_power,period_ns,1
tcr_lane_low_power,power_mw,10.6439
tcr_lane_low_power,setup_slack_ns,0.016494
tcr_lane_low_power,synth_cells,16363
tcr_lane_low_power,timed_endpoints,13288
tcr_lane_low_power,wire_length_um,82497
