# capacity held back for the detailed router
# pin access and via landings crowd M2 and M3, so the share held back shrinks with height; M6 and M7 at the
# platform's 0.25 left one vertical track over on a few gcells of band C while M6 stayed 12% used
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10

# stale congestion reports go, so that the judgement reads this run's
foreach old [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $old
}
