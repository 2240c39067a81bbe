source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RECOVER_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/parasitics.tcl
set ::clock_tree_built 1

# one mode a session: func makes the swaps, shift takes back what scan shift cannot keep, and final
# applies the list once more to the closed database, checks it and writes the recovered layout
set step $::env(RECOVER_STEP)
if {$step ni {func shift final}} {
  error "recover: RECOVER_STEP is func, shift or final, not $step"
}
set ::sdc [expr {$step eq "shift" ? $::env(BACKEND_SHIFT_SDC) : $::env(BACKEND_SDC)}]
set ::setup_margin $::env(RECOVER_SETUP_MARGIN)

# ends named for a later ECO keep a floor of their own
set ::eco_ends [expr {[info exists ::env(RECOVER_ECO_ENDS)] ? $::env(RECOVER_ECO_ENDS) : {}}]
set ::eco_margin [expr {[llength $::eco_ends] ? $::env(RECOVER_ECO_MARGIN) : 0}]
set ::hold_margin $::env(HOLD_SLACK_MARGIN)
restore_constraints $::sdc

# a swap changes no wire, so sign-off's extraction of the closed DEF holds for every step; the timer takes the
# pin loads of each new flavour from Liberty
read_parasitics $::env(RECOVER_SPEF)
set report [open $::env(REPORTS_DIR)/recover_$step.rpt w]

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { return $vt }
  return ""
}

proc twin {master vt} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$vt"
}

proc ps {value} {
  if {[string is double -strict $value]} { return [format %.1f $value] }
  return $value
}

proc escaped {name} {
  regsub -all {([][])} $name {\\\1}
}

proc worst {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

proc output_slack {cell} {
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $slack} { set slack $value }
  }
  return $slack
}

# the latest arrival at a cell's outputs less the latest at its inputs stands in for its slowest arc, which the
# timer reads far more slowly
proc cell_delay {cell} {
  set arrivals {input {} output {}}
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      # an untimed pin (behind a constant) reads an infinite arrival, which is no delay
      if {[string is double -strict $value] && abs($value) < 1e15} { dict lappend arrivals $direction $value }
    }
  }
  if {![llength [dict get $arrivals input]] || ![llength [dict get $arrivals output]]} { return 0.0 }
  expr {[tcl::mathfunc::max {*}[dict get $arrivals output]] - [tcl::mathfunc::max {*}[dict get $arrivals input]]}
}

proc footprint {master} {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} { return "" }
  list [$found getWidth] [$found getHeight] [lsort [lmap term [$found getMTerms] { $term getName }]]
}

# cells that keep their flavour
# flops, clock gates and every cell with a pin in the clock network keep the registers and the tree as closed;
# tap, fill, decap and tie cells are left as placed
set ::sequential {}
proc held {cell} {
  set master [get_property $cell ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} $master]} { return "tap, fill, decap or tie" }
  if {![dict exists $::sequential $master]} {
    dict set ::sequential $master [get_property [lindex [get_lib_cells */$master] 0] is_sequential]
  }
  if {[dict get $::sequential $master]} { return "flop, latch or clock gate" }
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} { return "on a clock net" }
  }
  set inst [sta::sta_to_db_inst $cell]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "on a clock net" }
  }
  if {[$inst isDoNotTouch]} { return "dont_touch" }
  return ""
}

# timing floors
# an end keeps the margin, or the slack that it had on the closed database where that was less
proc setup_floor {pin} {
  foreach pattern $::eco_ends {
    if {[string match $pattern $pin]} { return $::eco_margin }
  }
  return $::setup_margin
}

proc timing_ends {} {
  set found {max {} min {}}
  foreach {delay margin} [list max [expr {max($::setup_margin, $::eco_margin)}] min $::hold_margin] {
    foreach end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {$delay eq "max" && [llength $::eco_ends] && $slack >= [setup_floor $pin]} continue
      if {![dict exists $found $delay $pin] || $slack < [lindex [dict get $found $delay $pin] 0]} {
        dict set found $delay $pin [list $slack $end]
      }
    }
  }
  return $found
}

