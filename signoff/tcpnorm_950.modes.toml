# Dispatch top of the TCP option normalizer: modes of the 950 MHz grade. The
# constraints take clk_core's functional period from CORE_PERIOD (ps); ring
# and shift clocks and the header ports' absolute budgets stay.
[[mode]]
name = "func"
sdc = ["constraints/tcpnorm.sdc"]
vars = { CORE_PERIOD = "1052" }

[[mode]]
name = "shift"
sdc = ["constraints/tcpnorm.sdc"]
vars = { CORE_PERIOD = "1052" }
