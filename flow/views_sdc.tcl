source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(RESULTS_DIR)/final.odb

# the port budgets follow the built tree, measured on the extracted wires at both corners, so the written
# file names the reference register that the mode's constraints chose
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -digits 3 $::env(VIEWS_DIR)/$::env(DESIGN)_$::env(MODE).sdc
