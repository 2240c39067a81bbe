source $::env(FLOORPLAN_DATA)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# island contents: kind, master, count
# the cipher ring and GHASH are fixed datapaths, whose likely changes are timing fixes and single gates, so
# their islands are smaller and keep pin density down in the ring's crowded S-box columns
set island_gates(control) {
  inv INVx2 2
  buf BUFx4 1
  nand2 NAND2x1 1
  nor2 NOR2x1 2
  nor3 NOR3x1 1
  and2 AND2x2 1
  and3 AND3x1 1
  and4 AND4x1 1
  or4 OR4x1 1
  ao21 AO21x1 2
  ao22 AO22x1 2
  oai22 OAI22x1 2
  xor2 XOR2x1 1
}
set island_gates(datapath) {
  inv INVx2 2
  buf BUFx4 2
  nand2 NAND2x1 1
  nor2 NOR2x1 1
  ao21 AO21x1 1
  ao22 AO22x1 1
  oai22 OAI22x1 1
  xor2 XOR2x1 1
}
set flop_master SDFHx1
set tie_master TIELOx1

# islands and flops an island, by band
set band_islands {A 18 B 10 C 6 D1 6 D2 14}
set band_mix {A control B control C datapath D1 datapath D2 control}
set band_flops {A 2 B 1 C 1 D1 1 D2 1}

# a release's own mix and counts, where it revises this plan
if {[info exists ::env(SPARE_MIX)] && $::env(SPARE_MIX) ne ""} {
  source $::env(SPARE_MIX)
}

# the flops of band A's two islands nearest the fabric registers take fabric_clk
set fabric_islands 2

proc master_of {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "spares: no master ${name}_ASAP7_75t_R"
  }
  return $master
}

proc clock_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net on clock port $port"
  }
  return [$bterm getNet]
}

# logic area of each band: its rectangle less every macro with its halo
lassign $::floorplan(core) core_left core_bottom core_right core_top
lassign $::floorplan(halo) halo_x halo_y
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $halo_x - 1.0}] [expr {[$box yMin] / double($dbu) - $halo_y - 1.0}] \
      [expr {[$box xMax] / double($dbu) + $halo_x + 1.0}] [expr {[$box yMax] / double($dbu) + $halo_y + 1.0}]]
  }
}

proc free_point {x y keepouts} {
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 0
    }
  }
  return 1
}

# island sites: a lattice of falling pitch until it holds enough free points, thinned by farthest-point choice
proc island_sites {left bottom right top count keepouts} {
  set width [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  set pitch [expr {sqrt($width * $height / double($count))}]
  while {1} {
    set points {}
    set columns [expr {max(1, int($width / $pitch))}]
    set rows [expr {max(1, int($height / $pitch))}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$left + ($column + 0.5) * $width / $columns}]
        set y [expr {$bottom + ($row + 0.5) * $height / $rows}]
        if {[free_point $x $y $keepouts]} {
          lappend points [list $x $y]
        }
      }
    }
    if {[llength $points] >= $count} {
      break
    }
    set pitch [expr {$pitch * 0.95}]
  }
  set centre_x [expr {($left + $right) / 2.0}]
  set centre_y [expr {($bottom + $top) / 2.0}]
  set chosen {}
  set best {}
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $point]
    }
  }
  lappend chosen [lindex $best 1]
  while {[llength $chosen] < $count} {
    set best {}
    foreach point $points {
      set nearest 1e9
      foreach other $chosen {
        set nearest [expr {min($nearest, hypot([lindex $point 0] - [lindex $other 0], [lindex $point 1] - [lindex $other 1]))}]
      }
      if {$best eq {} || $nearest > [lindex $best 0]} {
        set best [list $nearest $point]
      }
    }
    lappend chosen [lindex $best 1]
  }
  return [lsort -real -index 0 [lsort -real -decreasing -index 1 $chosen]]
}

# a release's own choice of sites, where it replaces the lattice
if {[info exists ::env(SPARE_SITES)] && $::env(SPARE_SITES) ne ""} {
  source $::env(SPARE_SITES)
}

