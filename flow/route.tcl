# full route of the repaired netlist
# the incremental updates after repair reroute only the touched nets and left a track of overflow at the
# boundary of bands A and B, which a full route clears; the stage's last congestion table is judged by make
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose

# judgement at global route
set report $::env(REPORTS_DIR)/5_1_grt_judgement.rpt
estimate_parasitics -global_routing
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
write_def $::env(RESULTS_DIR)/5_1_grt.def
