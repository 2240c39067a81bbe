read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set_thread_count $::env(NUM_CORES)

# with ECO_ROUTE_SDC the router sees the design's timing, so that it weighs slack and keeps new wires off nets
# of thin paths; without it, as for ECO 01, it routes on geometry alone
if {[info exists ::env(ECO_ROUTE_SDC)] && $::env(ECO_ROUTE_SDC) ne ""} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FLOW_DIR)/parasitics.tcl
  set ::clock_tree_built 1
  restore_constraints $::env(ECO_ROUTE_SDC)
  read_parasitics $::env(ECO_START_SPEF)
}

set block [ord::get_db_block]
set changed {}
set list [open $::env(ECO_NETS)]
foreach name [split [string trim [read $list]] \n] {
  dict set changed $name 1
}
close $list

# held nets that an earlier round of this route left against a changed net lose their wires and are routed too
set released {}
if {[info exists ::env(ECO_RELEASED)] && [file exists $::env(ECO_RELEASED)]} {
  set list [open $::env(ECO_RELEASED)]
  foreach name [split [string trim [read $list]] \n] {
    if {$name ne ""} {
      dict set released $name 1
    }
  }
  close $list
}

# held wiring
# every net outside the change keeps its wires as special wiring, which the router treats as fixed metal
# and never moves; only the changed nets have no wires and are routed
set held 0
set shapes 0

