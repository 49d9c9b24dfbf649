name,figure,value
ofe_antenna,bench_symbol_cycles,32768
ofe_antenna,cell_area_um2,3247.23
ofe_antenna,core_area_um2,5731.69
ofe_antenna,die_area_um2,6063.41
ofe_antenna,excepted_endpoints,98
ofe_antenna,exceptions,11
ofe_antenna,hold_slack_ns,0.001064
ofe_antenna,max_delays_ns,1.4
ofe_antenna,period_ns,0.8138
ofe_antenna,power_mw,2.5492
ofe_antenna,setup_slack_ns,0.010078
ofe_antenna,synth_cells,19646
ofe_antenna,timed_endpoints,19241
ofe_antenna,wire_length_um,75487.8
