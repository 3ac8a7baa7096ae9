# State slice of the TCP option normalizer: implementation
include = ["signoff/tcpnorm_slice.limits.toml", "signoff/tcpnorm_slice.timing.toml", "signoff/tcpnorm_slice.common.toml"]
design = "designs/tcpnorm_slice.json"

[files]
synth = "build/tcpnorm_slice/1_synth.v"
def = "build/tcpnorm_slice/final.def"
gds = "build/tcpnorm_slice/final.gds"
