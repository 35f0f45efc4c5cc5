source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1

# extracted parasitics before the constraints, whose port delays follow the mean clock arrival
read_spef $::env(MERGE_SLACK_SPEF)
read_sdc $::env(SDC_FILE)
set reports $::env(REPORTS_DIR)

# worst setup paths of the whole design, to compare with sign-off's own
report_worst_slack -max -digits 1 > $reports/final_merge_worst.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/final_merge_setup.rpt

set merge_report $reports/final_merge_slack.rpt
source $::env(FLOW_DIR)/merge_slack.tcl
