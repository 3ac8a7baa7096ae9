# tcpnorm_slice constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
# clk_core runs at 1.176 ns in the 850 MHz part. The 950 MHz speed grade
# times the same layout at 1.052 ns, which the sign-off's grade
# configuration and the layout flow pass as CORE_PERIOD in ps
# (specification, Speed grade). The shift mode stays at 100 MHz.
set func_period 1176
if {[info exists ::CORE_PERIOD]} {
  set func_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set func_period $::env(CORE_PERIOD)
}
set period [dict get [list func $func_period shift 10000] $mode]

# clk_core
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it takes 10% each way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Test controls
if {$mode eq "func"} {
  # Functional mode holds scan shift and the clock-gate test enable off.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # Shift mode runs every chain with the clock gates held open.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Port electrical
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $outputs

# Port budgets
# The top takes half the period on each side, counted from the mean
# clock arrival at the slice registers. For hold, each input bus changes at
# the earliest its own budget after that mean (doc/plan.rst, Boundary
# budgets), so the slice repairs hold only for its own skew beyond that.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget [expr {0.5 * $period}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 10 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Earliest input changes, in ps after the mean register clock
foreach {pattern earliest} {
  hdr_in_data* 17 hdr_in_meta* 21 hdr_in_offset* 37 hdr_in_valid 17 hdr_in_pass 28 rst_core_n 38 scan_in* 17
} {
  set_input_delay {*}$outside -min $earliest [get_ports $pattern]
}
