proc emit {args} {
  puts "clock_report: [join $args { }]"
}

proc ps {value} {
  format %.2f $value
}

# registers and their clocks
set register_clock {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  dict set register_clock [get_full_name $pin] [get_full_name $clocks]
}
if {![dict size $register_clock]} {
  error "clock_report: no clocked register"
}

# insertion delay and skew
set arrival {}
dict for {pin clock} $register_clock {
  set time [get_property [get_pins $pin] arrival_max_rise]
  if {$time eq ""} {
    error "clock_report: no clock arrival at $pin"
  }
  dict set arrival $pin $time
  dict lappend by_clock $clock $time
}
dict for {clock times} $by_clock {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  emit clock $clock sinks [llength $times] insertion_min [ps $low] insertion_max [ps $high] skew [ps [expr {$high - $low}]]
}

# memory clock pins, each against its clock's registers
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ni $::macro_masters} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    emit macro [get_full_name $pin] clock [get_full_name $clocks] arrival_min [ps [get_property $pin arrival_min_rise]] \
      arrival_max [ps [get_property $pin arrival_max_rise]]
  }

  # hold at the memory's inputs, which a later gated clock makes harder
  set worst {}
  set timed 0
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e20} continue
    incr timed
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {!$timed} {
    error "clock_report: no hold check at the inputs of [get_full_name $cell]"
  }
  emit macro_hold [get_full_name $cell] pins $timed worst [ps $worst]
}

# port registers
# a register is a port register when an input port reaches its data pin or it launches into an output port
set port_registers {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $::clock_ports || [lsearch -glob -nocase $::skip_ports $name] >= 0} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
      set full [get_full_name $clock_pin]
      if {[dict exists $register_clock $full]} {
        dict set port_registers $full 1
      }
    }
  }
}
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  if {[lsearch -glob -nocase $::skip_ports $name] >= 0} continue
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    set full [get_full_name $pin]
    if {[dict exists $register_clock $full]} {
      dict set port_registers $full 1
    }
  }
}
set port_by_clock {}
foreach pin [dict keys $port_registers] {
  dict lappend port_by_clock [dict get $register_clock $pin] [dict get $arrival $pin]
}
dict for {clock times} $port_by_clock {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  emit ports $clock registers [llength $times] mean [ps $mean] below [ps [expr {$mean - $low}]] above [ps [expr {$high - $mean}]]
}

# tree pins
# walk from each clock port through every cell that passes the clock on, and read the slew at each pin met
set seen {}
set frontier {}
foreach port $::clock_ports {
  set net [get_nets -quiet $port]
  if {$net eq ""} {
    error "clock_report: no net named after clock port $port"
  }
  lappend frontier $net
}
set tree_pins 0
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} continue
    dict set seen $net_name 1
    foreach pin [get_pins -of_objects $net] {
      if {[get_full_name $pin] in $::clock_ports} continue
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        error "clock_report: no slew at [get_full_name $pin]"
      }
      emit slew [get_full_name $pin] [ps $slew]
      incr tree_pins
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $cell ref_name]]} continue
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        set out_net [get_nets -quiet -of_objects $out]
        if {$out_net ne ""} {
          lappend next $out_net
        }
      }
    }
  }
  set frontier $next
}
if {!$tree_pins} {
  error "clock_report: no pin on the clock trees"
}
emit end pins $tree_pins