proc timing_misses {} {
  set misses {}
  dict for {delay ends} [timing_ends] {
    set margin [expr {$delay eq "max" ? $::setup_margin : $::hold_margin}]
    dict for {pin found} $ends {
      set floor [expr {$delay eq "max" ? [setup_floor $pin] : $margin}]
      if {[dict exists $::closed_timing $delay $pin]} {
        set floor [expr {min($floor, [dict get $::closed_timing $delay $pin])}]
      }
      if {[lindex $found 0] < $floor - 0.001} { lappend misses [list $delay [lindex $found 1]] }
    }
  }
  return $misses
}

# slew and capacitance limits
# a pin over its limit on the closed database may stay over, but by no more than it was
proc limit_violations {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -digits 3 }
  set found {}
  set kind ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Pin *" $line] || [string match "--*" $line]} continue
    if {$line in {"max slew" "max capacitance"}} {
      set kind $line
      continue
    }
    if {$kind ne "" && [regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)$} $line -> pin value]} {
      dict set found "$kind $pin" $value
      continue
    }
    error "recover: unparsed line in the limit report: $line"
  }
  return $found
}

proc limit_misses {closed} {
  set misses {}
  dict for {key value} [limit_violations] {
    if {![dict exists $closed $key] || $value > [dict get $closed $key] + 0.001} { lappend misses [lindex $key end] }
  }
  return $misses
}

proc lifted_violations {} {
  lift_scan_constants
  set found [limit_violations]
  restore_constraints $::sdc
  return $found
}

# swaps that a miss takes back
# a pool maps each cell to its master before the swap and the leakage that the swap saves per ps. A setup miss gives
# back the poorest swap on its path. A cell's output slew is the worst over all its inputs, so a path also slows where
# a swapped cell drives a side input of a cell on it, and a path with no swap on it gives back the swapped cells that
# drive or load its cells' nets, up to two stages behind. A hold miss looks there first, since only lighter loads
# speed a path up. A slew or load miss gives back the swapped cells on its net and up to three stages behind it.
proc pool_near {insts pool stages} {
  set found {}
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set behind {}
    foreach inst $insts {
      foreach pin [get_pins -of_objects $inst] {
        set net [$pin net]
        if {$net eq "NULL"} continue
        set input [$pin is_load]
        foreach other [get_pins -of_objects $net] {
          if {[$other is_top_level_port]} continue
          set name [get_full_name [$other instance]]
          if {[dict exists $pool $name]} { dict set found $name 1 }
          if {$input && [$other is_driver]} { lappend behind [$other instance] }
        }
      }
    }
    set insts $behind
  }
  return [dict keys $found]
}

proc path_culprits {delay end pool} {
  set on_path {}
  set insts {}
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port] || [sta::is_clock $pin]} continue
    set name [get_full_name [$pin instance]]
    lappend insts [$pin instance]
    if {[dict exists $pool $name]} { dict set on_path $name [lindex [dict get $pool $name] 1] }
  }
  if {$delay eq "max" && [dict size $on_path]} {
    return [lindex [lsort -real -stride 2 -index 1 $on_path] 0]
  }
  set near [lmap name [pool_near $insts $pool 2] { if {[dict exists $on_path $name]} continue; set name }]
  if {![llength $near]} { return [dict keys $on_path] }
  return $near
}

# a port over its limit has the cells on its net as culprits
proc limit_culprits {name pool} {
  set pin [get_pins -quiet [escaped $name]]
  if {[llength $pin]} {
    set insts [list [$pin instance]]
  } else {
    set port [get_ports -quiet [escaped $name]]
    if {![llength $port]} { error "recover: $name over a limit is neither a pin nor a port" }
    set insts [lmap other [get_pins -of_objects [get_nets -of_objects $port]] {
      if {[$other is_top_level_port]} continue
      $other instance
    }]
  }
  pool_near $insts $pool 3
}

proc take_back {names pool_var} {
  upvar $pool_var pool
  foreach name $names {
    replace_cell [dict get $::cells $name] [lindex [dict get $pool $name] 0]
    dict unset pool $name
  }
}

