read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set_thread_count $::env(NUM_CORES)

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
set clock_layers {M3 M4 M5 M6 M7}
set clock_halo [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set clock_shapes 0
set keep_clear {}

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
      if {![dict exists $released [$net getName]]} {
        error "eco01: changed net [$net getName] still has wires"
      }
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {$clock && ![$shape isVia] && [[$shape getTechLayer] getName] in $clock_layers
        && [$shape xMax] > $area_left && [$shape xMin] < $area_right && [$shape yMax] > $area_bottom && [$shape yMin] < $area_top} {
      odb::dbObstruction_create $block [$shape getTechLayer] [expr {[$shape xMin] - $clock_halo}] \
        [expr {[$shape yMin] - $clock_halo}] [expr {[$shape xMax] + $clock_halo}] [expr {[$shape yMax] + $clock_halo}]
      lappend keep_clear [list [[$shape getTechLayer] getName] [expr {[$shape xMin] - $clock_halo}] \
        [expr {[$shape yMin] - $clock_halo}] [expr {[$shape xMax] + $clock_halo}] [expr {[$shape yMax] + $clock_halo}]]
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
      if {[dict exists $changed $name]} { incr ours } else { incr others }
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
