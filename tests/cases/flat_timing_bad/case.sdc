# Flat timing case constraints

# clk_core
create_clock -name clk_core -period 400 [get_ports clk_core]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Ports
set_input_delay -clock clk_core 0 [get_ports data_in]
set_output_delay -clock clk_core 0 [get_ports data_out*]
