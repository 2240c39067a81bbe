add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and the M8/M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.8 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.2 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.2 -pitch 10.8 -offset 4.0 -extend_to_boundary

# V6 cuts 34 nm apart break the spacing rule, and M8 to M9 arrays break the GDS
# wires, so both get a wider cut pitch
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# own M5 and M7 straps over each macro and its halo
# A macro's whole current enters through its thin M4 pins, and the packet-number
# register file takes 6.4 mW on 8.4 um of width, so the M5 straps over the macros
# are 2.5 times as dense as the core's and M7 comes down onto every M6 strap there.
# Macro placement moves each macro up to 48 nm off the row grid, so a grid halo as deep as the
# cut rows ends within 70 nm of the rail of the nearest row of cells. The core M5 straps then stop
# short of that rail, which gets no via over the macro's width. PDN_MACRO_HALO_Y = 0.945, half a
# row less, keeps that rail at least 135 nm outside the grid halo.
set grid_halo_y $::env(MACRO_ROWS_HALO_Y)
if {[info exists ::env(PDN_MACRO_HALO_Y)] && $::env(PDN_MACRO_HALO_Y) ne ""} {
  set grid_halo_y $::env(PDN_MACRO_HALO_Y)
}
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $::env(MACRO_ROWS_HALO_X) $grid_halo_y $::env(MACRO_ROWS_HALO_X) $grid_halo_y]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.8 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8}
