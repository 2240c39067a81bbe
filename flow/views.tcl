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
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  dict set bare [get_name $clock] [list [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [llength $late]]
}
source $::env(VIEW_DRIVERS)
read_spef $::env(VIEW_SPEF)
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [dict get $bare $name] early late registers
  puts $arrival [join [list $name $registers [format %.2f $early] [format %.2f $late] \
    [format %.2f [mean_clock_arrival $name]]] \t]
}
close $arrival
