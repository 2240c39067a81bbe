set block [ord::get_db_block]
set core_clock $::env(SCAN_CORE_CLOCK)
set fabric_clock $::env(SCAN_FABRIC_CLOCK)
set core_chains $::env(SCAN_CORE_CHAINS)

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    set inputs [signal_inputs $inst]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# a first synchronizer stage has a register of the other clock, or an
# asynchronous input, in the near fan-in of its D pin
proc first_sync_stage {flop domain} {
  set pending [list [[$flop findITerm D] getNet]]
  set seen {}
  for {set step 0} {$step < 200 && $pending ne {}} {incr step} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[lsearch -exact $::env(ASYNC_INPUTS) [$bterm getName]] >= 0} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      if {[clock_root [$inst findITerm CLK]] ne $domain} {
        return 1
      }
      continue
    }
    if {[dict size $seen] < 24} {
      foreach iterm [signal_inputs $inst] {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# up the west half of a column and back down the east half, so both ends sit
# at the south edge beside the scan pins
proc serpentine {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

proc end_off_synchronizer {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![lindex $chain $index 3]} {
      set entry [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $entry]]
    }
  }
  error "every register of a chain is a first synchronizer stage"
}

# net behind a port, past a port buffer if the flow inserted one
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

# free a scan output of its tie cell and of any port buffer before it
proc release_output {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    set net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
  }
  return $bterm
}

# registers by clock
set flops(core) {}
set flops(fabric) {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  if {$domain eq $core_clock} {
    set kind core
  } elseif {$domain eq $fabric_clock} {
    set kind fabric
  } else {
    error "scan flop [$inst getName] is clocked from '$domain'"
  }
  lassign [centre $inst] x y
  lappend flops($kind) [list $inst $x $y [first_sync_stage $inst $domain]]
}
if {[llength $flops(core)] < $core_chains || [llength $flops(fabric)] == 0} {
  error "too few scan flops: [llength $flops(core)] on $core_clock, [llength $flops(fabric)] on $fabric_clock"
}

# seven core columns of equal count, then the fabric chain
set chains {}
set by_x [lsort -integer -index 1 $flops(core)]
set total [llength $by_x]
set start 0
for {set column 0} {$column < $core_chains} {incr column} {
  set size [expr {$total / $core_chains + ($column < $total % $core_chains ? 1 : 0)}]
  lappend chains [end_off_synchronizer [serpentine [lrange $by_x $start [expr {$start + $size - 1}]]]]
  incr start $size
}
lappend chains [end_off_synchronizer [serpentine $flops(fabric)]]

# a cell between a chain's last flop and its port, placed on that flop
proc output_cell {master cell_name net_name net last_flop} {
  set block [ord::get_db_block]
  set out [odb::dbNet_create $block $net_name]
  set cell [odb::dbInst_create $block $master $cell_name]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $out
  lassign [centre $last_flop] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $out
}

# stitch; each SDFH inverts, so a chain of odd length gets an inverter at its output
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set net [port_net scan_in\[$index\]]
  foreach entry $chain {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_q_[llength [$block getNets]]]
      $output connect $net
    }
  }
  set bterm [release_output scan_out\[$index\]]
  set length [llength $chain]
  if {$length % 2} {
    set net [output_cell $inverter scan_out_inverter_$index scan_out_inverted_$index $net [lindex $chain end 0]]
  } elseif {[info exists ::env(SCAN_OUTPUT_BUFFER)]} {
    # the last flop of a chain can also drive logic, so a buffer of its own stands between it and the port
    set buffer [[ord::get_db] findMaster $::env(SCAN_OUTPUT_BUFFER)]
    set net [output_cell $buffer scan_out_buffer_$index scan_out_buffered_$index $net [lindex $chain end 0]]
  }
  $bterm connect $net
  set clock [expr {$index < $core_chains ? $core_clock : $fabric_clock}]
  puts "scan chain $index: $length flops on $clock[expr {$length % 2 ? ", inverter at scan_out" : ""}]"
  puts $report "chain $index clock $clock length $length out_inverter [expr {$length % 2}]"
  foreach entry $chain {
    puts $report "  [[lindex $entry 0] getName]"
  }
}
close $report
