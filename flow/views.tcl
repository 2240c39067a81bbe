set platform $::env(VIEW_PLATFORM)
set corner $::env(VIEW_CORNER)
set top $::env(VIEW_TOP)
set view ${top}_[string tolower $corner]

# libraries of one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(VIEW_MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach macro $::env(VIEW_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# routed layout and its parasitics
read_def $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# timing view
write_timing_model -library_name $view $::env(VIEW_DIR)/$view.lib

# clock arrival that the port budgets count from
# the early and late means over the registers come from the bare clock pin, as the model sees it, and
# the midway mean that the SDC uses comes with the drivers that the budgets assume; the parasitics are
# read again after the drivers, because the timer keeps the port nets' reduced models from before
set arrival [open $::env(VIEW_WORK)/$view.arrival.tsv w]
set bare {}
foreach clock [all_clocks] {
  set pins {}
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    lappend pins $pin
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  dict set bare [get_name $clock] [list $pins $early $late]
}
source $::env(VIEW_DRIVERS)
read_spef $::env(VIEW_SPEF)
set means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [dict get $bare $name] pins early late
  dict set means $name [mean_clock_arrival $name]
  puts $arrival [join [list $name [llength $pins] [format %.2f [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]] \
    [format %.2f [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]] [format %.2f [dict get $means $name]]] \t]
}
close $arrival

# reference of the top-level check
# Sign-off counts a port from the register whose midway arrival lies nearest the mean, with the clock
# port's driver. Many registers lie within a fraction of a picosecond of the mean, and this timer and
# sign-off's pick different ones, so the check takes the extremes of early and late arrival over those
# within 0.25 ps of it. The model counts from a bare clock pin, so the check also takes the least early
# and the most late delay that the driver adds at any register.
set reference [open $::env(VIEW_WORK)/$view.reference.tsv w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [dict get $means $name]
  lassign [dict get $bare $name] pins bare_early bare_late
  set near_early {}
  set near_late {}
  set added_early {}
  set added_late {}
  foreach pin $pins early $bare_early late $bare_late {
    set driven_early [get_property $pin arrival_min_rise]
    set driven_late [get_property $pin arrival_max_rise]
    lappend added_early [expr {$driven_early - $early}]
    lappend added_late [expr {$driven_late - $late}]
    if {abs(($driven_early + $driven_late) / 2 - $mean) <= 0.25} {
      lappend near_early $driven_early
      lappend near_late $driven_late
    }
  }
  if {![llength $near_late]} {
    error "views: no $name register within 0.25 ps of the mean arrival [format %.2f $mean] ps"
  }
  set figures [list [tcl::mathfunc::min {*}$near_early] [tcl::mathfunc::max {*}$near_early] \
    [tcl::mathfunc::min {*}$near_late] [tcl::mathfunc::max {*}$near_late] \
    [tcl::mathfunc::min {*}$added_early] [tcl::mathfunc::max {*}$added_late]]
  puts $reference [join [concat $name [llength $near_late] [lmap value $figures {format %.3f $value}]] \t]
  puts "views: $name reference [llength $near_late] registers near the mean [format %.2f $mean] ps,\
    early [format %.2f [lindex $figures 0]] to [format %.2f [lindex $figures 1]] ps,\
    late [format %.2f [lindex $figures 2]] to [format %.2f [lindex $figures 3]] ps,\
    driver [format %.2f [lindex $figures 4]] ps early, [format %.2f [lindex $figures 5]] ps late"
}
close $reference
