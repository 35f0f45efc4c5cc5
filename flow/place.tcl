source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/reports.tcl
set reports $::env(REPORTS_DIR)

# port buffers at their pins, then global placement with timing
source $::env(FLOW_DIR)/ports.tcl
insert_port_buffers $reports/place_port_buffers.rpt
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
source $::env(FLOW_DIR)/spares.tcl

# electrical repair and legal placement, twice, since legalizing lengthens some of the repaired nets
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# setup repair at the slow corner: sizing, buffering and slvt swaps, then legal placement again
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement.rpt

# timing at the slow corner, before the clock tree
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_slack.rpt
report_tns -max -digits 1 >> $reports/place_slack.rpt
report_worst_slack -min -digits 1 >> $reports/place_slack.rpt
report_design_area >> $reports/place_slack.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -sort_by_slack -format end -group_path_count 300 -digits 1 > $reports/place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/place_electrical.rpt
check_setup -verbose > $reports/place_check_setup.rpt
source $::env(FLOW_DIR)/merge_slack.tcl

report_vt_mix $reports/place_vt.rpt

write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def

# congestion estimate from a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
