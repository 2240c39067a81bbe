estimate_parasitics -placement

if {![info exists place_report_name]} {
  set place_report_name place_timing.txt
}
set report [open $::env(REPORTS_DIR)/$place_report_name w]
foreach clock [list $::env(SCAN_CORE_CLOCK) $::env(SCAN_FABRIC_CLOCK)] {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -to [get_clocks $clock]]
  if {$paths eq {}} {
    error "no timed path ends on $clock"
  }
  set worst [get_property [lindex $paths 0] slack]
  puts $report "clock $clock worst_setup_ps [format %.1f $worst]"
  puts "placed timing ($place_report_name): worst $clock setup slack [format %.1f $worst] ps at slow"
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set depth 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        incr depth
      }
    }
    set units {}
    foreach point [list $start $end] {
      lappend units [expr {[regexp {^([^./]+)[./]} $point -> unit] ? $unit : "port"}]
    }
    puts $report [format "  %8.1f ps  depth %2d  %-24s %s -> %s" [get_property $path slack] $depth [join $units " to "] $start $end]
  }
}
puts $report "tns_ps [format %.1f [total_negative_slack -max]]"

# failing endpoints by the units at their two ends
set failing [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
foreach path $failing {
  set pair {}
  foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
    set name [get_full_name $point]
    lappend pair [expr {[regexp {^([^./]+)[./]} $name -> unit] ? $unit : "port"}]
  }
  set pair [join $pair " to "]
  if {![info exists by_pair($pair)]} {
    set by_pair($pair) [list 0 0.0]
  }
  lassign $by_pair($pair) count worst
  set by_pair($pair) [list [incr count] [expr {min($worst, [get_property $path slack])}]]
}
puts $report "failing_endpoints [llength $failing]"
foreach pair [lsort [array names by_pair]] {
  lassign $by_pair($pair) count worst
  puts $report [format "  %-26s %6d endpoints, worst %7.1f ps" $pair $count $worst]
}

# utilization of each band, and the share of each unit's named cells inside its band
source $::env(FLOORPLAN_DATA)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::floorplan(core) core_left core_bottom core_right core_top
set bands $::floorplan(bands)
foreach band $bands {
  set cell_area($band) 0.0
  foreach unit $::floorplan(units,$band) {
    set home($unit) $band
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set where ""
  foreach band $bands {
    lassign $::floorplan(band,$band) bottom top
    if {$y >= $bottom && $y < $top} {
      set where $band
    }
  }
  if {[$master isBlock]} {
    continue
  }
  if {$where ne ""} {
    set cell_area($where) [expr {$cell_area($where) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  if {[regexp {^([^./]+)[./]} [$inst getName] -> unit] && [info exists home($unit)]} {
    incr named($unit)
    if {$where eq $home($unit)} {
      incr inside($unit)
    }
  }
}
foreach band $bands {
  lassign $::floorplan(band,$band) bottom top
  set free [expr {($core_right - $core_left) * ($top - $bottom)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set low [expr {max([$box yMin] / double($dbu), $bottom)}]
      set high [expr {min([$box yMax] / double($dbu), $top)}]
      if {$high > $low} {
        set free [expr {$free - ($high - $low) * [$box dx] / double($dbu)}]
      }
    }
  }
  set line [format "band %s y %.1f to %.1f utilization %.1f%%" $band $bottom $top [expr {100.0 * $cell_area($band) / $free}]]
  foreach unit $::floorplan(units,$band) {
    if {[info exists named($unit)]} {
      append line [format "  %s %.0f%%" $unit [expr {100.0 * [expr {[info exists inside($unit)] ? $inside($unit) : 0}] / $named($unit)}]]
    }
  }
  puts $report $line
  puts "placed $line"
}
close $report
