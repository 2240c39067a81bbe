create_clock -name core_clk -period 853.333 [get_ports core_clk]
set_max_transition -clock_path 60 $core_clocks
