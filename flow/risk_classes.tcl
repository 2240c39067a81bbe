proc worst_path {from to options} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack {*}$options]
  if {$paths eq {}} {
    error "risk class: no timed path from {$from} to {$to}"
  }
  return [lindex $paths 0]
}

proc class_slack {from to} {
  set options {}
  if {$from ne ""} {
    lappend options -from $from
  }
  if {$to ne ""} {
    lappend options -to $to
  }
  set ends [expr {$to eq "" ? $from : $to}]
  if {![info exists ::port_reference] || [lsearch -exact -not [lmap end $ends {sta::object_type $end}] Port] >= 0} {
    set path [worst_path $from $to $options]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }

  # ports on a built tree count from the late arrivals of the port reference (risk_report.tcl); the timer takes an
  # output's reference register at its early arrival and credits the tree that it shares with the launching register,
  # so the search goes without that credit, and the arrival of each port's own reference register is replaced
  set crpr $::sta_crpr_enabled
  set ::sta_crpr_enabled 0
  set path [worst_path $from $to $options]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set slack [get_property $path slack]
  set missing {}
  if {[$path is_output_delay]} {
    if {[get_property $path endpoint_clock_pin] in {NULL {}}} {
      set missing [get_full_name $end]
    } else {
      set early [sta::time_sta_ui [$path target_clk_delay]]
      set late [lindex [port_late [get_name [get_property $path endpoint_clock]]] 0]
      set slack [expr {$slack - $early + $late}]
    }
  }
  if {[get_property $start is_port]} {
    if {![dict exists $::port_reference [get_full_name $start]]} {
      set missing [get_full_name $start]
    } else {
      set late [lindex [port_late [get_name [get_property $path startpoint_clock]]] 1]
      set slack [expr {$slack + [get_property [dict get $::port_reference [get_full_name $start]] arrival_max_rise] - $late}]
    }
  }
  set result [list $slack [get_full_name $start] [get_full_name $end]]
  set ::sta_crpr_enabled $crpr
  if {$missing ne ""} {
    error "risk class: the constraints give $missing no reference register"
  }
  return $result
}

# risk classes of the core clock, each by the registers, macros or ports at its ends
set round_units [llength [get_cells -quiet {u_ring.g_memory*.u_sram.u_macro}]]
set unit_names {}
for {set unit 0} {$unit < $round_units} {incr unit} {
  lappend unit_names [format {u_ring.g_unit\[%d\].u_round} $unit]
}

set sbox {}
set mix {}
set loop {}
foreach unit $unit_names {
  set inputs [get_cells -quiet $unit.substituted_q*]
  set outputs [get_cells -quiet $unit.out_block*]
  lappend sbox [list {} $inputs]
  lappend mix [list $inputs $outputs]
  foreach other $unit_names {
    if {$other ne $unit} {
      lappend loop [list $outputs [get_cells -quiet $other.substituted_q*]]
    }
  }
}
set round_keys [get_cells u_ring.g_memory*.u_sram.u_macro]
set h_sources [concat [get_cells u_injector.u_h_memory.u_macro] [get_cells -quiet u_ghash.u_h_fifo*]]
set pn_loop [get_cells -quiet {u_context.forward_pn* u_context.c1_*}]
set core_inputs [get_ports {desc_valid desc_data[*] tx_tready}]
set core_outputs [get_ports {desc_ready tx_tvalid tx_tdata[*] tx_tkeep[*] tx_tlast}]

# memory clock gates of release 1.2, whose enables are due at the gate's own clock pin, ahead of the macro's
set pn_write_gate [get_cells -quiet u_context.u_pn_memory.u_write_clock_gate.u_gate.u_icg]
set memory_gates [get_cells -quiet {*.u_clock_gate.u_gate.u_icg *.u_read_clock_gate.u_gate.u_icg}]
set gate_classes {}
if {[llength $pn_write_gate]} {
  lappend gate_classes pn_write_gate [list [list {} $pn_write_gate]]
}
if {[llength $memory_gates]} {
  lappend gate_classes memory_gates [list [list {} $memory_gates]]
}

# paths that an ECO in the register block is likeliest to lengthen, where the layout holds spares for one
if {[llength [get_cells -quiet spare.*]]} {
  lappend gate_classes eco_read_data [list [list {} [get_cells u_regs.read_data*]]]
  lappend gate_classes eco_irq_request [list [list {} [get_cells u_cdc.irq_core*]]]
  lappend gate_classes eco_decode [list [list [get_cells u_cdc.copy_address*] [get_cells u_regs.*]]]
}

# paths that ECO 03 lengthens or loads: the ICV's bit flip ahead of the aligner's ICV register, the output
# data that those bytes reach, and the crossing's address, which selects the template line and the stream of a
# CTRL read
if {[llength [get_cells -quiet spare.*]]} {
  lappend gate_classes aligner_icv [list [list {} [get_cells u_framer.u_aligner.icv_rotated*]]]
  lappend gate_classes aligner_output [list [list {} [get_cells u_framer.u_aligner.tx_tdata*]]]
  lappend gate_classes template_address [list [list [get_cells u_cdc.copy_address*] [get_cells u_framer.u_template.u_macro]]]
}

set report [open $::env(REPORTS_DIR)/$risk_report_name w]
puts $report [format "%-16s %10s  %s" class "slack_ps" "worst path"]
foreach {name pairs} [list \
    sbox_subbytes $sbox \
    mix_columns $mix \
    state_loop $loop \
    round_key [list [list $round_keys [get_cells u_ring.g_unit*.u_round.out_block*]]] \
    h_to_ghash [list [list $h_sources [get_cells u_ghash.*]]] \
    pn_loop [list [list $pn_loop {}] [list [get_cells u_context.u_pn_memory.u_macro] {}]] \
    input_ports [list [list $core_inputs {}]] \
    output_ports [list [list {} $core_outputs]] {*}$gate_classes] {
  set worst {}
  foreach pair $pairs {
    lassign $pair from to
    set result [class_slack $from $to]
    if {$worst eq {} || [lindex $result 0] < [lindex $worst 0]} {
      set worst $result
    }
  }
  lassign $worst slack start end
  puts $report [format "%-16s %10.1f  %s -> %s" $name $slack $start $end]
  puts "risk class $name: worst setup slack [format %.1f $slack] ps"
}
close $report
