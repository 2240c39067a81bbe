# times one routed layout as a repair stage loads it, and writes every endpoint's setup slack at the slow corner,
# its hold slack at the fast corner and every pin's slew at the slow corner
#   CORRELATE_DB          routed database, relative to the results folder or absolute
#   CORRELATE_SDC         constraints of the mode
#   CORRELATE_PARASITICS  unread: extraction left in the session, as the repair stages once ran it
#                         read: the router's extraction written and read back (read_routed_parasitics)
#                         FILE.spef: one extraction read into every corner (read_parasitics)
#                         FOLDER: sign-off's own extraction, SS.spef for the slow corner and FF.spef for the fast
#   CORRELATE_LIFT        1 to lift the scan constants before slews are read
#   CORRELATE_OUT         TSV written here
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set db $::env(CORRELATE_DB)
if {[file pathtype $db] ne "absolute"} { set db $::env(RESULTS_DIR)/$db }
read_db $db
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/parasitics.tcl
set ::clock_tree_built 1
restore_constraints $::env(CORRELATE_SDC)

set source $::env(CORRELATE_PARASITICS)
if {$source eq "unread"} {
  source $::env(FLOW_DIR)/via_resistance.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} elseif {$source eq "read"} {
  read_routed_parasitics $::env(CORRELATE_OUT).spef
} elseif {[file isfile $source]} {
  read_parasitics $source
} else {
  foreach {corner file} {slow SS.spef fast FF.spef} {
    read_spef -corner $corner $source/$file
  }
}

set out [open $::env(CORRELATE_OUT) w]
puts $out "worst\tsetup\t[sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts $out "worst\thold\t[sta::time_sta_ui [sta::worst_slack_cmd min]]"
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  puts $out "setup\t$name\t[get_property $pin slack_max]"
  puts $out "hold\t$name\t[get_property $pin slack_min]"
}

if {$::env(CORRELATE_LIFT)} { lift_scan_constants }
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew ne ""} { puts $out "slew\t[get_full_name $pin]\t$slew" }
}
close $out
puts "correlate: wrote $::env(CORRELATE_OUT)"
