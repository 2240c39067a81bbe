# island sites that keep every point of a band's open area near an island: the farthest-point choice over a 1 um
# grid of free points, then each site moved toward the farthest point of the area that it serves, in shrinking
# steps, keeping the set whose farthest point is nearest; each site ends on a free grid point
proc island_sites {left bottom right top count keepouts} {
  # sites keep 4 um from the band's edges: on a band placed at 70% legalization spread one island of the third
  # floorplan 3.5 um over its band's edge
  set bottom [expr {$bottom + 2.5}]
  set top [expr {$top - 2.5}]
  set step 1.0
  set points {}
  for {set y [expr {$bottom + $step / 2.0}]} {$y < $top} {set y [expr {$y + $step}]} {
    for {set x [expr {$left + $step / 2.0}]} {$x < $right} {set x [expr {$x + $step}]} {
      if {[free_point $x $y $keepouts]} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] < $count} {
    error "spares: [llength $points] free points for $count islands"
  }

  # farthest-point start from the point nearest the centroid
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set centre_x [expr {$sum_x / [llength $points]}]
  set centre_y [expr {$sum_y / [llength $points]}]
  set best {}
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $point]
    }
  }
  set sites [list [lindex $best 1]]
  set nearest {}
  foreach point $points {
    lappend nearest [expr {hypot([lindex $point 0] - [lindex $sites 0 0], [lindex $point 1] - [lindex $sites 0 1])}]
  }
  while {[llength $sites] < $count} {
    set far 0
    for {set i 1} {$i < [llength $points]} {incr i} {
      if {[lindex $nearest $i] > [lindex $nearest $far]} {
        set far $i
      }
    }
    set site [lindex $points $far]
    lappend sites $site
    set updated {}
    foreach point $points distance $nearest {
      lappend updated [expr {min($distance, hypot([lindex $point 0] - [lindex $site 0], [lindex $point 1] - [lindex $site 1]))}]
    }
    set nearest $updated
  }

  # refinement toward each site's farthest point
  set best_sites $sites
  set best_reach 1e9
  for {set round 1} {$round <= 60} {incr round} {
    set farthest [lrepeat $count -1.0]
    set target [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set owner 0
      set distance 1e9
      for {set k 0} {$k < $count} {incr k} {
        set d [expr {hypot($x - [lindex $sites $k 0], $y - [lindex $sites $k 1])}]
        if {$d < $distance} {
          set distance $d
          set owner $k
        }
      }
      if {$distance > [lindex $farthest $owner]} {
        lset farthest $owner $distance
        lset target $owner $point
      }
    }
    set reach [tcl::mathfunc::max {*}$farthest]
    if {$reach < $best_reach} {
      set best_reach $reach
      set best_sites $sites
    }
    set moved {}
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $sites $k] x y
      if {[lindex $target $k] eq {}} {
        lappend moved [list $x $y]
        continue
      }
      lassign [lindex $target $k] far_x far_y
      lappend moved [list [expr {$x + ($far_x - $x) / ($round + 1.0)}] [expr {$y + ($far_y - $y) / ($round + 1.0)}]]
    }
    set sites $moved
  }

  # onto the nearest free point, each site on a point of its own
  set chosen {}
  foreach site $best_sites {
    set best {}
    foreach point $points {
      if {[lsearch -exact $chosen $point] >= 0} {
        continue
      }
      set distance [expr {hypot([lindex $point 0] - [lindex $site 0], [lindex $point 1] - [lindex $site 1])}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $point]
      }
    }
    lappend chosen [lindex $best 1]
  }
  puts [format "spares: %d sites, farthest open point %.1f um from its site" $count $best_reach]
  return [lsort -real -index 0 [lsort -real -decreasing -index 1 $chosen]]
}
