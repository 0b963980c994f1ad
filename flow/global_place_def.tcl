# DEF of the global placement, for the early checks
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
