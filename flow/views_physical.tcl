set platform $::env(VIEW_PLATFORM)
set top $::env(VIEW_TOP)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(VIEW_MACROS) {
  read_lef $platform/lef/$macro.lef
}
# the kit's LEF is read without Liberty, so every master would be reported as lacking one
suppress_message ORD 2011
read_verilog $::env(VIEW_DIR)/$top.physical.v
link_design $top

# instances by class and their supply pins
set block [ord::get_db_block]
set classes {}
set unsupplied 0
foreach inst [$block getInsts] {
  dict incr classes [[$inst getMaster] getType]
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr unsupplied
    }
  }
}
dict for {class count} $classes {
  puts "views: physical netlist $count instances of class $class"
}
foreach name {VDD VSS} {
  puts "views: physical netlist net $name joins [llength [[$block findNet $name] getITerms]] pins"
}
puts "views: physical netlist [llength [$block getInsts]] instances, $unsupplied supply pins unconnected"
