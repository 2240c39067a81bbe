# the repaired block in one mode, on the extraction of its DEF as sign-off makes it
# each mode takes a session of its own, since a second SDC adds to the first
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/parasitics.tcl
set ::clock_tree_built 1
set mode $::env(ECO_REPORT_MODE)
set report [open $::env(REPORTS_DIR)/5_6_eco_report_$mode.rpt w]
foreach sdc [list [dict get [list func $::env(BACKEND_SDC) shift $::env(BACKEND_SHIFT_SDC)] $mode]] {
  restore_constraints $sdc
  read_parasitics $::env(RESULTS_DIR)/5_route.spef
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  lift_scan_constants
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  puts $report [format "%s: worst setup %.1f ps, worst hold %.1f ps, slew and capacitance violations %d" \
    $mode $setup $hold [regexp -all {VIOLATED} $text]]
  puts $report $text
}
close $report
