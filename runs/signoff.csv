name,figure,value
sre,bench_selection_cycles,2896
sre,bench_selection_cycles_narrow,2120
sre,cell_area_um2,17681.1
sre,core_area_um2,50999.7
sre,die_area_um2,53011.5
sre,excepted_endpoints,2276
sre,exceptions,16
sre,hold_slack_ns,0.006878
sre,max_delays_ns,0.8138
sre,period_ns,0.8138
sre,power_mw,204.156
sre,setup_slack_ns,0.015884
sre,synth_cells,99402
sre,timed_endpoints,91744
sre,wire_length_um,920734
