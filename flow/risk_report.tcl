source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set db $::env(RISK_DB)
if {[file pathtype $db] ne "absolute"} { set db $::env(RESULTS_DIR)/$db }
read_db $db
source $::env(PLATFORM_DIR)/setRC.tcl

# constraints at the period asked for: ideal clocks and placement wires before the tree,
# propagated clocks and sign-off's extraction of the DEF on a routed database
if {[info exists ::env(RISK_SPEF)] && $::env(RISK_SPEF) ne ""} {
  source $::env(FLOW_DIR)/parasitics.tcl
  set ::clock_tree_built 1
  restore_constraints $::env(BACKEND_SDC)
  read_parasitics $::env(RISK_SPEF)
} else {
  read_sdc $::env(BACKEND_SDC)
  estimate_parasitics -placement
}

set risk_report_name $::env(RISK_REPORT)
source $::env(FLOW_DIR)/risk_classes.tcl
