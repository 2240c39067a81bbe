set platform $::env(VIEW_PLATFORM)
set corner $::env(VIEW_CORNER)
set top $::env(VIEW_TOP)
set views $::env(VIEW_DIR)

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro $::env(VIEW_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $views/$top.v
link_design $top
puts "views: netlist [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"

# parasitics
# an unannotated driver counts only where its net has a load; the adders' unused carry outputs have none
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set unannotated 0
  set loaded 0
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    incr unannotated
    # a port's net carries the port's name, and the timer takes no port for -of_objects
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
      puts "views: unannotated loaded driver $name"
    }
  }
  puts "views: spef [file tail $::env(VIEW_SPEF)] [lindex [regexp -inline {Found (\d+) unannotated} $report] 1]\
    unannotated drivers, $loaded of them with a load"
}

# constraints
# a name that matches nothing is only a warning, so the messages of the read are kept and sorted
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $::env(VIEW_SDC)} error]
set messages [sta::redirect_string_end]
set unmatched 0
set other {}
foreach line [split $messages \n] {
  if {![regexp {^(Warning|Error)} $line]} continue
  if {[regexp {not found|no valid objects|match} $line]} {
    incr unmatched
    puts "views: $line"
  } else {
    regexp {^\S+ (\d+)} $line -> id
    dict incr other $id
  }
}
if {$failed} {
  puts "views: read_sdc stopped: $error"
}
dict for {id count} $other {
  puts "views: $count other warnings $id"
}
puts "views: sdc [file tail $::env(VIEW_SDC)] read, [expr {$failed ? {stopped} : {complete}}],\
  $unmatched names that match nothing"
foreach clock [all_clocks] {
  puts "views: clock [get_name $clock] period [get_property $clock period]"
}
report_worst_slack -max
report_worst_slack -min
