name,figure,value
woodchuck,bench_mpixel_per_s,99.9
woodchuck,cell_area_um2,731180
woodchuck,core_area_um2,3.29205e+06
woodchuck,die_area_um2,6.4516e+06
woodchuck,excepted_endpoints,204
woodchuck,exceptions,26
woodchuck,hold_slack_ns,0.07091
woodchuck,max_delays_ns,8
woodchuck,period_ns,8.695
woodchuck,power_mw,93.9687
woodchuck,setup_slack_ns,0.168382
woodchuck,synth_cells,27213
woodchuck,timed_endpoints,43224
woodchuck,wire_length_um,2.30213e+06