# cells of an island in two rows from its site, legalized with the rest by detailed placement
proc place_cell {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

set fabric_x 0.0
set fabric_y 0.0
set fabric_count 0
set fabric_root [clock_net fabric_clk]
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && [regexp {^u_(ahb|cdc)[.]} [$inst getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [$clock getName] eq [$fabric_root getName]} {
      set box [$inst getBBox]
      set fabric_x [expr {$fabric_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set fabric_y [expr {$fabric_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      incr fabric_count
    }
  }
}
if {$fabric_count == 0} {
  error "spares: no fabric register found on the fabric_clk net"
}
set fabric_x [expr {$fabric_x / $fabric_count}]
set fabric_y [expr {$fabric_y / $fabric_count}]

set scan_enable [$block findNet scan_en]
set row_height 0.27
set counts {}
set report [open $::env(REPORTS_DIR)/spares.txt w]
foreach band $::floorplan(bands) {
  lassign $::floorplan(band,$band) band_bottom band_top
  set sites [island_sites [expr {$core_left + 2.0}] [expr {$band_bottom + 1.5}] [expr {$core_right - 2.0}] \
    [expr {$band_top - 1.5}] [dict get $band_islands $band] $keepouts]

  # fabric flops go to the band A islands nearest the fabric registers
  set fabric_sites {}
  if {$band eq "A"} {
    set by_distance [lsort -real -index 0 [lmap site $sites {
      list [expr {hypot([lindex $site 0] - $fabric_x, [lindex $site 1] - $fabric_y)}] $site
    }]]
    foreach entry [lrange $by_distance 0 [expr {$fabric_islands - 1}]] {
      lappend fabric_sites [lindex $entry 1]
    }
  }

  set index 0
  foreach site $sites {
    lassign $site site_x site_y
    set island [format "%s_%02d" $band $index]
    incr index

    set tie [odb::dbInst_create $block [master_of $tie_master] spare.$island.tie_lo]
    set tie_net [odb::dbNet_create $block spare.$island.tie]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1

    set cells [list $tie]
    foreach {kind master count} $island_gates([dict get $band_mix $band]) {
      for {set k 0} {$k < $count} {incr k} {
        set gate [odb::dbInst_create $block [master_of $master] spare.$island.${kind}_$k]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        $gate setDoNotTouch 1
        lappend cells $gate
        dict incr counts "$band $kind"
      }
    }

    # flops stay free of dont_touch, so the tree builder can hang them on their nearest leaf
    set clock core_clk
    if {[lsearch -exact $fabric_sites $site] >= 0} {
      set clock fabric_clk
    }
    for {set k 0} {$k < [dict get $band_flops $band]} {incr k} {
      set flop [odb::dbInst_create $block [master_of $flop_master] spare.$island.flop_$k]
      [$flop findITerm D] connect $tie_net
      [$flop findITerm CLK] connect [clock_net $clock]
      [$flop findITerm SE] connect $scan_enable
      lappend cells $flop
      dict incr counts "$band flop"
      if {$clock eq "fabric_clk"} {
        dict incr counts "$band fabric flop"
      }
    }

    # the tie net is closed to the optimizer once every input is on it
    $tie_net setDoNotTouch 1

    set width 0.0
    foreach cell $cells {
      set width [expr {$width + [[$cell getMaster] getWidth] / double($dbu)}]
    }
    set x [expr {$site_x - $width / 4.0}]
    set start_x $x
    set y $site_y
    foreach cell $cells {
      set cell_width [expr {[[$cell getMaster] getWidth] / double($dbu)}]
      if {$x + $cell_width > $start_x + $width / 2.0 + 0.5 && $y == $site_y} {
        set x $start_x
        set y [expr {$site_y - $row_height}]
      }
      place_cell $cell $x $y
      set x [expr {$x + $cell_width}]
    }
    puts $report [format "island %-6s at %7.2f %7.2f  %2d cells  flops on %s" $island $site_x $site_y [llength $cells] $clock]
  }
}

set total_gates 0
set total_flops 0
dict for {key count} $counts {
  puts $report "count $key $count"
  if {[lindex $key 1] eq "flop" && [llength $key] == 2} {
    incr total_flops $count
  } elseif {[llength $key] == 2} {
    incr total_gates $count
  }
}
puts $report "spares: $total_gates gates and $total_flops flops"
close $report
puts "spares: $total_gates gates and $total_flops flops in [llength [dict keys $band_islands]] bands"
