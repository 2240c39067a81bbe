# supply rails beside the macros, sourced by the ECO's patch session
# Macro placement leaves each memory up to 48 nm off the row grid, so the macro grid's halo ends within 70 nm of
# the nearest row's rail, the core's M5 straps stop short of it, and that rail has no via over the memory's
# width. Each site below takes the nearest core M5 strap down to the rail with a via stack (the IR trace of
# release 2.0 found them).
set tech [ord::get_db_tech]
set m3 [$tech findLayer M3]
set m5 [$tech findLayer M5]
set stack [list [$block findVia VIA23_1_3_36_36] [$block findVia VIA34_1_2_58_52] [$block findVia VIA45_1_2_58_58]]
foreach via $stack {
  if {$via eq "NULL"} {
    error "eco03: a via of the rail stacks is not in the database"
  }
}

# strap centre x, strap end y, rail centre y (dbu), all on VDD
set sites {
  {8052 8933 9450}
  {56652 122873 123390}
  {62052 122873 123390}
  {67452 122873 123390}
  {45852 233033 233550}
}
set supply [$block findNet VDD]
set grid_boxes {}
foreach site $sites {
  lassign $site x strap_end y
  set wire [odb::dbSWire_create $supply ROUTED]
  if {$strap_end < $y} {
    set strap [list $m5 [expr {$x - 60}] $strap_end [expr {$x + 60}] [expr {$y + 23}]]
  } else {
    set strap [list $m5 [expr {$x - 60}] [expr {$y - 23}] [expr {$x + 60}] $strap_end]
  }
  odb::dbSBox_create $wire {*}$strap STRIPE
  odb::dbSBox_create $wire $m3 [expr {$x - 45}] [expr {$y - 17}] [expr {$x + 45}] [expr {$y + 17}] STRIPE
  foreach via $stack {
    odb::dbSBox_create $wire $via $x $y STRIPE
  }
  lappend grid_boxes [lrange $strap 1 end] [list [expr {$x - 60}] [expr {$y - 60}] [expr {$x + 60}] [expr {$y + 60}]]
}

# the VDD M7 strap under the template memory, which ends below the lowest M8 strap, stays so: an M8 strap
# would change the abstract, which must stay release 2.0's

# held signal wiring within 0.1 um of a new supply shape on M2 to M5 is routed again
set grid_halo [expr {round(0.1 * $dbu)}]
set grid_released {}
set grid_shape [odb::dbShape]
set grid_walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $grid_walker begin $wire
  set hit 0
  while {!$hit && [$grid_walker next $grid_shape]} {
    if {[$grid_shape isVia]} {
      set via [$grid_shape getTechVia]
      if {$via eq "NULL"} {
        set via [$grid_shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
      if {$layer ni {M2 M3 M4}} continue
    } elseif {[[$grid_shape getTechLayer] getName] ni {M2 M3 M4 M5}} {
      continue
    }
    foreach box $grid_boxes {
      lassign $box left bottom right top
      if {[$grid_shape xMin] < $right + $grid_halo && [$grid_shape xMax] > $left - $grid_halo
          && [$grid_shape yMin] < $top + $grid_halo && [$grid_shape yMax] > $bottom - $grid_halo} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    dict set changed [$net getName] 1
    lappend grid_released [$net getName]
  }
}
puts $report "supply: [llength $sites] VDD via stacks from M5 to rails beside the macros;\
  held nets beside them routed again: [join $grid_released { }]"
