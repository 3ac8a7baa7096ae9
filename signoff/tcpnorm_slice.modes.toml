# State slice of the TCP option normalizer: modes of the 850 MHz part, with
# clk_core at the constraints' own 1.176 ns in func
[[mode]]
name = "func"
sdc = ["constraints/tcpnorm_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcpnorm_slice.sdc"]
