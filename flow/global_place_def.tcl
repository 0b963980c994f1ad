# Spare cells, then the DEF of the global placement for the early checks
source $::env(SPARE_CELLS_TCL)
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
