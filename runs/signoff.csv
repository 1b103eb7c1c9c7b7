name,figure,value
wimble_chest,bench_latency_cycles,9
wimble_chest,bench_symbol_cycles,364
wimble_chest,cell_area_um2,1.18768e+06
wimble_chest,core_area_um2,5.7047e+06
wimble_chest,die_area_um2,5.75865e+06
wimble_chest,excepted_endpoints,1152
wimble_chest,exceptions,6
wimble_chest,hold_slack_ns,0.06419
wimble_chest,max_delays_ns,49.259
wimble_chest,period_ns,9.259
wimble_chest,power_mw,194.787
wimble_chest,setup_slack_ns,0.954739
wimble_chest,synth_cells,91667
wimble_chest,timed_endpoints,93361
wimble_chest,wire_length_um,5.03381e+06
wimble_chest-a1,bench_latency_cycles,9
wimble_chest-a1,bench_symbol_cycles,364
wimble_chest-a1,cell_area_um2,1.18768e+06
wimble_chest-a1,core_area_um2,5.7047e+06
wimble_chest-a1,die_area_um2,5.75865e+06
wimble_chest-a1,excepted_endpoints,1154
wimble_chest-a1,exceptions,6
wimble_chest-a1,hold_slack_ns,0.06419
wimble_chest-a1,max_delays_ns,49.259
wimble_chest-a1,period_ns,9.259
wimble_chest-a1,power_mw,194.889
wimble_chest-a1,setup_slack_ns,0.954739
wimble_chest-a1,synth_cells,91760
wimble_chest-a1,timed_endpoints,93419
wimble_chest-a1,wire_length_um,5.04755e+06
wimble_chest-a1-release-1.0,bench_latency_cycles,9
wimble_chest-a1-release-1.0,bench_symbol_cycles,364
wimble_chest-a1-release-1.0,cell_area_um2,1.11801e+06
wimble_chest-a1-release-1.0,core_area_um2,5.7047e+06
wimble_chest-a1-release-1.0,die_area_um2,5.75865e+06
wimble_chest-a1-release-1.0,excepted_endpoints,1110
wimble_chest-a1-release-1.0,exceptions,8
wimble_chest-a1-release-1.0,hold_slack_ns,0.078389
wimble_chest-a1-release-1.0,max_delays_ns,49.259
wimble_chest-a1-release-1.0,period_ns,9.259
wimble_chest-a1-release-1.0,power_mw,233.847
wimble_chest-a1-release-1.0,setup_slack_ns,0.016611
wimble_chest-a1-release-1.0,synth_cells,82335
wimble_chest-a1-release-1.0,timed_endpoints,74995
wimble_chest-a1-release-1.0,wire_length_um,4.90887e+06
wimble_chest-a1-release-1.1,bench_latency_cycles,9
wimble_chest-a1-release-1.1,bench_symbol_cycles,364
wimble_chest-a1-release-1.1,cell_area_um2,1.12654e+06
wimble_chest-a1-release-1.1,core_area_um2,5.7047e+06
wimble_chest-a1-release-1.1,die_area_um2,5.75865e+06
wimble_chest-a1-release-1.1,excepted_endpoints,1146
wimble_chest-a1-release-1.1,exceptions,8
wimble_chest-a1-release-1.1,hold_slack_ns,0.091394
wimble_chest-a1-release-1.1,max_delays_ns,49.259
wimble_chest-a1-release-1.1,period_ns,9.259
wimble_chest-a1-release-1.1,power_mw,190.598
wimble_chest-a1-release-1.1,setup_slack_ns,0.048389
wimble_chest-a1-release-1.1,synth_cells,83263
wimble_chest-a1-release-1.1,timed_endpoints,75147
wimble_chest-a1-release-1.1,wire_length_um,5.04044e+06
wimble_chest-a1-release-1.2,bench_latency_cycles,9
wimble_chest-a1-release-1.2,bench_symbol_cycles,364
wimble_chest-a1-release-1.2,cell_area_um2,1.18768e+06
wimble_chest-a1-release-1.2,core_area_um2,5.7047e+06
wimble_chest-a1-release-1.2,die_area_um2,5.75865e+06
wimble_chest-a1-release-1.2,excepted_endpoints,1154
wimble_chest-a1-release-1.2,exceptions,8
wimble_chest-a1-release-1.2,hold_slack_ns,0.064189
wimble_chest-a1-release-1.2,max_delays_ns,49.259
wimble_chest-a1-release-1.2,period_ns,9.259
wimble_chest-a1-release-1.2,power_mw,194.833
wimble_chest-a1-release-1.2,setup_slack_ns,0.954739
wimble_chest-a1-release-1.2,synth_cells,91701
wimble_chest-a1-release-1.2,timed_endpoints,75173
wimble_chest-a1-release-1.2,wire_length_um,5.03837e+06
wimble_chest-release-1.0,bench_latency_cycles,9
wimble_chest-release-1.0,bench_symbol_cycles,364
wimble_chest-release-1.0,cell_area_um2,1.11801e+06
wimble_chest-release-1.0,core_area_um2,5.7047e+06
wimble_chest-release-1.0,die_area_um2,5.75865e+06
wimble_chest-release-1.0,excepted_endpoints,1108
wimble_chest-release-1.0,exceptions,8
wimble_chest-release-1.0,hold_slack_ns,0.078392
wimble_chest-release-1.0,max_delays_ns,49.259
wimble_chest-release-1.0,period_ns,9.259
wimble_chest-release-1.0,power_mw,233.808
wimble_chest-release-1.0,setup_slack_ns,0.016922
wimble_chest-release-1.0,synth_cells,82275
wimble_chest-release-1.0,timed_endpoints,74969
wimble_chest-release-1.0,wire_length_um,4.90402e+06
wimble_chest-release-1.1,bench_latency_cycles,9
wimble_chest-release-1.1,bench_symbol_cycles,364
wimble_chest-release-1.1,cell_area_um2,1.12654e+06
wimble_chest-release-1.1,core_area_um2,5.7047e+06
wimble_chest-release-1.1,die_area_um2,5.75865e+06
wimble_chest-release-1.1,excepted_endpoints,1144
wimble_chest-release-1.1,exceptions,8
wimble_chest-release-1.1,hold_slack_ns,0.091394
wimble_chest-release-1.1,max_delays_ns,49.259
wimble_chest-release-1.1,period_ns,9.259
wimble_chest-release-1.1,power_mw,190.558
wimble_chest-release-1.1,setup_slack_ns,0.050013
wimble_chest-release-1.1,synth_cells,83201
wimble_chest-release-1.1,timed_endpoints,75121
wimble_chest-release-1.1,wire_length_um,5.03542e+06
wimble_chest-release-1.2,bench_latency_cycles,9
wimble_chest-release-1.2,bench_symbol_cycles,364
wimble_chest-release-1.2,cell_area_um2,1.18768e+06
wimble_chest-release-1.2,core_area_um2,5.7047e+06
wimble_chest-release-1.2,die_area_um2,5.75865e+06
wimble_chest-release-1.2,excepted_endpoints,1152
wimble_chest-release-1.2,exceptions,8
wimble_chest-release-1.2,hold_slack_ns,0.06419
wimble_chest-release-1.2,max_delays_ns,49.259
wimble_chest-release-1.2,period_ns,9.259
wimble_chest-release-1.2,power_mw,194.787
wimble_chest-release-1.2,setup_slack_ns,0.954739
wimble_chest-release-1.2,synth_cells,91667
wimble_chest-release-1.2,timed_endpoints,75147
wimble_chest-release-1.2,wire_length_um,5.03381e+06
wimble_chest_120,bench_latency_cycles,9
wimble_chest_120,bench_symbol_cycles,364
wimble_chest_120,cell_area_um2,1.18768e+06
wimble_chest_120,core_area_um2,5.7047e+06
wimble_chest_120,die_area_um2,5.75865e+06
wimble_chest_120,excepted_endpoints,1152
wimble_chest_120,exceptions,6
wimble_chest_120,hold_slack_ns,0.06419
wimble_chest_120,max_delays_ns,48.333
wimble_chest_120,period_ns,8.333
wimble_chest_120,power_mw,212.239
wimble_chest_120,setup_slack_ns,0.028739
wimble_chest_120,synth_cells,91667
wimble_chest_120,timed_endpoints,93361
wimble_chest_120,wire_length_um,5.03381e+06
wimble_chest_120-a1,bench_latency_cycles,9
wimble_chest_120-a1,bench_symbol_cycles,364
wimble_chest_120-a1,cell_area_um2,1.18768e+06
wimble_chest_120-a1,core_area_um2,5.7047e+06
wimble_chest_120-a1,die_area_um2,5.75865e+06
wimble_chest_120-a1,excepted_endpoints,1154
wimble_chest_120-a1,exceptions,6
wimble_chest_120-a1,hold_slack_ns,0.06419
wimble_chest_120-a1,max_delays_ns,48.333
wimble_chest_120-a1,period_ns,8.333
wimble_chest_120-a1,power_mw,212.352
wimble_chest_120-a1,setup_slack_ns,0.028739
wimble_chest_120-a1,synth_cells,91760
wimble_chest_120-a1,timed_endpoints,93419
wimble_chest_120-a1,wire_length_um,5.04755e+06
wimble_chest_120-a1-release-1.2,bench_latency_cycles,9
wimble_chest_120-a1-release-1.2,bench_symbol_cycles,364
wimble_chest_120-a1-release-1.2,cell_area_um2,1.18768e+06
wimble_chest_120-a1-release-1.2,core_area_um2,5.7047e+06
wimble_chest_120-a1-release-1.2,die_area_um2,5.75865e+06
wimble_chest_120-a1-release-1.2,excepted_endpoints,1154
wimble_chest_120-a1-release-1.2,exceptions,8
wimble_chest_120-a1-release-1.2,hold_slack_ns,0.064189
wimble_chest_120-a1-release-1.2,max_delays_ns,48.333
wimble_chest_120-a1-release-1.2,period_ns,8.333
wimble_chest_120-a1-release-1.2,power_mw,212.29
wimble_chest_120-a1-release-1.2,setup_slack_ns,0.028741
wimble_chest_120-a1-release-1.2,synth_cells,91701
wimble_chest_120-a1-release-1.2,timed_endpoints,75173
wimble_chest_120-a1-release-1.2,wire_length_um,5.03837e+06
wimble_chest_120-release-1.2,bench_latency_cycles,9
wimble_chest_120-release-1.2,bench_symbol_cycles,364
wimble_chest_120-release-1.2,cell_area_um2,1.18768e+06
wimble_chest_120-release-1.2,core_area_um2,5.7047e+06
wimble_chest_120-release-1.2,die_area_um2,5.75865e+06
wimble_chest_120-release-1.2,excepted_endpoints,1152
wimble_chest_120-release-1.2,exceptions,8
wimble_chest_120-release-1.2,hold_slack_ns,0.06419
wimble_chest_120-release-1.2,max_delays_ns,48.333
wimble_chest_120-release-1.2,period_ns,8.333
wimble_chest_120-release-1.2,power_mw,212.239
wimble_chest_120-release-1.2,setup_slack_ns,0.028739
wimble_chest_120-release-1.2,synth_cells,91667
wimble_chest_120-release-1.2,timed_endpoints,75147
wimble_chest_120-release-1.2,wire_length_um,5.03381e+06
