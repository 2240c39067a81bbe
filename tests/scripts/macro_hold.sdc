create_clock -name core_clk -period 853.333 [get_ports core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_input_delay -clock core_clk -max 340 [get_ports desc_valid]
set_input_delay -clock core_clk -min 0 [get_ports desc_valid]
set_output_delay -clock core_clk -max 340 [get_ports desc_ready]
set_output_delay -clock core_clk -min 0 [get_ports desc_ready]
