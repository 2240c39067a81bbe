source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(RISK_DB) 3_place.sdc

# constraints at the period asked for, with ideal clocks before the tree
read_sdc $::env(BACKEND_SDC)
estimate_parasitics -placement

set risk_report_name $::env(RISK_REPORT)
source $::env(FLOW_DIR)/risk_classes.tcl
