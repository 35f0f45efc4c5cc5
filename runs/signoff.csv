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
sre_eco1,bench_selection_cycles,2896
sre_eco1,bench_selection_cycles_narrow,2120
sre_eco1,cell_area_um2,17703.4
sre_eco1,core_area_um2,50999.7
sre_eco1,die_area_um2,53011.5
sre_eco1,eco_size,200
sre_eco1,excepted_endpoints,2276
sre_eco1,exceptions,16
sre_eco1,hold_slack_ns,0.006532
sre_eco1,max_delays_ns,0.8138
sre_eco1,period_ns,0.8138
sre_eco1,power_mw,204.16
sre_eco1,setup_slack_ns,0.015884
sre_eco1,synth_cells,99652
sre_eco1,timed_endpoints,91744
sre_eco1,wire_length_um,922114
sre_eco2,bench_selection_cycles,2896
sre_eco2,bench_selection_cycles_narrow,2120
sre_eco2,cell_area_um2,17681.9
sre_eco2,core_area_um2,50999.7
sre_eco2,die_area_um2,53011.5
sre_eco2,eco_size,2
sre_eco2,excepted_endpoints,2280
sre_eco2,exceptions,16
sre_eco2,hold_slack_ns,0.006667
sre_eco2,max_delays_ns,0.8138
sre_eco2,period_ns,0.8138
sre_eco2,power_mw,204.157
sre_eco2,setup_slack_ns,0.015884
sre_eco2,synth_cells,96763
sre_eco2,timed_endpoints,91752
sre_eco2,wire_length_um,921117
