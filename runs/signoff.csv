name,figure,value
bbe,bench_bank_cycles,8
bbe,bench_bars_cycles,8
bbe,bench_deep1_cycles,8
bbe,bench_deep2_cycles,8
bbe,bench_deep3_cycles,8
bbe,bench_deep4_cycles,8
bbe,bench_emptyA_rows,8
bbe,bench_emptyB_rows,8
bbe,bench_group_cycles,8
bbe,bench_mixed_cycles,8
bbe,bench_odd13_cycles,8
bbe,bench_odd15_cycles,8
bbe,bench_odd_cycles,8
bbe,bench_rise_cycles,8
bbe,bench_row_cycles,8
bbe,cell_area_um2,9142.02
bbe,core_area_um2,67321.1
bbe,die_area_um2,68633.6
bbe,excepted_endpoints,488
bbe,exceptions,14
bbe,hold_slack_ns,0.012017
bbe,max_delays_ns,0.941
bbe,period_ns,0.941
bbe,power_mw,99.7463
bbe,setup_slack_ns,0.00099
bbe,synth_cells,56422
bbe,timed_endpoints,50178
bbe,wire_length_um,715800
bbe_slice,bench_bank_cycles,8
bbe_slice,bench_bars_cycles,8
bbe_slice,bench_deep1_cycles,8
bbe_slice,bench_deep2_cycles,8
bbe_slice,bench_deep3_cycles,8
bbe_slice,bench_deep4_cycles,8
bbe_slice,bench_emptyA_rows,8
bbe_slice,bench_emptyB_rows,8
bbe_slice,bench_group_cycles,8
bbe_slice,bench_mixed_cycles,8
bbe_slice,bench_odd13_cycles,8
bbe_slice,bench_odd15_cycles,8
bbe_slice,bench_odd_cycles,8
bbe_slice,bench_rise_cycles,8
bbe_slice,bench_row_cycles,8
bbe_slice,cell_area_um2,1561.33
bbe_slice,core_area_um2,2653.33
bbe_slice,die_area_um2,2886.84
bbe_slice,excepted_endpoints,0
bbe_slice,exceptions,1
bbe_slice,hold_slack_ns,0.013058
bbe_slice,period_ns,0.941
bbe_slice,power_mw,3.64031
bbe_slice,setup_slack_ns,0.020528
bbe_slice,synth_cells,9537
bbe_slice,timed_endpoints,7836
bbe_slice,wire_length_um,50642.8
