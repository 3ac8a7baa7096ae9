# State slice of the TCP option normalizer, 950 MHz speed grade: the layout
# of tcpnorm_slice, timed with clk_core at 1.052 ns
include = ["signoff/tcpnorm_slice_950.limits.toml", "signoff/tcpnorm_slice_950.timing.toml", "signoff/tcpnorm_slice.common.toml"]
design = "designs/tcpnorm_slice_950.json"

[files]
synth = "build/tcpnorm_slice/1_synth.v"
def = "build/tcpnorm_slice/final.def"
gds = "build/tcpnorm_slice/final.gds"
