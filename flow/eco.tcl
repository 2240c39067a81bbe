source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(FLOW_DIR)/parasitics.tcl
set ::clock_tree_built 1
restore_constraints $::env(BACKEND_SDC)
set report $::env(REPORTS_DIR)/5_4_eco.rpt

# routed parasitics
read_parasitics $::env(RESULTS_DIR)/5_3_fillcell.spef
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators > $report
lift_scan_constants
report_check_types -max_slew -max_capacitance -violators >> $report
restore_constraints $::env(BACKEND_SDC)

# edits on the routed block
# on the same extraction as sign-off this timer read setup at most 3.0 ps better than sign-off on any endpoint,
# hold at most 6.2 ps better (the hold margin of 10 ps covers it) and slews within 0.3 ps; nets that repair
# changes are timed on estimates until routed again, which moved the hold figure 0.2 ps, so 5 ps of setup
# and 5% of slew remain (run record correlation-01)
set ::env(SETUP_SLACK_MARGIN) 5
set ::env(SLEW_MARGIN) 5
# fill comes out so that buffers and larger cells find rows; the wires of every touched net are routed again
remove_fillers
global_route -start_incremental
lift_scan_constants
repair_design_helper
restore_constraints $::env(BACKEND_SDC)
repair_timing_helper

# timing repair adds buffers of its own, whose inputs can miss the slew limit
lift_scan_constants
repair_design_helper
restore_constraints $::env(BACKEND_SDC)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# result, on the router's own extraction; the stage's report reads sign-off's after the shift repair
read_routed_parasitics $::env(RESULTS_DIR)/5_4_eco_router.spef
puts "eco: after"
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
lift_scan_constants
report_check_types -max_slew -max_capacitance -violators >> $report
restore_constraints $::env(BACKEND_SDC)
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_def $::env(RESULTS_DIR)/5_4_eco.def
