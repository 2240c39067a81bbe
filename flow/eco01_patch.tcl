read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)

# sign-off's timing of the start, so that a tap avoids nets on paths that recovery left near their floor
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/parasitics.tcl
set ::clock_tree_built 1
restore_constraints $::env(ECO_SDC)
read_parasitics $::env(ECO_START_SPEF)
sta::worst_slack_cmd max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# registers by their RTL name
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} {
    dict set registers [string map {\\ {}} $register] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco01: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco01: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc middle {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# a signal reaches its loads through buffers and inverters, and every net that carries it is rerouted once
# tapped, so a tap takes the copy whose pins lie closest to the new gate and closest together: a long net
# would be routed anew over other bands and couple into paths held at their floor. A flop's own output is
# weak, so a new load there slows every path from the flop and counts as 30 um; a copy of the other polarity
# comes through a spare inverter of its own, which counts as 40 um, and a net on a path near its floor costs
# more (below).
proc pins_box {net} {
  set box {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    if {$box eq {}} {
      set box [list $x $y $x $y]
    } else {
      lassign $box left bottom right top
      set box [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] [expr {max($right, $x)}] [expr {max($top, $y)}]]
    }
  }
  return $box
}

set inverted_count 0
# a net whose worst path keeps less than this (ps, SS) costs 3 um for each ps short, since the new load and
# wire slow it by 10 to 20 ps
set tap_slack 60.0
proc tap {net point} {
  lassign $point x y
  set best {}
  set seen {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] current polarity
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    lassign [pins_box $current] left bottom right top
    set near 1e9
    foreach iterm [$current getITerms] {
      lassign [centre [$iterm getInst]] cx cy
      set near [expr {min($near, abs($cx - $x) + abs($cy - $y))}]
    }
    set flop_driven 0
    set slack 1e9
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        if {[regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
          set flop_driven 1
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "NULL" && $pin ne ""} {
          set value [get_property $pin slack_max]
          if {[string is double -strict $value]} { set slack [expr {min($slack, $value)}] }
        }
      }
    }
    set cost [expr {$near + ($right - $left) + ($top - $bottom) + ($polarity ? 40.0 : 0.0) + ($flop_driven ? 30.0 : 0.0)
      + 3.0 * max(0.0, $::tap_slack - $slack) + ($bottom < $::band_floor ? 1000.0 : 0.0)}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $current $polarity]
    }
    foreach iterm [$current getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUFx|INVx|CKINVDC)} $master]} continue
      set out [[$iterm getInst] findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend pending [list [$out getNet] [expr {[string match BUFx* $master] ? $polarity : !$polarity}]]
      }
    }
  }
  lassign $best cost chosen polarity
  if {!$polarity} {
    return $chosen
  }
  incr ::inverted_count
  return [gate inverted_$::inverted_count inv $point [list A $chosen]]
}

# free spares of band A by kind, and the clock of each spare flop
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare\.(A_\d\d)\.([a-z0-9]+)_\d$} [$inst getName] -> island kind]} {
    if {$kind eq "flop" && [clock_port [pin_net $inst CLK]] ne "core_clk"} {
      continue
    }
    dict lappend spares $kind $inst
  }
}

# spares that an earlier attempt could not reach without a rule violation against held wiring
# taps stay on nets that lie within band A and 5 um below its lowest spare, so no other band is rerouted
set band_floor 1e9
foreach inst [concat {*}[dict values $spares]] {
  set band_floor [expr {min($band_floor, [lindex [centre $inst] 1] - 5.0)}]
}

set used {}
foreach name [expr {[info exists ::env(ECO_AVOID)] ? $::env(ECO_AVOID) : {}}] {
  dict set used $name avoided
}
set report [open $::env(ECO_REPORT) w]
puts $report [format "%-22s %-8s %-28s %-20s %8s" gate kind spare master distance_um]

proc take {name kind point} {
  lassign $point x y
  set best {}
  foreach inst [dict get $::spares $kind] {
    if {[dict exists $::used [$inst getName]]} continue
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq {}} {
    error "eco01: no free $kind spare left in band A for $name"
  }
  lassign $best distance inst
  dict set ::used [$inst getName] $name
  puts $::report [format "%-22s %-8s %-28s %-20s %8.2f" $name $kind [$inst getName] [[$inst getMaster] getName] $distance]
  return $inst
}

