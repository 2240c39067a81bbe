source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]
set report $::env(REPORTS_DIR)/5_4_eco.rpt

# routed parasitics
source $::env(FLOW_DIR)/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators > $report

# edits on the routed block
# the first whole run on the finer grid read 70 ps less setup slack on the H memory's write data
# than this session's extraction, through weak repeaters behind the hold buffers; repair to a margin
# that covers it, and keep slews 30% inside their limits, since its slews read over 10% below sign-off's on the same pins
set ::env(SETUP_SLACK_MARGIN) 80
set ::env(SLEW_MARGIN) 30
# fill comes out so that buffers and larger cells find rows; the wires of every touched net are routed again
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper

# timing repair adds buffers of its own, whose inputs can miss the slew limit
repair_design_helper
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

# result
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco: after"
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
