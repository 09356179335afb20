read_db $::env(VIEWS_SOURCE)
write_def $::env(RESULTS_DIR)/6_final.def
