# State slice of the TCP option normalizer: modes and port budgets of the 950
# MHz grade. The constraints take clk_core's functional period from
# CORE_PERIOD (ps), and the shift mode stays at 100 MHz.
[[mode]]
name = "func"
sdc = ["constraints/tcpnorm_slice.sdc"]
vars = { CORE_PERIOD = "1052" }

[[mode]]
name = "shift"
sdc = ["constraints/tcpnorm_slice.sdc"]
vars = { CORE_PERIOD = "1052" }

# Port budgets
# The top takes half the period on each side (526 ps at 1.052 ns). Each
# input bus changes at the earliest its own hold budget after the mean
# register clock, in ps and the same at both grades (plan,
# Boundary budgets). Each bus's own entry stands ahead of the one for every
# port.
[[timing.port]]
name = "hdr_in_data*"
input_ns = [0.017, 0.526]

[[timing.port]]
name = "hdr_in_meta*"
input_ns = [0.021, 0.526]

[[timing.port]]
name = "hdr_in_offset*"
input_ns = [0.037, 0.526]

[[timing.port]]
name = "hdr_in_valid"
input_ns = [0.017, 0.526]

[[timing.port]]
name = "hdr_in_pass"
input_ns = [0.028, 0.526]

[[timing.port]]
name = "scan_in*"
input_ns = [0.017, 0.526]

[[timing.port]]
name = "scan_en"
input_ns = [0.010, 0.526]

[[timing.port]]
name = "test_mode"
input_ns = [0.010, 0.526]

[[timing.port]]
name = "*"
input_ns = [0.038, 0.526]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
