name,figure,value
woodchuck,bench_mpixel_per_s,99.9
woodchuck,cell_area_um2,680950
woodchuck,core_area_um2,3.29205e+06
woodchuck,die_area_um2,6.4516e+06
woodchuck,excepted_endpoints,204
woodchuck,exceptions,26
woodchuck,hold_slack_ns,-0.953082
woodchuck,max_delays_ns,8
woodchuck,period_ns,8.695
woodchuck,power_mw,84.9684
woodchuck,setup_slack_ns,0.152514
woodchuck,synth_cells,27207
woodchuck,timed_endpoints,43224
woodchuck,wire_length_um,2.32214e+06
woodchuck_eco,bench_mpixel_per_s,99.9
woodchuck_eco,cell_area_um2,704239
woodchuck_eco,core_area_um2,3.29205e+06
woodchuck_eco,die_area_um2,6.4516e+06
woodchuck_eco,excepted_endpoints,204
woodchuck_eco,exceptions,26
woodchuck_eco,hold_slack_ns,-0.952856
woodchuck_eco,max_delays_ns,8
woodchuck_eco,period_ns,8.695
woodchuck_eco,power_mw,85.6729
woodchuck_eco,setup_slack_ns,-1.00927
woodchuck_eco,synth_cells,29090
woodchuck_eco,timed_endpoints,43503
woodchuck_eco,wire_length_um,2.57329e+06
