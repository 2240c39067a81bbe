foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply $net has unconnected shapes or instances"
  }
}

write_def $::env(RESULTS_DIR)/2_floorplan.def
