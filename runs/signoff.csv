name,figure,value
woodchuck,bench_mpixel_per_s,99.9
woodchuck,cell_area_um2,743011
woodchuck,core_area_um2,3.29205e+06
woodchuck,die_area_um2,6.4516e+06
woodchuck,excepted_endpoints,206
woodchuck,exceptions,26
woodchuck,hold_slack_ns,0.085937
woodchuck,max_delays_ns,8
woodchuck,period_ns,8.695
woodchuck,power_mw,94.6155
woodchuck,setup_slack_ns,0.413609
woodchuck,synth_cells,27213
woodchuck,timed_endpoints,43225
woodchuck,wire_length_um,2.37205e+06
