set platform $::env(IMAGE_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  if {![string match *SRAM* $lef]} {
    read_lef $lef
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# supply straps, rails, vias and fill hidden; the signal layers only where IMAGE_LAYERS names them
set shown [expr {[info exists ::env(IMAGE_LAYERS)] ? $::env(IMAGE_LAYERS) : {}}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  if {[lsearch -exact $shown $layer] < 0} {
    lappend options -display_option [list Layers/$layer false]
  }
}
lappend options -display_option {Instances/Physical/*  false}
save_image -resolution 0.15 {*}$options $::env(IMAGE_PNG)
