# routed parasitics for timing repair
# each stage that repairs a routed block times it on the extraction that flow/extract.tcl makes of its DEF,
# exactly as sign-off extracts, read into every corner
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# the router's own extraction, which the timer sees only once it comes back from a SPEF
proc read_routed_parasitics {spef} {
  source $::env(FLOW_DIR)/via_resistance.tcl
  if {![info exists ::routed_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::routed_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# the timer propagates no slew into a net that case analysis holds constant, so the scan enable tree, constant
# in both modes, is repaired for slew with its case analysis lifted, as sign-off reads it
proc lift_scan_constants {} {
  unset_case_analysis [get_ports scan_en]
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $gates]} {
    catch {unset_case_analysis [get_pins -of_objects $gates -filter "name == SE"]}
  }
}

proc restore_constraints {sdc} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