# clock wires first: no new wire runs beside a clock wire on M3 to M7, which would add coupling to the tree
# and move the register arrivals that the chip's clocking rests on; the blockages stay in this session
# ECO 03 spans the die, where keep-clears on the leaves' M3 and M4 took most tracks, so it keeps clear only
# the trunks and branches on M5 to M7, which load many registers at once (ECO_CLOCK_LAYERS)
set clock_layers {M3 M4 M5 M6 M7}
if {[info exists ::env(ECO_CLOCK_LAYERS)]} {
  set clock_layers $::env(ECO_CLOCK_LAYERS)
}
set clock_halo [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set clock_shapes 0
set keep_clear {}

# the held nets that ECO_KEEP_CLEAR_NETS lists, on thin paths, are kept clear too, on M2 to M7, since a new wire
# beside one adds its coupling to a path that recovery left near its floor
set thin {}
if {[info exists ::env(ECO_KEEP_CLEAR_NETS)] && $::env(ECO_KEEP_CLEAR_NETS) ne ""} {
  set list [open $::env(ECO_KEEP_CLEAR_NETS)]
  foreach name [split [string trim [read $list]] \n] {
    if {$name ne ""} {
      dict set thin $name 1
    }
  }
  close $list
}
set thin_layers {M2 M3 M4 M5 M6 M7}
# one track's width each side, which takes the neighbouring track alone
set thin_halo [expr {round(0.04 * [$block getDbUnitsPerMicron])}]

# a thin net is kept clear only where a new wire can come, inside the box of a changed net's pins and 2 um
# round it; the boxes go in buckets of 5 um
set bucket [expr {5 * [$block getDbUnitsPerMicron]}]
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set reach_boxes {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set box {}
  foreach iterm [$net getITerms] {
    set inst_box [[$iterm getInst] getBBox]
    if {$box eq {}} {
      set box [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
    } else {
      lassign $box left bottom right top
      set box [list [expr {min($left, [$inst_box xMin])}] [expr {min($bottom, [$inst_box yMin])}] \
        [expr {max($right, [$inst_box xMax])}] [expr {max($top, [$inst_box yMax])}]]
    }
  }
  if {$box eq {}} continue
  lassign $box left bottom right top
  set box [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]
  lassign $box left bottom right top
  for {set gx [expr {$left / $bucket}]} {$gx <= $right / $bucket} {incr gx} {
    for {set gy [expr {$bottom / $bucket}]} {$gy <= $top / $bucket} {incr gy} {
      dict lappend reach_boxes $gx,$gy $box
    }
  }
}
proc within_reach {shape} {
  for {set gx [expr {[$shape xMin] / $::bucket}]} {$gx <= [$shape xMax] / $::bucket} {incr gx} {
    for {set gy [expr {[$shape yMin] / $::bucket}]} {$gy <= [$shape yMax] / $::bucket} {incr gy} {
      if {![dict exists $::reach_boxes $gx,$gy]} continue
      foreach box [dict get $::reach_boxes $gx,$gy] {
        lassign $box left bottom right top
        if {[$shape xMin] < $right && [$shape xMax] > $left && [$shape yMin] < $top && [$shape yMax] > $bottom} {
          return 1
        }
      }
    }
  }
  return 0
}

# only where new wires can run: the changed nets' pins and 10 um around them
set reach [expr {10 * [$block getDbUnitsPerMicron]}]
set area {}
foreach name [dict keys $changed] {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$area eq {}} {
      set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $area left bottom right top
      set area [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
        [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    }
  }
}
lassign $area area_left area_bottom area_right area_top
set area [list [expr {$area_left - $reach}] [expr {$area_bottom - $reach}] [expr {$area_right + $reach}] [expr {$area_top + $reach}]]
lassign $area area_left area_bottom area_right area_top
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      if {[dict exists $released [$net getName]]} {
        odb::dbWire_destroy [$net getWire]
      } elseif {![info exists ::env(ECO_KEEP_CHANGED_WIRES)] || !$::env(ECO_KEEP_CHANGED_WIRES)} {
        error "eco01: changed net [$net getName] still has wires"
      }
      # with ECO_KEEP_CHANGED_WIRES, a net that gained a pin keeps its wires, which the router loads as they
      # are and extends to the new pin, so that a net of a thin path is not routed anew around held wiring
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  # with ECO_HOLD_CLOCKS_ONLY, signal nets keep ordinary wires, which the router loads as they are and may move
  # to make way; the stage lists every net that it moved among the changed ones
  if {!$clock && [info exists ::env(ECO_HOLD_CLOCKS_ONLY)] && $::env(ECO_HOLD_CLOCKS_ONLY)} continue
  set special [odb::dbSWire_create $net ROUTED]
  set kept_clear [dict exists $thin [$net getName]]
  $walker begin $wire
  while {[$walker next $shape]} {
    set halo 0
    if {![$shape isVia] && $clock && [[$shape getTechLayer] getName] in $clock_layers} {
      set halo $clock_halo
    } elseif {![$shape isVia] && $kept_clear && [[$shape getTechLayer] getName] in $thin_layers && [within_reach $shape]} {
      set halo $thin_halo
    }
    if {$halo && [$shape xMax] > $area_left && [$shape xMin] < $area_right && [$shape yMax] > $area_bottom
        && [$shape yMin] < $area_top} {
      odb::dbObstruction_create $block [$shape getTechLayer] [expr {[$shape xMin] - $halo}] \
        [expr {[$shape yMin] - $halo}] [expr {[$shape xMax] + $halo}] [expr {[$shape yMax] + $halo}]
      lappend keep_clear [list [[$shape getTechLayer] getName] [expr {[$shape xMin] - $halo}] \
        [expr {[$shape yMin] - $halo}] [expr {[$shape xMax] + $halo}] [expr {[$shape yMax] + $halo}]]
      incr clock_shapes
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco01: $held nets held as special wiring ($shapes shapes, $clock_shapes clock wires kept clear by 0.1 um),\
  [dict size $changed] nets to route"

# the route of the changed nets, on the signal layers
source $::env(FLOW_DIR)/global_route_layers.tcl
global_route -congestion_iterations 50 -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::env(ECO_DRC_REPORT) -verbose 1

write_def $::env(ECO_ROUTED_DEF)

# a violation on a changed net can only be cleared by another spare; the clock blockages meet held wires,
# which this session never moves, so those are not violations of the layout
# a changed wire that meets only a clock blockage enters the keep-clear, which leaves no layout violation
set drc [open $::env(ECO_DRC_REPORT)]
set left 0
set entered 0
set dbu [$block getDbUnitsPerMicron]
set lines [split [read $drc] \n]
for {set index 0} {$index < [llength $lines]} {incr index} {
  if {![regexp {^\s*srcs:(.*)$} [lindex $lines $index] -> sources]} continue
  set ours 0
  set others 0
  set unnamed 0
  foreach source $sources {
    if {$source eq "net:"} {
      incr unnamed
    } elseif {[regexp {^net:(.*)$} $source -> name]} {
      # a net that kept ordinary wires could be moved, so its violations are this route's too
      if {[dict exists $changed $name] || ([$block findNet $name] ne "NULL" && ![[$block findNet $name] isSpecial])} {
        incr ours
      } else {
        incr others
      }
    } elseif {![string match obstruction:* $source]} {
      incr others
    }
  }

  # an unnamed shape whose marker lies inside a keep-clear of this session is that keep-clear
  if {$unnamed && [regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} \
      [lindex $lines [expr {$index + 1}]] -> x1 y1 x2 y2 layer]} {
    set inside 0
    foreach box $keep_clear {
      lassign $box box_layer left_edge bottom_edge right_edge top_edge
      if {$box_layer eq $layer && $x1 * $dbu >= $left_edge && $x2 * $dbu <= $right_edge
          && $y1 * $dbu >= $bottom_edge && $y2 * $dbu <= $top_edge} {
        set inside 1
      }
    }
    if {!$inside} {
      incr others $unnamed
    }
  } elseif {$unnamed} {
    incr others $unnamed
  }
  if {$ours && !$others && [llength $sources] > $ours} {
    incr entered
  } elseif {$ours} {
    incr left
  }
}
close $drc
if {$left} {
  error "eco01: $left routing violations on changed nets, see $::env(ECO_DRC_REPORT)"
}
puts "eco01: no routing violation on a changed net; $entered changed wires enter a clock keep-clear"
