name,figure,value
sre,bench_selection_cycles,2896
sre,bench_selection_cycles_narrow,2120
sre,cell_area_um2,17828.7
sre,core_area_um2,50999.7
sre,die_area_um2,53011.5
sre,eco_size,4
sre,excepted_endpoints,2276
sre,exceptions,16
sre,hold_slack_ns,0.005694
sre,max_delays_ns,0.8138
sre,period_ns,0.8138
sre,power_mw,203.941
sre,setup_slack_ns,0.016574
sre,synth_cells,97054
sre,timed_endpoints,91744
sre,wire_length_um,891341
sre_eco1,bench_selection_cycles,2896
sre_eco1,bench_selection_cycles_narrow,2120
sre_eco1,cell_area_um2,17851
sre_eco1,core_area_um2,50999.7
sre_eco1,die_area_um2,53011.5
sre_eco1,eco_size,200
sre_eco1,excepted_endpoints,2276
sre_eco1,exceptions,16
sre_eco1,hold_slack_ns,0.005778
sre_eco1,max_delays_ns,0.8138
sre_eco1,period_ns,0.8138
sre_eco1,power_mw,203.942
sre_eco1,setup_slack_ns,0.016574
sre_eco1,synth_cells,97074
sre_eco1,timed_endpoints,91744
sre_eco1,wire_length_um,892690
sre_eco2,bench_selection_cycles,2896
sre_eco2,bench_selection_cycles_narrow,2120
sre_eco2,cell_area_um2,17829.5
sre_eco2,core_area_um2,50999.7
sre_eco2,die_area_um2,53011.5
sre_eco2,eco_size,3
sre_eco2,excepted_endpoints,2280
sre_eco2,exceptions,16
sre_eco2,hold_slack_ns,0.005694
sre_eco2,max_delays_ns,0.8138
sre_eco2,period_ns,0.8138
sre_eco2,power_mw,203.942
sre_eco2,setup_slack_ns,0.016574
sre_eco2,synth_cells,97706
sre_eco2,timed_endpoints,91752
sre_eco2,wire_length_um,891742
sre_eco3,bench_selection_cycles,2896
sre_eco3,bench_selection_cycles_narrow,2120
sre_eco3,cell_area_um2,17829.5
sre_eco3,core_area_um2,50999.7
sre_eco3,die_area_um2,53011.5
sre_eco3,eco_size,0
sre_eco3,excepted_endpoints,2280
sre_eco3,exceptions,16
sre_eco3,hold_slack_ns,0.005694
sre_eco3,max_delays_ns,0.8138
sre_eco3,period_ns,0.8138
sre_eco3,power_mw,203.942
sre_eco3,setup_slack_ns,0.016574
sre_eco3,synth_cells,97002
sre_eco3,timed_endpoints,91752
sre_eco3,wire_length_um,892590
