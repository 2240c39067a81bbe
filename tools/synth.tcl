set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_DIR)
set lib_dir $env(ASAP7_LIB_DIR)
set_thread_count $env(SYNTH_THREADS)

# libraries
# the first file sets the time unit to ps, so the macros, whose views are in ns, come last
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
}
lappend libraries $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $libraries
foreach macro $env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# floorplan
# with a floorplan of an earlier layout, wires are estimated from the die, the macros and the pins, and the bands draw their units
if {[info exists env(SYNTH_FLOORPLAN)] && $env(SYNTH_FLOORPLAN) ne ""} {
  set lef_dir $env(ASAP7_LEF_DIR)
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef [glob $lef_dir/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]
  foreach macro $env(SYNTH_MACROS) {
    read_lef $lef_dir/$macro.lef
  }
  read_def $env(SYNTH_FLOORPLAN)
}

# cells
# the platform bars the xp and x1p sizes to ease routing, and the layout's repair keeps to the same set
# flops map to DFFHQN, whose scan twin SDFH is swapped in after the floorplan; DFFHQx4 and the other flops have no such twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# registers
set_reset_inputs {core_rst_n fabric_rst_n}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# hierarchy
set_keep_hierarchy -all -across

# sources
set options {}
foreach parameter $env(SYNTH_PARAMETERS) {
  lappend options -parameter $parameter
}
if {[info exists env(SYNTH_DEFINES)]} {
  foreach define $env(SYNTH_DEFINES) {
    lappend options -define $define
  }
}
read_rtl -top $top {*}$options {*}$env(SYNTH_FILES)

# constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# build
synthesize -effort high -stages $out_dir/stages

# reports
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 50 -format end > $out_dir/endpoints.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
set core_period [get_property [get_clocks core_clk] period]
report_checks -path_count 200 -slack_max [expr {-0.05 * $core_period}] > $out_dir/misses.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_self_check > $out_dir/self_check.rpt

# netlist
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv

# cell mix
set count [dict create cells 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0 R 0 L 0 SL 0]
set area [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set library_cell [get_lib_cells */$master]
  if {[string match fake* $master]} {
    dict incr count macros
    dict set area macros [expr {[dict get $area macros] + [get_property $library_cell area]}]
    continue
  }
  dict incr count cells
  dict set area cells [expr {[dict get $area cells] + [get_property $library_cell area]}]
  if {[get_property $library_cell is_buffer]} { dict incr count buffers }
  if {[string match TIE* $master]} { dict incr count ties }
  if {[string match DFF* $master]} { dict incr count flops }
  if {[string match ICG* $master]} { dict incr count clock_gates }
  dict incr count [lindex [split $master _] end]
}
set summary [open $out_dir/summary.tsv w]
dict for {name value} $count {
  puts $summary "${name}\t$value"
}
puts $summary "logic_cells\t[expr {[dict get $count cells] - [dict get $count buffers] - [dict get $count ties]}]"
puts $summary "cell_area_um2\t[format %.1f [dict get $area cells]]"
puts $summary "macro_area_um2\t[format %.1f [dict get $area macros]]"
puts $summary "worst_slack_ps\t[format %.1f [worst_slack -max]]"
close $summary
