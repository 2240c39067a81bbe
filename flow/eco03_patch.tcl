read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)

# sign-off's timing of the start, for the taps on nets of its thinnest paths
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/parasitics.tcl
set ::clock_tree_built 1
restore_constraints $::env(ECO_SDC)
read_parasitics $::env(ECO_START_SPEF)
sta::worst_slack_cmd max

source $::env(ECO_EDITS)
set edits $data

# the start's slack at each shared net's driver (ps, slow corner), read before any edit
set start_slack {}
foreach entry [dict get $edits shared] {
  set net [[ord::get_db_block] findNet [dict get $entry net]]
  set slack 1e6
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL" && $pin ne ""} {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
      }
    }
  }
  dict set start_slack [dict get $entry net] $slack
}

# a thin net's signal often runs in copies through the buffers and inverters of its tree, each copy timed by
# its own loads alone; a new load takes the copy of the same polarity with the most slack, if one keeps the
# floor, and leaves the thin copy as it is
proc driver_slack {net} {
  set slack 1e6
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set value [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
    }
  }
  return $slack
}
proc copies {net} {
  set found [list [list $net 0]]
  set seen [list [$net getName]]
  for {set at 0} {$at < [llength $found] && $at < 64} {incr at} {
    lassign [lindex $found $at] current parity
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} continue
      set flip [regexp {^INV} $master]
      if {[$iterm isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "A"} {
        set next [[$inst findITerm Y] getNet]
      } else {
        continue
      }
      if {$next eq "NULL" || [$next getSigType] eq "CLOCK" || [$next getName] in $seen} continue
      lappend seen [$next getName]
      lappend found [list $next [expr {$parity ^ $flip}]]
    }
  }
  return $found
}
set copy_of {}
foreach entry [dict get $edits shared] {
  if {[dict get $start_slack [dict get $entry net]] >= $::env(ECO_TAP_SLACK)} continue
  set best {}
  foreach candidate [copies [[ord::get_db_block] findNet [dict get $entry net]]] {
    lassign $candidate copy parity
    if {$parity} continue
    set slack [driver_slack $copy]
    if {$slack >= $::env(ECO_TAP_SLACK) && ($best eq {} || $slack > [lindex $best 1])} {
      set best [list [$copy getName] $slack]
    }
  }
  if {$best ne {}} {
    dict set copy_of [dict get $entry net] $best
  }
}

# and at the net on each scan flop's scan input, for the chain's stitching
set si_slack {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  set slack 1e6
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set value [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
        if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
      }
    }
  }
  dict set si_slack [$inst getName] $slack
}

# held nets of the thinnest paths, which a route round never frees
set thin_nets {}
if {$::env(ECO_THIN_SLACK) > 0} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
    if {[driver_slack $net] < $::env(ECO_THIN_SLACK)} {
      lappend thin_nets [$net getName]
    }
  }
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

proc rvt {name} {
  regsub {_ASAP7_75t_(L|SL)$} $name {_ASAP7_75t_R} name
  return $name
}

