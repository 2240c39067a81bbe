source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(FLOW_DIR)/parasitics.tcl

# scan shift constraints alone
# the functional ECO treats the reset pins as false paths for hold and may take out the buffers that shift needs there
set ::clock_tree_built 1
restore_constraints $::env(BACKEND_SHIFT_SDC)
read_parasitics $::env(RESULTS_DIR)/5_4_eco.spef
set report [open $::env(REPORTS_DIR)/5_5_eco_shift.rpt w]
puts $report "shift before: worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

# hold repair on the routed block
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_shift_drc.rpt -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_shift_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_shift_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# result, on the router's own extraction
read_routed_parasitics $::env(RESULTS_DIR)/5_5_eco_shift_router.spef
puts $report "shift after: worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
close $report
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