# the whole pool goes back only where no culprit is found
proc settle {pool_var {lifted 0}} {
  upvar $pool_var pool
  set count 0
  while 1 {
    if {$lifted} { lift_scan_constants }
    set misses 0
    set undo {}
    if {!$lifted} {
      foreach miss [timing_misses] {
        incr misses
        foreach name [path_culprits {*}$miss $pool] { dict set undo $name 1 }
      }
    }
    foreach pin [limit_misses [expr {$lifted ? $::closed_lifted : $::closed_limits}]] {
      incr misses
      foreach name [limit_culprits $pin $pool] { dict set undo $name 1 }
    }
    if {$lifted} { restore_constraints $::sdc }
    if {!$misses} { return $count }
    if {![dict size $pool]} {
      error "recover: $misses misses with no swap left to take back"
    }
    if {![dict size $undo]} { set undo $pool }
    incr count [dict size $undo]
    take_back [dict keys $undo] pool
  }
}

# slews come back by lifting the constants, and any swap taken back there changes the loads of timed paths again
proc settle_all {pool_var} {
  upvar $pool_var pool
  set count [settle pool]
  while 1 {
    set lifted [settle pool 1]
    if {!$lifted} { return $count }
    incr count [expr {$lifted + [settle pool]}]
  }
}

proc read_list {file} {
  set swaps {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] name from to saving
    if {![dict exists $::cells $name] || [dict get $::closed_masters $name] ne $from} {
      error "recover: $file names $name as $from, which the closed database does not have"
    }
    dict set swaps $name [list $from $to $saving]
  }
  close $handle
  return $swaps
}

proc write_list {file} {
  set handle [open $file w]
  dict for {name cell} $::cells {
    set master [get_property $cell ref_name]
    set from [dict get $::closed_masters $name]
    if {$master ne $from} {
      puts $handle "$name\t$from\t$master\t[format %.4f [expr {[dict get $::leakage $from] - [dict get $::leakage $master]}]]"
    }
  }
  close $handle
}

# leakage at TT, in nW
set ::leakage {}
set table [open $::env(RECOVER_LEAKAGE)]
foreach line [split [read $table] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] master watts
  dict set ::leakage $master [expr {$watts * 1e9}]
}
close $table

# slews keep a margin under the kit's 320 ps limit, since a slower flavour weakens its driver, and this timer
# reads slews within 0.3 ps of sign-off (run record Correlation 01)
set_max_transition [expr {(1.0 - $::env(RECOVER_SLEW_MARGIN) / 100.0) * 320.0}] [current_design]

# closed database
set ::cells {}
set ::closed_masters {}
foreach cell [get_cells *] {
  dict set ::cells [get_full_name $cell] $cell
  dict set ::closed_masters [get_full_name $cell] [get_property $cell ref_name]
}
set ::closed_timing {max {} min {}}
dict for {delay ends} [timing_ends] {
  dict for {pin found} $ends { dict set ::closed_timing $delay $pin [lindex $found 0] }
}
set ::closed_limits [limit_violations]
set ::closed_lifted [lifted_violations]
lassign [worst] closed_setup closed_hold
puts $report "closed database, $step session: worst setup [ps $closed_setup] ps, worst hold [ps $closed_hold] ps"
puts $report "floors: setup [ps $::setup_margin] ps, hold [ps $::hold_margin] ps, or the closed slack where that is less; slews [expr {100 - $::env(RECOVER_SLEW_MARGIN)}]% of the limit"
if {[llength $::eco_ends]} {
  puts $report "ECO-prone ends ($::eco_ends): setup floor [ps $::eco_margin] ps, or the closed slack where that is less"
}
puts $report "closed ends under the margin: [llength [dict keys [dict get $::closed_timing max]]] setup,\
  [llength [dict keys [dict get $::closed_timing min]]] hold"
puts $report "closed pins over a slew or capacitance limit: [dict size $::closed_limits],\
  [dict size $::closed_lifted] with the scan constants lifted"

