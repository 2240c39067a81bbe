set platform $::env(VIEW_PLATFORM)
set corner $::env(VIEW_CORNER)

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

# final layout
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# timing view
# the model would carry the clock's source latency into every arc, so it is taken out
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_TOP)_[string tolower $corner] \
  $::env(VIEW_DIR)/$::env(VIEW_TOP)_[string tolower $corner].lib

# abstract, once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(VIEW_TOP).lef
}
