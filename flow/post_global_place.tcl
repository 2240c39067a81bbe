source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/scan_enable.tcl
source $::env(FLOW_DIR)/place_report.tcl

# the flow stops on an unconstrained endpoint
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_report [sta::redirect_string_end]
if {[regexp {There are (\d+) unconstrained endpoints} $setup_report -> count]} {
  error "$count unconstrained endpoints after global placement:\n$setup_report"
}
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
