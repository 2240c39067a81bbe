# setup at the slow corner alone, so that every arrival read below is that corner's
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set db $::env(RISK_DB)
if {[file pathtype $db] ne "absolute"} { set db $::env(RESULTS_DIR)/$db }
read_db $db
source $::env(PLATFORM_DIR)/setRC.tcl

# constraints at the period asked for: ideal clocks and placement wires before the tree,
# propagated clocks and sign-off's extraction of the DEF on a routed database
if {[info exists ::env(RISK_SPEF)] && $::env(RISK_SPEF) ne ""} {
  source $::env(FLOW_DIR)/parasitics.tcl
  set ::clock_tree_built 1
  restore_constraints $::env(BACKEND_SDC)
  read_parasitics $::env(RISK_SPEF)
} else {
  read_sdc $::env(BACKEND_SDC)
  estimate_parasitics -placement
}

# reference of the port budgets on a built tree
# The constraints count each port from the register whose midway arrival lies nearest the mean, and sign-off takes
# that register at its late arrival on setup, outputs included, with no credit for tree that it shares with the
# register at the other end. Many registers lie within a fraction of a picosecond of the mean, and this timer and
# sign-off pick different ones, so each port takes the extreme late arrival over those within 0.25 ps of it:
# the earliest for outputs and the latest for inputs.
proc port_late {name} {
  if {[dict exists $::port_late $name]} {
    return [dict get $::port_late $name]
  }
  set mean [mean_clock_arrival $name]
  set near {}
  foreach pin [all_registers -rise_clock [get_clocks $name] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs(($early + $late) / 2 - $mean) <= 0.25} {
      lappend near $late
    }
  }
  if {![llength $near]} {
    error "risk report: no $name register within 0.25 ps of the mean arrival [format %.2f $mean] ps"
  }
  set range [list [tcl::mathfunc::min {*}$near] [tcl::mathfunc::max {*}$near]]
  puts "risk report: $name ports count from a late arrival of [format %.2f [lindex $range 0]] ps (outputs)\
    and [format %.2f [lindex $range 1]] ps (inputs), over [llength $near] registers near the mean [format %.2f $mean] ps"
  dict set ::port_late $name $range
  return $range
}

if {[info exists ::clock_tree_built]} {
  set port_late {}

  # reference register of each input, as the constraints set it
  set port_reference {}
  set written $::env(OBJECTS_DIR)/[file rootname $::env(RISK_REPORT)].sdc
  write_sdc -no_timestamp $written
  set file [open $written]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_input_delay .* -max .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} $line -> pin port]} {
      dict set port_reference $port [get_pins $pin]
    }
  }
  close $file
}

set risk_report_name $::env(RISK_REPORT)
source $::env(FLOW_DIR)/risk_classes.tcl
