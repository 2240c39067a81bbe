# clocks
# the core period is the grade's: 853.333 ps for 1.171875 GHz unless the build names another
set core_period 853.333
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have a typical view only, so they take twice the derate of the cells
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# test mode
# scan_en is 0 in functional mode, which also keeps every SRAM enable and every clock gate under functional control
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets from the mean arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# descriptors
set_input_delay {*}$core_outside -max 340 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -max 340 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# output stream
set_input_delay {*}$core_outside -max 380 [get_ports tx_tready]
set_input_delay {*}$core_outside -min 0 [get_ports tx_tready]
set_output_delay {*}$core_outside -max 380 [get_ports {tx_tvalid tx_tdata[*] tx_tkeep[*] tx_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {tx_tvalid tx_tdata[*] tx_tkeep[*] tx_tlast}]

# ahb-lite and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# scan chains
# chains 0 to 6 shift on core_clk and chain 7 on fabric_clk; they carry nothing in this mode and get 40% of the period outside
set_input_delay {*}$core_outside -max 340 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 340 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$fabric_outside -max 1000 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[7]}]

# resets
# the input delays only mark the reset pins as timed inputs, since the timer leaves a path from a port without one unconstrained, and the bound below replaces them
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]
# both reset pins are asynchronous and are sampled only by their own domain's reset synchronizer; one core period keeps that first stage close to its pin
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}] $core_period
# an asynchronous pin has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# clock crossings
# the core copies the held request fields only after the request has passed both stages of its synchronizer, and the fabric samples the held read data only after the acknowledge has passed both of its own; one core period bounds every crossing path well inside that
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] $core_period
# the clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
