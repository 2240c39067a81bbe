source $::env(FLOORPLAN_DATA)

set block [ord::get_db_block]

foreach role $::floorplan(macros) {
  lassign $::floorplan(macro,$role) name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macro $name ($role) is not in the design"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

foreach inst [find_macros] {
  if {![$inst isFixed]} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}
