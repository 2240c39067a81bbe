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
# their footprint and pins, so placement and wiring stay as routed. Where no new cell is left on a failing path,
# the start cells that drive a net the change connects (a net that gained or lost a pin, whose load the change
# altered) take a faster flavour in the same way; each is listed with its old and new master, and no other start
# cell is touched
set block [ord::get_db_block]
set db [ord::get_db]
proc read_list {path} {
  set names {}
  if {$path eq "" || ![file exists $path]} { error "eco03 fix: no list $path" }
  set list [open $path]
  foreach name [split [string trim [read $list]] \n] {
    set name [string trim $name]
    if {$name ne ""} { dict set names $name 1 }
  }
  close $list
  return $names
}
set new {}
dict for {name -} [read_list $::env(ECO_ADDED)] {
  if {![string match *\\** $name]} { dict set new $name 1 }
}
# the nets that the change connects: the routed list less the held nets routed again for room alone
set connected [read_list $::env(ECO_NETS)]
dict for {name -} [read_list $::env(ECO_REROUTED)] { dict unset connected $name }
dict for {name -} [read_list $::env(ECO_RELEASED)] { dict unset connected $name }
proc drives_connected {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $::connected [[$iterm getNet] getName]]} {
      return 1
    }
  }
  return 0
}
proc faster_master {master} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} { return ${base}_ASAP7_75t_L }
  if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return ${base}_ASAP7_75t_SL }
  return ""
}
# a path is mended up to a margin (ps) over zero, since sign-off's timer reads these paths within a fraction of a
# picosecond of this one and a path left at zero here could fail there
set margin [expr {[info exists ::env(ECO_FIX_MARGIN)] ? $::env(ECO_FIX_MARGIN) : 0}]
set report [open $::env(ECO_FIX_REPORT) w]
set swaps 0
set resized {}
set drivers 0
for {set round 0} {$round < 8} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
  puts $report "round $round: [llength $paths] setup paths below $margin ps at the slow corner, worst\
    [expr {[llength $paths] ? [format %.1f [expr {[get_property [lindex $paths 0] slack] * 1.0}]] : {none}}]"
  if {![llength $paths]} break
  set faster {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL"} continue
      set name [$inst getName]
      if {[dict exists $new $name] || ($drivers && ![dict exists $new $name] && [drives_connected $inst])} {
        set master [faster_master [[$inst getMaster] getName]]
        if {$master ne "" && [$db findMaster $master] ne "NULL"} {
          dict set faster $name $master
        }
      }
    }
  }
  if {![dict size $faster]} {
    if {$drivers} break
    # no new cell is left on a failing path: the drivers of the connected nets come next
    set drivers 1
    puts $report "  no new cell on a failing path; drivers of the nets that the change connects are taken next"
    continue
  }
  dict for {name master} $faster {
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    replace_cell [get_cells [get_full_name [sta::find_instance $name]]] $master
    if {![dict exists $new $name]} {
      set first [expr {[dict exists $resized $name] ? [lindex [dict get $resized $name] 0] : $old}]
      dict set resized $name [list $first $master]
      puts $report "  $name -> $master (start cell, drives a connected net)"
    } else {
      puts $report "  $name -> $master"
    }
    incr swaps
  }
}
puts $report "new cells given a faster flavour: [expr {$swaps}]; start cells given a faster flavour: [dict size $resized]"
close $report
# the start cells given a faster flavour, as start master and final master, for the wiring check and the record
set list [open $::env(ECO_RESIZED) w]
dict for {name masters} $resized {
  puts $list "$name [lindex $masters 0] [lindex $masters 1]"
}
close $list
write_def $::env(ECO_FIX_OUT_DEF)
write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
