set platform $::env(VIEW_PLATFORM)
set top $::env(VIEW_TOP)
set out $::env(VIEW_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(VIEW_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(VIEW_DB)
set block [ord::get_db_block]

# netlists
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $out/$top.v
write_verilog -include_pwr_gnd $out/$top.physical.v

# supply pins
# the grid makes pins of its M9 straps only, so the M8 straps join them here and the abstract
# shows the mesh above M7 as supply pins
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set pin [odb::dbBPin_create $bterm]
  $pin setPlacementStatus FIRM
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getName] ne "M8"} continue
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# abstract
# shapes stay as drawn within the margin between die and core, where the signal pins are reached,
# and the core is closed on every layer that it uses
set die [$block getDieArea]
set core [$block getCoreArea]
set margin [expr {min([$core xMin] - [$die xMin], [$core yMin] - [$die yMin]) / double([$block getDbUnitsPerMicron])}]
write_abstract_lef -edge_detail $margin $::env(VIEW_WORK)/abstract.lef
