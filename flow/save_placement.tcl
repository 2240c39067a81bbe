write_def $::env(RESULTS_DIR)/3_place.def