# the database escapes every bracket that is no bus index, as the start's names show; the edit list
# names nets and cells as the netlist does
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc net_of {name} {
  foreach form [list [escaped $name] $name] {
    set net [$::block findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco03: no net $name"
}

proc inst_of {name} {
  foreach form [list [escaped $name] $name] {
    set inst [$::block findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco03: no cell $name"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# new nets and cells, each cell in its RVT flavour
set changed {}
foreach name [dict get $edits nets] {
  dict set changed [[odb::dbNet_create $block [escaped $name]] getName] 1
}
set added {}
foreach entry [dict get $edits instances] {
  set master [$db findMaster [rvt [dict get $entry master]]]
  if {$master eq "NULL"} {
    error "eco03: no master [rvt [dict get $entry master]]"
  }
  set inst [odb::dbInst_create $block $master [escaped [dict get $entry name]]]
  if {$inst eq "NULL"} {
    error "eco03: [dict get $entry name] exists"
  }
  dict for {pin name} [dict get $entry connections] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco03: [dict get $entry name] has no pin $pin"
    }
    $iterm connect [net_of $name]
    dict set changed [[net_of $name] getName] 1
  }
  dict set added [$inst getName] $inst
}
set lost {}
foreach move [dict get $edits reconnect] {
  set iterm [[inst_of [dict get $move instance]] findITerm [dict get $move pin]]
  dict set changed [[$iterm getNet] getName] 1
  dict set lost [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [net_of [dict get $move net]]
}

# a new load on a net whose worst path at the slow corner keeps less than the floor goes behind a buffer of
# its own, so that the start's path sees one small pin in place of the new gates
set taps 0
set copied 0
foreach entry [dict get $edits shared] {
  set net [net_of [dict get $entry net]]
  set slack [dict get $start_slack [dict get $entry net]]
  if {$slack >= $::env(ECO_TAP_SLACK)} continue
  if {[dict exists $copy_of [dict get $entry net]]} {
    lassign [dict get $copy_of [dict get $entry net]] copy copy_slack
    foreach load [dict get $entry pins] {
      lassign $load name pin
      set iterm [[dict get $added [escaped $name]] findITerm $pin]
      $iterm disconnect
      $iterm connect [$block findNet $copy]
    }
    dict unset changed [$net getName]
    dict set changed $copy 1
    incr copied
    puts $report [format "copy %-28s slack %6.1f ps, its copy %s %6.1f ps takes %d new loads" [$net getName] $slack \
      $copy $copy_slack [llength [dict get $entry pins]]]
    continue
  }
  incr taps
  set tap_net [odb::dbNet_create $block "eco03.tap_$taps"]
  set tap [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "eco03.tap_buffer_$taps"]
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  foreach load [dict get $entry pins] {
    lassign $load name pin
    set iterm [[dict get $added [escaped $name]] findITerm $pin]
    $iterm disconnect
    $iterm connect $tap_net
  }
  dict set added "eco03.tap_buffer_$taps" $tap
  dict set changed "eco03.tap_$taps" 1
  puts $report [format "tap %-28s slack %6.1f ps, %d new loads" [$net getName] $slack \
    [llength [dict get $entry pins]]]
}

# a cell's own metal on M1 to M2, its pins and obstructions placed as the cell stands
proc placed_box {inst box} {
  set master [$inst getMaster]
  lassign [$inst getLocation] ox oy
  set width [$master getWidth]
  set height [$master getHeight]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set y1 [$box yMin]
  set y2 [$box yMax]
  switch [$inst getOrient] {
    R0 { return [list [expr {$ox + $x1}] [expr {$oy + $y1}] [expr {$ox + $x2}] [expr {$oy + $y2}]] }
    MX { return [list [expr {$ox + $x1}] [expr {$oy + $height - $y2}] [expr {$ox + $x2}] [expr {$oy + $height - $y1}]] }
    MY { return [list [expr {$ox + $width - $x2}] [expr {$oy + $y1}] [expr {$ox + $width - $x1}] [expr {$oy + $y2}]] }
    R180 { return [list [expr {$ox + $width - $x2}] [expr {$oy + $height - $y2}] [expr {$ox + $width - $x1}] \
      [expr {$oy + $height - $y1}]] }
    default { error "eco03: [$inst getName] stands in orientation [$inst getOrient]" }
  }
}
proc cell_metal {inst} {
  set placed {}
  set boxes {}
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  lappend boxes {*}[[$inst getMaster] getObstructions]
  foreach box $boxes {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M1 V1 M2}} {
      lappend placed [placed_box $inst $box]
    }
  }
  return $placed
}

# held wire shapes of a net on M1 and M2, vias down to them included
proc low_shapes {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in {M1 M2}} {
      lappend found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $found
}

# targets: a cloned cell stands beside its sibling, which has its clock leaf, its loads and its inputs near;
# any other new cell at the middle of its start neighbours, through new cells where it has none; clock, scan
# and large nets say nothing of where a cell belongs
set skip_pins {CLK SE SI}
set targets {}
set sibling_of {}
foreach entry [dict get $edits instances] {
  if {[dict get $entry sibling] ni {"" null None}} {
    dict set targets [[dict get $added [escaped [dict get $entry name]]] getName] [centre [inst_of [dict get $entry sibling]]]
    dict set sibling_of [escaped [dict get $entry name]] 1
  }
}
for {set pass 0} {$pass < 6} {incr pass} {
  dict for {name inst} $added {
    if {[dict exists $sibling_of $name]} continue
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in $skip_pins} continue
      if {[llength [$net getITerms]] > 24} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $added [$neighbour getName]]} {
          if {![dict exists $targets [$neighbour getName]]} continue
          lassign [dict get $targets [$neighbour getName]] nx ny
        } else {
          lassign [centre $neighbour] nx ny
        }
        set x [expr {$x + $nx}]
        set y [expr {$y + $ny}]
        incr count
      }
    }
    if {$count} {
      dict set targets $name [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
# a tap buffer stands beside its thin net's driver, so that the thin net gains a stub at its root and the new
# net carries the distance
dict for {name inst} $added {
  if {![string match eco03.tap_buffer_* $name]} continue
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set targets $name [centre [$iterm getInst]]
    }
  }
}
dict for {name inst} $added {
  if {![dict exists $targets $name]} {
    error "eco03: $name has no neighbour to be placed by"
  }
  lassign [dict get $targets $name] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# the start is filled: every filler leaves, every start cell is locked, the new cells alone are legalized,
# and each filler comes back to its place unless a new cell now covers it; the gaps left beside the new
# cells get fillers of their own
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement

# a new cell on the held M1 or M2 wiring of a thin net would have that net routed again: such a cell is moved
# on by a blockage over its site, at most four times
set thin_shapes {}
foreach name $thin_nets {
  foreach box [low_shapes [$block findNet $name]] {
    lappend thin_shapes $box
  }
}
set blockages {}
set spacing [expr {round(0.018 * $dbu)}]
for {set round 0} {$round < 4} {incr round} {
  set hit {}
  dict for {name inst} $added {
    set cell_box [$inst getBBox]
    foreach shape $thin_shapes {
      lassign $shape x1 y1 x2 y2
      if {$x1 >= [$cell_box xMax] || $x2 <= [$cell_box xMin] || $y1 >= [$cell_box yMax] || $y2 <= [$cell_box yMin]} continue
      foreach metal [cell_metal $inst] {
        lassign $metal left bottom right top
        if {$x1 < $right + $spacing && $x2 > $left - $spacing && $y1 < $top + $spacing && $y2 > $bottom - $spacing} {
          dict set hit $name $inst
          break
        }
      }
      if {[dict exists $hit $name]} break
    }
  }
  puts $report "placement round $round: [dict size $hit] new cells on a thin net's wiring"
  if {![dict size $hit]} break
  dict for {name inst} $hit {
    set cell_box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
  }
  detailed_placement
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

dict for {name inst} $added {
  lassign [dict get $targets $name] x y
  lassign [$inst getLocation] px py
  set box [$inst getBBox]
  puts $report [format "cell %-58s %-24s at %8.3f %8.3f, %5.2f um from its target" $name [[$inst getMaster] getName] \
    [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] \
    [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]]
}

set covered {}
dict for {name inst} $added {
  set box [$inst getBBox]
  lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set top [expr {$y + [$master getHeight]}]
  set hit 0
  foreach box $covered {
    lassign $box left bottom box_right box_top
    if {$x < $box_right && $right > $left && $y < $box_top && $top > $bottom} {
      set hit 1
      break
    }
  }
  if {$hit} {
    lappend removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setSourceType DIST
  $inst setPlacementStatus PLACED
}
# a gap beside a cell of another threshold flavour takes that flavour's filler, which keeps the implant whole
filler_placement -prefix ECO03_FILL_ $::env(FILL_CELLS)
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

# supply pins of the new cells and of the fillers put back, as the grid script connects them
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set handle [open $::env(ECO_FILLERS) w]
foreach name [lsort $removed] {
  puts $handle $name
}
close $handle
set refill [llength [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] ECO03_FILL_*]]
puts $report "fillers removed under new cells: [llength $removed], gap fillers added: $refill"

# scan: each new flop goes ahead of the nearest start flop on a chain of its own clock
source $::env(ECO_CHAIN_MAP)
set chain_map $data
set chain_clock {}
foreach chain [dict get $chain_map chains] {
  dict set chain_clock [dict get $chain index] [dict get $chain clock]
}
set candidates {}
set thin 0
dict for {name index} [dict get $chain_map flops] {
  # spare flops stay as they are, chain connections included, for changes after the base masks
  if {[string match spare.* $name]} continue
  # a flop's scan input is its neighbour's output, which the new flop takes over and which is routed anew:
  # a flop whose scan input carries a thin path is passed over
  set inst [inst_of $name]
  if {[dict get $si_slack [$inst getName]] < $::env(ECO_TAP_SLACK)} {
    incr thin
    continue
  }
  lappend candidates [list $inst $index]
}
puts $report "scan: [llength $candidates] flops can take a new flop ahead of them, $thin passed over for a thin path"

# a new flop's clock is its sibling's, which the chain map gives
foreach entry [dict get $edits instances] {
  if {[dict get $entry kind] ne "register"} continue
  set inst [dict get $added [escaped [dict get $entry name]]]
  set clock [dict get $chain_clock [dict get $chain_map flops [dict get $entry sibling]]]
  lassign [centre $inst] x y
  set best {}
  foreach candidate $candidates {
    lassign $candidate flop index
    if {[dict get $chain_clock $index] ne $clock} continue
    lassign [centre $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $flop $index]
    }
  }
  lassign $best distance flop index
  set scan_net [[$flop findITerm SI] getNet]
  [$inst findITerm SI] connect $scan_net
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect [[$inst findITerm QN] getNet]
  dict set changed [$scan_net getName] 1
  dict set lost [$scan_net getName] 1
  lappend candidates [list $inst $index]
  puts $report [format "scan %-58s chain %d (%s) ahead of %s, %.2f um" [$inst getName] $index $clock [$flop getName] \
    [expr {$distance / $dbu}]]
}

# a held wire or via on M1 or M2 over a new cell's own metal, which reaches M2 in the flops, would short to
# it: such nets lose their wires and are routed again, with the changed nets; boxes go in buckets of 2 um, so
# that each shape meets only the boxes near it
set boxes {}
set bucket [expr {2 * $dbu}]
# the cell's own M1 to M2, its pins and obstructions placed as the cell stands, and the spacing round it
set halo [expr {round(0.018 * $dbu)}]
dict for {name inst} $added {
  foreach placed [cell_metal $inst] {
    lassign $placed left bottom right top
    set near [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
    lassign $near left bottom right top
    for {set gx [expr {$left / $bucket}]} {$gx <= $right / $bucket} {incr gx} {
      for {set gy [expr {$bottom / $bucket}]} {$gy <= $top / $bucket} {incr gy} {
        dict lappend boxes $gx,$gy $near
      }
    }
  }
}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set overhead {}
foreach net [expr {$::env(ECO_OVERHEAD) ? [$block getNets] : {}}] {
  if {[dict exists $changed [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $walker begin $wire
  set hit 0
  while {!$hit && [$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {M1 M2}} continue
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    for {set gx [expr {$x1 / $bucket}]} {!$hit && $gx <= $x2 / $bucket} {incr gx} {
      for {set gy [expr {$y1 / $bucket}]} {!$hit && $gy <= $y2 / $bucket} {incr gy} {
        if {![dict exists $boxes $gx,$gy]} continue
        foreach box [dict get $boxes $gx,$gy] {
          lassign $box left bottom right top
          if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
            set hit 1
            break
          }
        }
      }
    }
  }
  if {$hit} {
    dict set changed [$net getName] 1
    lappend overhead [$net getName]
  }
}
puts $report "held nets with M1 or M2 wiring or vias on a new cell's metal, routed again: [llength $overhead]"

source $::env(FLOW_DIR)/eco03_grid.tcl

# a net that gained a pin keeps its wires for the router to extend; one that lost a pin, whose wires would
# end in the air, and a held net that must make way lose them
set handle [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $changed]] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL" && ($name in $overhead || $name in $grid_released || [dict exists $lost $name])} {
    odb::dbWire_destroy $wire
  }
  puts $handle $name
}
close $handle
# held nets routed again for the stage's own reasons, which the prune after the route leaves out of the list
# when they come back as they were
set handle [open $::env(ECO_REROUTED) w]
foreach name [lsort -unique [concat $overhead $grid_released]] {
  puts $handle $name
}
close $handle

set handle [open $::env(ECO_ADDED) w]
dict for {name inst} $added {
  puts $handle [$inst getName]
}
puts $handle ECO03_FILL_*
close $handle
set handle [open $::env(ECO_SINKS) w]
foreach entry [dict get $edits instances] {
  if {[dict get $entry kind] eq "register"} {
    puts $handle [[dict get $added [escaped [dict get $entry name]]] getName]
  }
}
close $handle
set handle [open $::env(ECO_THIN_NETS) w]
foreach name $thin_nets {
  if {![dict exists $changed $name]} {
    puts $handle $name
  }
}
close $handle
puts $report "held nets on paths with less than $::env(ECO_THIN_SLACK) ps at the slow corner, never freed by a route:\
  [llength $thin_nets]"
puts $report "cells added: [dict size $added] (taps $taps), new loads moved to a copy of a thin net: $copied, nets changed: [dict size $changed]"
close $report
puts "eco03: [dict size $added] cells added, [llength $removed] fillers removed, [dict size $changed] nets changed"

write_def $::env(ECO_PATCHED_DEF)
