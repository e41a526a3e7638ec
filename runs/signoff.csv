name,figure,value
woodchuck,bench_mpixel_per_s,99.9
woodchuck,cell_area_um2,664361
woodchuck,core_area_um2,3.29205e+06
woodchuck,die_area_um2,6.4516e+06
woodchuck,excepted_endpoints,204
woodchuck,exceptions,26
woodchuck,hold_slack_ns,-0.302304
woodchuck,max_delays_ns,8
woodchuck,period_ns,8.695
woodchuck,power_mw,84.303
woodchuck,setup_slack_ns,0.026423
woodchuck,synth_cells,27207
woodchuck,timed_endpoints,43224
woodchuck,wire_length_um,2.24967e+06
woodchuck_eco,bench_mpixel_per_s,99.9
woodchuck_eco,cell_area_um2,687235
woodchuck_eco,core_area_um2,3.29205e+06
woodchuck_eco,die_area_um2,6.4516e+06
woodchuck_eco,excepted_endpoints,204
woodchuck_eco,exceptions,26
woodchuck_eco,hold_slack_ns,-0.303498
woodchuck_eco,max_delays_ns,8
woodchuck_eco,period_ns,8.695
woodchuck_eco,power_mw,84.9149
woodchuck_eco,setup_slack_ns,0.028853
woodchuck_eco,synth_cells,29090
woodchuck_eco,timed_endpoints,43503
woodchuck_eco,wire_length_um,2.46345e+06
