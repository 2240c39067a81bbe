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
# The budgets count from the mean clock arrival at the block's registers, where the chip clocks its own
# registers too, so the block's clock pin leads the ports by that mean: by the late mean on the block's
# early clock paths and by the early one on its late paths, as for sign-off's reference register. The
# model's arcs already carry the block's derates, so the SDC's derates are taken off again.
read_sdc $::env(VIEW_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
set arrivals [open $::env(VIEW_WORK)/${block_name}_[string tolower $corner].arrival.tsv]
foreach line [split [string trim [read $arrivals]] \n] {
  lassign [split $line \t] clock registers early late
  set_assigned_delay -net -from [get_ports $clock] -to [get_pins u_block/$clock] -min [expr {-$late}]
  set_assigned_delay -net -from [get_ports $clock] -to [get_pins u_block/$clock] -max [expr {-$early}]
  puts "views: $clock mean arrival at $registers registers $early ps early, $late ps late"
}
close $arrivals

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# slack at each port
set out [open $::env(VIEW_PORTS) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]]} continue
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  puts $out "$name\t[get_property $port direction]\t$setup\t$hold"
}
close $out
puts "views: top $corner done"
