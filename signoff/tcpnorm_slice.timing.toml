# State slice of the TCP option normalizer: modes and port budgets of the
# 850 MHz part, with clk_core at the constraints' own 1.176 ns in func
[[mode]]
name = "func"
sdc = ["constraints/tcpnorm_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcpnorm_slice.sdc"]

# Port budgets
# The top takes half the period on each side (588 ps at 1.176 ns). Each
# input bus changes at the earliest its own hold budget after the mean
# register clock, in ps and the same at both grades (plan,
# Boundary budgets). Each bus's own entry stands ahead of the one for every
# port.
[[timing.port]]
name = "hdr_in_data*"
input_ns = [0.017, 0.588]

[[timing.port]]
name = "hdr_in_meta*"
input_ns = [0.021, 0.588]

[[timing.port]]
name = "hdr_in_offset*"
input_ns = [0.037, 0.588]

[[timing.port]]
name = "hdr_in_valid"
input_ns = [0.017, 0.588]

[[timing.port]]
name = "hdr_in_pass"
input_ns = [0.028, 0.588]

[[timing.port]]
name = "scan_in*"
input_ns = [0.017, 0.588]

[[timing.port]]
name = "scan_en"
input_ns = [0.010, 0.588]

[[timing.port]]
name = "test_mode"
input_ns = [0.010, 0.588]

[[timing.port]]
name = "*"
input_ns = [0.038, 0.588]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
