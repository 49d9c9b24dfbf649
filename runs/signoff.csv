name,figure,value
ofe_antenna,bench_symbol_cycles,32768
ofe_antenna,cell_area_um2,3201.8
ofe_antenna,core_area_um2,5629.34
ofe_antenna,die_area_um2,5958.15
ofe_antenna,excepted_endpoints,98
ofe_antenna,exceptions,11
ofe_antenna,hold_slack_ns,-0.007461
ofe_antenna,max_delays_ns,1.4
ofe_antenna,period_ns,0.8138
ofe_antenna,power_mw,2.54278
ofe_antenna,setup_slack_ns,0.015921
ofe_antenna,synth_cells,19134
ofe_antenna,timed_endpoints,19241
ofe_antenna,wire_length_um,73827.3
