source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_FIX_DEF)
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/parasitics.tcl
set ::clock_tree_built 1
restore_constraints $::env(ECO_SDC)
read_parasitics $::env(ECO_FIX_SPEF)

# setup misses on paths through new cells, mended by a faster flavour of those cells alone: the flavours share
# their footprint and pins, so placement and wiring stay as routed
set block [ord::get_db_block]
set db [ord::get_db]
set new {}
set list [open $::env(ECO_ADDED)]
foreach name [split [string trim [read $list]] \n] {
  if {$name ne "" && ![string match *\\** $name]} {
    dict set new $name 1
  }
}
close $list
set report [open $::env(ECO_FIX_REPORT) w]
set swaps 0
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
  puts $report "round $round: [llength $paths] setup paths below 0 at the slow corner, worst\
    [expr {[llength $paths] ? [format %.1f [expr {[get_property [lindex $paths 0] slack] * 1.0}]] : {none}}]"
  if {![llength $paths]} break
  set faster {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || ![dict exists $new [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
        dict set faster [$inst getName] ${base}_ASAP7_75t_L
      } elseif {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        dict set faster [$inst getName] ${base}_ASAP7_75t_SL
      }
    }
  }
  if {![dict size $faster]} break
  dict for {name master} $faster {
    if {[$db findMaster $master] eq "NULL"} continue
    replace_cell [get_cells [get_full_name [sta::find_instance $name]]] $master
    puts $report "  $name -> $master"
    incr swaps
  }
}
puts $report "new cells given a faster flavour: $swaps"
close $report
write_def $::env(ECO_FIX_OUT_DEF)
write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
