source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/scan_enable.tcl
source $::env(FLOW_DIR)/place_report.tcl
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
