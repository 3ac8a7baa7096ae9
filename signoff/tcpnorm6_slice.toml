# State slice of the six-slice part of the TCP option normalizer:
# implementation. The slice's RTL under the module tcpnorm6_slice, in the
# outline of the six-slice part, with the slice's modes, port budgets and
# settings.
include = ["signoff/tcpnorm6_slice.limits.toml", "signoff/tcpnorm_slice.timing.toml", "signoff/tcpnorm_slice.common.toml"]
design = "designs/tcpnorm6_slice.json"

[files]
synth = "build/tcpnorm6_slice/1_synth.v"
def = "build/tcpnorm6_slice/final.def"
gds = "build/tcpnorm6_slice/final.gds"