# nets whose pins change lose their wires and are routed again
set changed {}
set driver_of {}
proc touch {net} {
  dict set ::changed [$net getName] $net
}

proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [string match spare.*.tie [$net getName]]} {
      $net setDoNotTouch 0
      touch $net
      $iterm disconnect
    }
  }
}

# a used gate: its inputs leave the tie net, and its output drives a net of its own
proc gate {name kind point inputs} {
  # a gate of the decode chain goes beside the gates that drive it, so that the chain stays in few islands
  if {$point eq "inputs"} {
    set drivers {}
    foreach {pin net} $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
      }
    }
    set point [middle $drivers]
  }
  set inst [take $name $kind $point]
  release $inst
  foreach {pin net} $inputs {
    if {[$net isDoNotTouch]} {
      error "eco01: $name would tap the dont_touch net [$net getName]"
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set out [odb::dbNet_create $::block [string map {[ _ ] {}} eco01.$name]]
  [$inst findITerm Y] connect $out
  dict set ::driver_of [$out getName] $inst
  touch $out
  return $out
}

# a register's D pin moves to a new net, and its old net becomes an input of the gate in front
proc cut {flop} {
  set old [pin_net $flop D]
  [$flop findITerm D] disconnect
  touch $old
  return $old
}

# the gate in front of a cut sits between the old driver and the register, so that neither wire grows long
proc between {net flop} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [middle [list [$iterm getInst] $flop]]
    }
  }
  return [centre $flop]
}

# registers that the change reads
set state [lmap bit {0 1 2} { register u_regs.state\[$bit\] }]
set address {}
for {set bit 2} {$bit < 16} {incr bit} {
  dict set address $bit [register u_cdc.copy_address\[$bit\]]
}
set write [register u_cdc.copy_write]
set regs_reset [register u_regs_reset_q]
set cdc_reset [register u_cdc_reset_q]
set irq_core [register u_cdc.irq_core]

# the new register's flops, each beside the bit it reads back and the bit it enables
set enable {}
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [take enable\[$bit\] flop [middle [list [register u_regs.read_data\[$bit\]] [register u_regs.next_missing\[$bit\]] \
    [register u_cdc.copy_wdata\[$bit\]]]]]
  release $flop
  dict set enable $bit $flop
  touch [pin_net $flop QN]
}
set enable_sites [lmap bit [dict keys $enable] { dict get $enable $bit }]
set read_sites [lmap bit [dict keys $enable] { register u_regs.read_data\[$bit\] }]

# decode of 0x001C in the execute state: address bits 15:5 low and 4:2 high, state 2, in three levels
set decode_site [middle [concat [dict values $address] $state]]
proc qn {inst} {
  tap [pin_net $inst QN] $::decode_site
}
set state_one [gate state_one inv $decode_site [list A [qn [lindex $state 1]]]]
set execute [gate execute and3 inputs [list A [qn [lindex $state 0]] B $state_one C [qn [lindex $state 2]]]]
set high_a [gate address_15_12 and4 $decode_site [list A [qn [dict get $address 15]] B [qn [dict get $address 14]] \
  C [qn [dict get $address 13]] D [qn [dict get $address 12]]]]
set high_b [gate address_11_8 and4 $decode_site [list A [qn [dict get $address 11]] B [qn [dict get $address 10]] \
  C [qn [dict get $address 9]] D [qn [dict get $address 8]]]]
set high_c [gate address_7_5 and4 inputs [list A [qn [dict get $address 7]] B [qn [dict get $address 6]] \
  C [qn [dict get $address 5]] D $execute]]
set low [gate address_4_2 nor3 $decode_site [list A [qn [dict get $address 4]] B [qn [dict get $address 3]] \
  C [qn [dict get $address 2]]]]
set selected [gate selected and4 inputs [list A $high_a B $high_b C $high_c D $low]]

# write and hold terms, each low-active and held off in reset
# the write and reset terms arrive early, so they are combined first and the load term is one gate behind
# the decode
set write_site [middle $enable_sites]
set written [gate written inv $write_site [list A [tap [pin_net $write QN] $write_site]]]
set regs_running [tap [pin_net $regs_reset QN] $write_site]
set written_running [gate written_running and2 inputs [list A $written B $regs_running]]
set load_off [gate load_off nand2 inputs [list A $selected B $written_running]]
set load_low [gate load_low nand2 inputs [list A $selected B $written]]
set hold_off [gate hold_off nand2 inputs [list A $load_low B $regs_running]]

