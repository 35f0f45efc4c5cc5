read_db $::env(RESULTS_DIR)/final.odb
write_abstract_lef $::env(VIEWS_DIR)/$::env(DESIGN).lef
