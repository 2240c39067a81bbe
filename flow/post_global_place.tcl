# the band regions guide global placement only, so repair and legalization may
# use the channels and every band
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# spares before stitching, so their flops join the chains
if {[info exists ::env(SPARE_PLAN)]} {
  source $::env(SPARE_PLAN)
}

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
