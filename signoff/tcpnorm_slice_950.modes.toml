# State slice of the TCP option normalizer: modes of the 950 MHz grade. The
# constraints take clk_core's functional period from CORE_PERIOD (ps); the
# shift mode stays at 100 MHz.
[[mode]]
name = "func"
sdc = ["constraints/tcpnorm_slice.sdc"]
vars = { CORE_PERIOD = "1052" }

[[mode]]
name = "shift"
sdc = ["constraints/tcpnorm_slice.sdc"]
vars = { CORE_PERIOD = "1052" }
