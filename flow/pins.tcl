source $::env(FLOORPLAN_DATA)

# a grade other than release 1.0 takes 1.0's pins where they are, so that it drops into 1.0's place
if {[info exists ::env(FROZEN_PINS)] && $::env(FROZEN_PINS) ne ""} {
  source $::env(FROZEN_PINS)
  return
}

set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set die_height [expr {[$die dy] / 1000.0}]
set centre [expr {$die_width / 2.0}]

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$names eq {}} {
    error "no port matches $patterns"
  }
  return $names
}

# descriptors on the west edge of band B, below the packet-number memory
lassign $::floorplan(band,B) band_bottom band_top
lassign $::floorplan(macro,pn) name x y
set_io_pin_constraint -pin_names [ports_matching {desc_ready desc_valid desc_data*}] \
  -region left:[expr {$band_bottom + 2.0}]-[expr {$y - 2.0}] -group -order

# output stream on the east edge beside the frame builder, below the H memory
lassign $::floorplan(band,D2) band_bottom band_top
lassign $::floorplan(macro,h) name x y
set_io_pin_constraint -pin_names [ports_matching {tx_tready tx_tvalid tx_tlast tx_tkeep* tx_tdata*}] \
  -region right:[expr {$band_bottom + 4.0}]-[expr {min($band_top, $y) - 2.0}] -group -order

# clocks and resets at the middle of the north edge, AHB and irq on either side
set_io_pin_constraint -pin_names [ports_matching {core_clk core_rst_n fabric_clk fabric_rst_n}] \
  -region top:[expr {$centre - 3.0}]-[expr {$centre + 3.0}] -group -order
set_io_pin_constraint -pin_names [ports_matching {ahb_* irq}] -region top:*

# scan on the south edge
set_io_pin_constraint -pin_names [ports_matching {scan_en scan_in* scan_out*}] -region bottom:* -group -order

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -corner_avoidance 3.0 -min_distance 2 -min_distance_in_tracks
