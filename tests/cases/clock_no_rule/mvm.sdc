create_clock -name core_clk -period 7.518 [get_ports core_clk]
set_input_delay -clock core_clk 1.0 [get_ports in_data]
set_output_delay -clock core_clk 1.0 [get_ports out_data]
