name,figure,value
ofe_antenna,bench_symbol_cycles,32768
ofe_antenna,cell_area_um2,3238.89
ofe_antenna,core_area_um2,5752.16
ofe_antenna,die_area_um2,6084.47
ofe_antenna,excepted_endpoints,98
ofe_antenna,exceptions,11
ofe_antenna,hold_slack_ns,0.006322
ofe_antenna,max_delays_ns,1.4
ofe_antenna,period_ns,0.8138
ofe_antenna,power_mw,2.54468
ofe_antenna,setup_slack_ns,0.015359
ofe_antenna,synth_cells,19746
ofe_antenna,timed_endpoints,19248
ofe_antenna,wire_length_um,74914.9
ofe_top,bench_symbol_cycles,32768
ofe_top,cell_area_um2,24518.1
ofe_top,core_area_um2,295528
ofe_top,die_area_um2,300615
ofe_top,excepted_endpoints,60
ofe_top,exceptions,9
ofe_top,hold_slack_ns,0.001058
ofe_top,max_delays_ns,0.8
ofe_top,period_ns,0.8138
ofe_top,power_mw,307.875
ofe_top,setup_slack_ns,0.001028
ofe_top,synth_cells,117974
ofe_top,timed_endpoints,135411
ofe_top,wire_length_um,1.3562e+06
