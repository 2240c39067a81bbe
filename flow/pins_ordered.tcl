source $::env(FLOORPLAN_DATA)

# Release 2.0's signal pins: each on its edge of the specification in release 1.0's order (PIN_ORDER_FROM, 1.0's
# place_pin commands), spread over this outline. North and south pins keep their share of the edge's width. The
# descriptors, in the west region beside the context unit, and the output stream, in the east region beside the
# frame builder (the regions that pins.tcl gives on any floorplan), keep their spacing and their distance from the
# top of their region, since both groups lie packed at the top of 1.0's. Every pin sits on a routing track, two
# tracks at least from its neighbour.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# release 1.0's die, and the regions that pins.tcl gave its descriptors (band B from 249.86, below the packet-number
# memory at 297.54) and its output stream (band D2 from 6.16, below the H memory, to 110.59)
set old_width 73.71
set old_height 351.27
set old_region(west) {249.86 295.54}
set old_region(east) {6.16 110.59}

# tracks of M4 and M5: 48 nm apart from 12 nm (the flow sources this file inside a procedure)
set ::track_offset 0.012
set ::track_pitch 0.048
set least_step [expr {2 * $::track_pitch}]
proc on_track {value} {
  return [expr {$::track_offset + round(($value - $::track_offset) / $::track_pitch) * $::track_pitch}]
}

lassign $::floorplan(band,B) b_bottom b_top
lassign $::floorplan(macro,pn) name pn_x pn_y
lassign $::floorplan(band,D2) d2_bottom d2_top
lassign $::floorplan(macro,h) name h_x h_y
set new_region(west) [list [expr {$b_bottom + 2.0}] [expr {$pn_y - 2.0}]]
set new_region(east) [list [expr {$d2_bottom + 4.0}] [expr {min($d2_top, $h_y) - 2.0}]]

set source [open $::env(PIN_ORDER_FROM)]
set pins {}
while {[gets $source line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^place_pin -pin_name \{?([^ \}]+)\}? -layer (M[45]) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} \
      $line -> pin layer x y size_x size_y]} {
    error "pins: unparsed line in $::env(PIN_ORDER_FROM): $line"
  }
  if {$layer eq "M5"} {
    set edge [expr {$y < $old_height / 2.0 ? "south" : "north"}]
    set along $x
  } else {
    set edge [expr {$x < $old_width / 2.0 ? "west" : "east"}]
    set along $y
  }
  lappend pins [list $edge $along $pin $layer $size_x $size_y]
}
close $source

set placed 0
foreach edge {north south west east} {
  set previous -1e9
  set last_pin {}
  foreach entry [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $entry edge along pin layer size_x size_y
    if {$edge eq "north" || $edge eq "south"} {
      set target [expr {$along * $die_width / $old_width}]
    } else {
      lassign $old_region($edge) old_low old_high
      lassign $new_region($edge) new_low new_high
      set target [expr {$along + $new_high - $old_high}]
    }
    set position [expr {max([on_track $target], $previous + $least_step)}]
    set position [on_track $position]
    set previous $position
    switch $edge {
      north { set location [list $position [expr {$die_height - $size_y / 2.0}]] }
      south { set location [list $position [expr {$size_y / 2.0}]] }
      west { set location [list [expr {$size_x / 2.0}] $position] }
      east { set location [list [expr {$die_width - $size_x / 2.0}] $position] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size [list $size_x $size_y]
    incr placed
    set last_pin $pin
  }
  # the last pin of an edge must stay on it
  set limit [expr {$edge eq "north" || $edge eq "south" ? $die_width : $die_height}]
  if {$previous > $limit - 0.5} {
    error "pins: $last_pin runs off the $edge edge at $previous um"
  }
  if {$edge eq "west" || $edge eq "east"} {
    lassign $new_region($edge) new_low new_high
    if {$previous > $new_high + 1.0} {
      error "pins: the $edge pins end at $previous um, beyond their region's $new_high um"
    }
    set first [lindex [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] 0 1]
    if {$first + $new_high - [lindex $old_region($edge) 1] < $new_low - 1.0} {
      error "pins: the $edge pins start below their region's $new_low um"
    }
  }
}

# every signal port placed
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    error "pins: port [$bterm getName] has no place"
  }
}
puts "pins: $placed pins placed in release 1.0's order on each edge"
