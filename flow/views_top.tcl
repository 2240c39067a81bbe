set platform $::env(VIEW_PLATFORM)
set corner $::env(VIEW_CORNER)
set block_name $::env(VIEW_TOP)
set views $::env(VIEW_DIR)

# the block's abstract and timing view, and the driver that the port budgets assume
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/$block_name.lef
read_liberty $views/${block_name}_[string tolower $corner].lib
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]] 0]
read_verilog $::env(VIEW_TOP_NETLIST)
link_design ${block_name}_top

# the block as a macro in a die of three times its size
set block [ord::get_db_block]
set instance [$block findInst u_block]
set master [$instance getMaster]
set units [$block getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
initialize_floorplan -die_area [list 0 0 [expr {3 * $width}] [expr {3 * $height}]] \
  -core_area [list 2.16 2.16 [expr {3 * $width - 2.16}] [expr {3 * $height - 2.16}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location [list $width $height] -orientation R0
set box [$instance getBBox]
puts "views: block [$master getName] class [$master getType] size $width x $height um placed at\
  [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}], status [$instance getPlacementStatus]"
set shaped 0
foreach term [$instance getITerms] {
  if {[llength [$term getGeometries]]} {
    incr shaped
  }
}
puts "views: [llength [$instance getITerms]] pins on the instance, $shaped with shapes"

# port budgets
# Sign-off counts a port from its reference register, late on setup checks and early on hold checks,
# so setup and hold are read one after the other, each with its own arrival at the block's clock pin.
# The pin gets no slew, as the model was written, and the delay that the clock port's driver adds at
# the block's registers. The model's check arcs carry the block's derates and its delay arcs do not, so
# the SDC's derates stay on, but not on the clock nets, which carry that arrival alone. A derate on the
# net itself does not reach an assigned delay.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early -clock -net_delay 1.0
set_timing_derate -late -clock -net_delay 1.0
set references [open $::env(VIEW_WORK)/${block_name}_[string tolower $corner].reference.tsv]
set offsets {}
set slacks {}
foreach line [split [string trim [read $references]] \n] {
  lassign [split $line \t] clock registers early_low early_high late_low late_high driver_early driver_late
  set_assigned_transition 0 [get_pins u_block/$clock]
  dict set offsets $clock setup [list [expr {$driver_early - $late_high}] [expr {$driver_late - $late_low}]]
  dict set offsets $clock hold [list [expr {$driver_early - $early_high}] [expr {$driver_late - $early_low}]]
  puts "views: $clock reference at $registers registers, early $early_low to $early_high ps,\
    late $late_low to $late_high ps, driver $driver_early ps early and $driver_late ps late"
}
close $references

foreach check {setup hold} side {max min} {
  dict for {clock pairs} $offsets {
    lassign [dict get $pairs $check] early late
    set_assigned_delay -net -from [get_ports $clock] -to [get_pins u_block/$clock] -min $early
    set_assigned_delay -net -from [get_ports $clock] -to [get_pins u_block/$clock] -max $late
    puts "views: $check, $clock pin at [format %.2f $early] ps early and [format %.2f $late] ps late"
  }
  report_worst_slack -$side
  report_checks -path_delay $side -group_path_count 3 -format end
  foreach port [get_ports *] {
    dict set slacks [get_full_name $port] $check [get_property $port slack_$side]
  }
}

# slack at each port
set out [open $::env(VIEW_PORTS) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]]} continue
  puts $out "$name\t[get_property $port direction]\t[dict get $slacks $name setup]\t[dict get $slacks $name hold]"
}
close $out
puts "views: top $corner done"
