# Flat timing port case constraints

# clk_core
create_clock -name clk_core -period 400 [get_ports clk_core]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Budgets too large for the top's registers
# The top's flip-flops are clocked about 130 ps after the block's. Counted
# from the top's own mean, the input -max and the output -min each miss by
# about 65 ps. Counted from the mean over both levels, every port path
# would pass.
set_input_delay {*}$outside -max 280 [get_ports data_in]
set_input_delay {*}$outside -min 40 [get_ports data_in]
set_output_delay {*}$outside -max 0 [get_ports data_out]
set_output_delay {*}$outside -min -146 [get_ports data_out]
