estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/place_timing.txt w]
foreach clock [list $::env(SCAN_CORE_CLOCK) $::env(SCAN_FABRIC_CLOCK)] {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -to [get_clocks $clock]]
  if {$paths eq {}} {
    error "no timed path ends on $clock"
  }
  set worst [get_property [lindex $paths 0] slack]
  puts $report "clock $clock worst_setup_ps [format %.1f $worst]"
  puts "placed timing: worst $clock setup slack [format %.1f $worst] ps at slow"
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
close $report
