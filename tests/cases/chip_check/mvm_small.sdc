# Stand-alone constraints of the small model. Port delays count from the clock edge at the source.
create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_input_delay -clock core_clk -max [expr {3.0 + 2.4}] [get_ports data_in]
set_input_delay -clock core_clk -min [expr {0.0 + 2.4}] [get_ports data_in]
set_output_delay -clock core_clk -max [expr {3.0 - 2.4}] [get_ports data_out]
set_output_delay -clock core_clk -min [expr {0.0 - 2.4}] [get_ports data_out]