if {$step eq "func"} {
  set reasons {}
  set free {}
  dict for {name cell} $::cells {
    if {[flavour [get_property $cell ref_name]] ni {L SL}} continue
    set reason [held $cell]
    if {$reason ne ""} {
      dict incr reasons $reason
    } else {
      dict set free $name $cell
    }
  }
  dict for {reason count} $reasons {
    puts $report "held: $count LVT and SLVT cells ($reason)"
  }
  puts $report "free: [dict size $free] LVT and SLVT cells"

  # SLVT to LVT first, then every LVT cell to RVT
  set pool {}
  foreach {from to} {SL L L R} {
    set started [clock seconds]

    # moves of the phase
    # the flavours of a cell share its outline and pins, so a swap leaves every wire as it is; a pair that differs stays
    set moves {}
    set unlike 0
    dict for {name cell} $free {
      set master [get_property $cell ref_name]
      if {[flavour $master] ne $from} continue
      set target [twin $master $to]
      if {[footprint $master] eq "" || [footprint $master] ne [footprint $target]} {
        incr unlike
        continue
      }
      if {![dict exists $::leakage $master] || ![dict exists $::leakage $target]} {
        error "recover: no TT leakage for $master or $target"
      }
      lappend moves [list $name $master $target [expr {[dict get $::leakage $master] - [dict get $::leakage $target]}]]
    }

    # slack each move spends
    # every move of the phase is made at once, and each cell's latest output arrival less its latest input arrival
    # is read before and after, so the cost also counts the slower drivers around it
    set before {}
    foreach move $moves {
      dict set before [lindex $move 0] [cell_delay [dict get $::cells [lindex $move 0]]]
    }
    foreach move $moves {
      replace_cell [dict get $::cells [lindex $move 0]] [lindex $move 2]
    }
    sta::worst_slack_cmd max
    set ranked {}
    foreach move $moves {
      lassign $move name master target saving
      set cost [expr {max(0.1, [cell_delay [dict get $::cells $name]] - [dict get $before $name])}]
      lappend ranked [list $name $master $target $saving $cost [expr {$saving / $cost}]]
    }
    foreach move $moves {
      replace_cell [dict get $::cells [lindex $move 0]] [lindex $move 1]
    }
    set ranked [lsort -real -decreasing -index 5 $ranked]

    # greedy by leakage saved per ps spent
    # a batch takes the next moves whose cell has the slack for its cost; once the batch is timed, misses give
    # swaps back until every floor holds, and the batch grows while nothing comes back. The costs were read with
    # every neighbour slowed too, so a second sweep tries the moves left over against the margin alone.
    set made {}
    set counts {}
    foreach {sweep scale batch_size} {first 1.0 64 second 0.0 16} {
      set next 0
      while {$next < [llength $ranked]} {
        set batch {}
        while {$next < [llength $ranked] && [dict size $batch] < $batch_size} {
          lassign [lindex $ranked $next] name master target saving cost ratio
          incr next
          if {[dict exists $made $name]} continue
          if {[output_slack [dict get $::cells $name]] - $scale * $cost < $::setup_margin} {
            dict incr counts "$sweep short"
            continue
          }
          dict set batch $name [list $master $ratio]
        }
        dict for {name entry} $batch {
          replace_cell [dict get $::cells $name] [twin [lindex $entry 0] $to]
        }
        set size [dict size $batch]
        set back [settle batch]
        dict incr counts "$sweep batches"
        dict incr counts "$sweep made" [dict size $batch]
        dict incr counts "$sweep back" $back
        set made [dict merge $made $batch]
        set pool [dict merge $pool $batch]
        if {$back == 0} {
          set batch_size [expr {min(1024, 2 * $batch_size)}]
        } elseif {$back * 20 > $size} {
          set batch_size [expr {max(8, $batch_size / 2)}]
        }
      }
    }
    set lifted [settle_all pool]
    lassign [worst] setup hold
    puts $report "$from to $to: [llength $ranked] moves ($unlike more of another outline), [dict size $made] made\
      and $lifted of them taken back at the end of the phase;\
      worst setup [ps $setup] ps, hold [ps $hold] ps ([expr {[clock seconds] - $started}] s)"
    foreach sweep {first second} {
      set count [lmap item {batches made back short} { expr {[dict exists $counts "$sweep $item"] ? [dict get $counts "$sweep $item"] : 0} }]
      puts $report "  [format %-6s $sweep] sweep: [lindex $count 1] made in [lindex $count 0] batches, [lindex $count 2] of them\
        taken back, [lindex $count 3] short of slack"
    }
  }
  write_list $::env(RESULTS_DIR)/swaps_func.tsv
  close $report
  exit
}