# read term: selected in a read
set read_site [middle $read_sites]
set reading [gate reading and2 inputs [list A $selected B [tap [pin_net $write QN] [centre [dict get $driver_of [$selected getName]]]]]]

# the load, hold and read terms each reach sixteen gates across band A, which one x1 gate drives with a slew
# far over the limit, so a spare buffer drives each half of the band
proc halves {insts} {
  set by_x [lsort -real -index 1 [lmap inst $insts { list $inst [lindex [centre $inst] 0] }]]
  set half [expr {[llength $by_x] / 2}]
  list west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] { lindex $entry 0 }] \
    east [lmap entry [lrange $by_x $half end] { lindex $entry 0 }]
}

proc side_of {inst sides} {
  dict for {side members} $sides {
    if {$inst in $members} { return $side }
  }
  error "eco01: [$inst getName] is on neither side"
}

set enable_sides [halves $enable_sites]
set read_sides [halves $read_sites]
set drives {}
foreach {term net sides} [list load $load_off $enable_sides hold $hold_off $enable_sides read $reading $read_sides] {
  dict for {side members} $sides {
    dict set drives $term $side [gate ${term}_$side buf [middle $members] [list A $net]]
  }
}

# each bit: next state, read data and its share of the interrupt
set terms {}
dict for {bit flop} $enable {
  set enable_low [pin_net $flop QN]
  set data_site [middle [list $flop [register u_cdc.copy_wdata\[$bit\]]]]
  set side [side_of $flop $enable_sides]
  set next [gate next\[$bit\] oai22 $data_site [list A1 [tap [pin_net [register u_cdc.copy_wdata\[$bit\]] QN] $data_site] \
    A2 [dict get $drives load $side] B1 $enable_low B2 [dict get $drives hold $side]]]
  [$flop findITerm D] connect $next

  set read_flop [register u_regs.read_data\[$bit\]]
  set value [gate value\[$bit\] inv [middle [list $flop $read_flop]] [list A $enable_low]]
  set old [cut $read_flop]
  set new [gate read\[$bit\] ao21 [between $old $read_flop] [list A1 [dict get $drives read [side_of $read_flop $read_sides]] \
    A2 $value B $old]]
  [$read_flop findITerm D] connect $new

  set missing [register u_regs.next_missing\[$bit\]]
  set term_site [middle [list $flop $missing]]
  lappend terms [gate term\[$bit\] nor2 $term_site [list A [tap [pin_net $missing QN] $term_site] B $enable_low]]
}

# interrupt: any enabled missing bit, held off in the crossing's reset, ahead of its first flop
set groups {}
for {set group 0} {$group < 4} {incr group} {
  set inputs {}
  foreach pin {A B C D} term [lrange $terms [expr {4 * $group}] [expr {4 * $group + 3}]] {
    lappend inputs $pin $term
  }
  set group_site [middle [lmap net [lrange $terms [expr {4 * $group}] [expr {4 * $group + 3}]] {
    dict get $driver_of [$net getName]
  }]]
  lappend groups [gate missing_$group or4 $group_site $inputs]
}
set irq_site [centre $irq_core]
set missing_any [gate missing_any or4 $irq_site [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $groups 3]]]
set old [cut $irq_core]
set request [gate irq_request ao21 [between $old $irq_core] [list A1 $missing_any A2 [tap [pin_net $cdc_reset QN] $irq_site] B $old]]
[$irq_core findITerm D] connect $request

# tie nets close again; every changed net is routed anew
foreach name [dict keys $changed] {
  if {[string match spare.*.tie $name]} {
    [dict get $changed $name] setDoNotTouch 1
  }
}
set list [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list $name
}
close $list

set kinds {}
dict for {name gate} $used {
  if {$gate eq "avoided"} continue
  regexp {^spare\.[A-Z0-9]+_\d\d\.([a-z0-9]+)_\d$} $name -> kind
  dict incr kinds $kind
}
puts $report "spares used: [llength [lsearch -all -not -exact [dict values $used] avoided]] ([join [lmap {kind count} $kinds { list $kind $count }] {, }])"
puts $report "nets changed: [dict size $changed]"
close $report
puts "eco01: [llength [lsearch -all -not -exact [dict values $used] avoided]] spares used, [dict size $changed] nets changed"

write_def $::env(ECO_PATCHED_DEF)
