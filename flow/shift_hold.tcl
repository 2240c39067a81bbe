source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# scan shift constraints alone
# the functional constraints hold scan_en at 0, so the repair after the tree never saw the shift paths
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/4_2_shift_hold.rpt w]
puts $report "shift before repair: worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts $report "shift after repair: worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
close $report
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