set swaps [read_list $::env(RESULTS_DIR)/swaps_[expr {$step eq "shift" ? "func" : "shift"}].tsv]

if {$step eq "shift"} {
  set pool {}
  dict for {name entry} $swaps {
    lassign $entry from to saving
    replace_cell [dict get $::cells $name] $to
    dict set pool $name [list $from $saving]
  }
  set back [settle_all pool]
  lassign [worst] setup hold
  puts $report "shift: [dict size $swaps] swaps applied, $back taken back"
  puts $report "recovered, shift mode: worst setup [ps $setup] ps, worst hold [ps $hold] ps"
  write_list $::env(RESULTS_DIR)/swaps_shift.tsv
  close $report
  exit
}

# path classes that a move to RVT reopens
# a class is its cells by name, or the cells on the worst path to each end of its paths on the closed database
proc matching {pattern} {
  set found {}
  dict for {name cell} $::cells {
    if {[regexp $pattern $name]} { lappend found $cell }
  }
  return $found
}

proc class_paths {specs} {
  set ends {}
  foreach spec $specs {
    lassign $spec from to
    set options {}
    if {[llength $from]} { lappend options -from $from }
    if {[llength $to]} { lappend options -to $to }
    lappend ends {*}[find_timing_paths {*}$options -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  }
  return $ends
}

proc class_cells {kind specs} {
  set found {}
  if {$kind eq "cells"} {
    foreach cell [matching $specs] { dict set found [get_full_name $cell] 1 }
  } else {
    foreach end [class_paths $specs] {
      foreach pin [[$end path] pins] {
        if {![sta::is_clock $pin]} { dict set found [get_full_name [$pin instance]] 1 }
      }
    }
  }
  return [dict keys $found]
}

proc class_slack {kind specs names} {
  set slack 1e9
  if {$kind eq "cells"} {
    foreach name $names { set slack [expr {min($slack, [output_slack [dict get $::cells $name]])}] }
  } else {
    foreach end [class_paths $specs] { set slack [expr {min($slack, [get_property $end slack])}] }
  }
  return $slack
}

# a pattern that finds nothing would leave a path search open to every path
proc named {pattern} {
  set found [matching $pattern]
  if {![llength $found]} {
    error "recover: no cell matches $pattern"
  }
  return $found
}

set h_memory [named {^u_injector\.u_h_memory\.u_macro$}]
set classes [list \
  "round units, S-box and MixColumns" [list cells {^u_ring\.g_unit\[\d+\]\.u_round\.}] \
  "round-key read and its wire" [list paths [list [list [named {^u_ring\.g_memory\[\d+\]\.u_sram\.u_macro$}] {}]]] \
  "state loop between the round units" [list paths [list [list [named {^u_ring\.g_unit\[\d+\]\.u_round\.out_block\[}] \
    [named {^u_ring\.g_unit\[\d+\]\.u_round\.substituted_q\[}]]]] \
  "H into the GHASH multiplier" [list paths [list [list [named {^u_ghash\.h_register\[}] {}] \
    [list $h_memory {}] [list {} $h_memory]]]]
set class_closed {}
foreach {title class} $classes {
  lassign $class kind specs
  set names [class_cells $kind $specs]
  if {![llength $names]} {
    error "recover: no cell found for the path class '$title'"
  }
  dict set class_closed $title [list $names [class_slack $kind $specs $names]]
}

# layout as closed
proc layout_state {block} {
  set insts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set insts [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
      [$master getWidth] [$master getHeight] [lsort [lmap term [$master getMTerms] { $term getName }]]]
  }
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    set shape none
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      set shape [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set terms [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    set ports [lsort [lmap bterm [$net getBTerms] { $bterm getName }]]
    dict set nets [$net getName] [list $shape $terms $ports [llength [$net getSWires]]]
  }
  list $insts $nets
}
set block [ord::get_db_block]
lassign [layout_state $block] closed_insts closed_nets

# recovered
dict for {name entry} $swaps {
  replace_cell [dict get $::cells $name] [lindex $entry 1]
}
set timing [timing_misses]
set limits [limit_misses $::closed_limits]
lift_scan_constants
set lifted [limit_misses $::closed_lifted]
restore_constraints $::sdc
lassign [worst] setup hold

# layout against the closed one
lassign [layout_state $block] insts nets
set moved 0
set added 0
set removed 0
set outlines 0
dict for {name state} $insts {
  if {![dict exists $closed_insts $name]} {
    incr added
    continue
  }
  set closed [dict get $closed_insts $name]
  if {[lrange $state 0 3] ne [lrange $closed 0 3]} { incr moved }
  if {[lrange $state 4 end] ne [lrange $closed 4 end]} { incr outlines }
}
dict for {name state} $closed_insts {
  if {![dict exists $insts $name]} { incr removed }
}
set nets_changed 0
dict for {name state} $nets {
  if {![dict exists $closed_nets $name] || [dict get $closed_nets $name] ne $state} { incr nets_changed }
}
dict for {name state} $closed_nets {
  if {![dict exists $nets $name]} { incr nets_changed }
}

# report
set pairs {}
set saved 0.0
dict for {name entry} $swaps {
  lassign $entry from to
  dict incr pairs "[flavour $from] to [flavour $to]"
  set saved [expr {$saved + [dict get $::leakage $from] - [dict get $::leakage $to]}]
}
set total 0.0
dict for {name master} $::closed_masters {
  if {[dict exists $::leakage $master]} { set total [expr {$total + [dict get $::leakage $master]}] }
}
puts $report "swaps: [dict size $swaps]"
foreach pair {"SL to L" "SL to R" "L to R"} {
  puts $report "  $pair: [expr {[dict exists $pairs $pair] ? [dict get $pairs $pair] : 0}]"
}
puts $report "cell leakage at TT by the list: [format %.3f [expr {$total / 1e3}]] uW closed,\
  [format %.3f [expr {($total - $saved) / 1e3}]] uW recovered"
puts $report "recovered, func mode: worst setup [ps $setup] ps, worst hold [ps $hold] ps"
puts $report "ends under their floor: [llength $timing]; pins newly over a slew or capacitance limit: [llength $limits],\
  [llength $lifted] with the scan constants lifted"
puts $report "layout against the closed database: $moved cells moved, $added added, $removed removed,\
  $outlines with another outline or other pins, $nets_changed nets with other connections or wires"
puts $report "path classes (func mode, slow corner):"
foreach {title class} $classes {
  lassign $class kind specs
  lassign [dict get $class_closed $title] names slack_closed
  set fast 0
  set kept 0
  set fixed 0
  foreach name $names {
    if {[flavour [dict get $::closed_masters $name]] ni {L SL}} continue
    set cell [dict get $::cells $name]
    if {[held $cell] ne ""} {
      incr fixed
      continue
    }
    incr fast
    if {[flavour [get_property $cell ref_name]] in {L SL}} { incr kept }
  }
  puts $report "  $title: [llength $names] cells, $kept of its $fast LVT and SLVT logic cells kept and $fixed LVT and SLVT\
    flops or clock cells held, worst slack [ps $slack_closed] ps closed, [ps [class_slack $kind $specs $names]] ps recovered"
}
close $report

# outputs, only where the floors hold and nothing but flavours changed
set failures {}
if {[llength $timing]} { lappend failures "[llength $timing] ends under their floor" }
if {[llength $limits] + [llength $lifted]} { lappend failures "[expr {[llength $limits] + [llength $lifted]}] pins newly over a limit" }
if {$moved + $added + $removed + $outlines + $nets_changed} { lappend failures "the layout changed beyond flavours" }
if {[llength $failures]} {
  error "recover: [join $failures {, }]"
}
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
