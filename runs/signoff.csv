name,figure,value
woodchuck,bench_mpixel_per_s,99.9
woodchuck,cell_area_um2,684519
woodchuck,core_area_um2,3.29205e+06
woodchuck,die_area_um2,6.4516e+06
woodchuck,excepted_endpoints,228
woodchuck,exceptions,26
woodchuck,hold_slack_ns,0.050111
woodchuck,max_delays_ns,8
woodchuck,period_ns,8.695
woodchuck,power_mw,85.4558
woodchuck,setup_slack_ns,0.48026
woodchuck,synth_cells,27213
woodchuck,timed_endpoints,43236
woodchuck,wire_length_um,2.24374e+06
woodchuck_eco,bench_mpixel_per_s,99.9
woodchuck_eco,cell_area_um2,707552
woodchuck_eco,core_area_um2,3.29205e+06
woodchuck_eco,die_area_um2,6.4516e+06
woodchuck_eco,excepted_endpoints,228
woodchuck_eco,exceptions,26
woodchuck_eco,hold_slack_ns,0.047589
woodchuck_eco,max_delays_ns,8
woodchuck_eco,period_ns,8.695
woodchuck_eco,power_mw,86.0713
woodchuck_eco,setup_slack_ns,0.276697
woodchuck_eco,synth_cells,29083
woodchuck_eco,timed_endpoints,43515
woodchuck_eco,wire_length_um,2.46571e+06
