# capacity held back for the detailed router
# pin access and via landings crowd M2 and M3, so the share held back shrinks with height; at the platform's
# 0.25 on every layer the first full route ended 36 tracks over, 32 of them on M3 and M5, with M6 a quarter used
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10

# stale congestion reports go, so that the judgement reads this run's
foreach old [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $old
}
