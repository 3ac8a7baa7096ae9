# Dispatch top of the TCP option normalizer: implementation
include = ["signoff/tcpnorm.limits.toml", "signoff/tcpnorm.modes.toml", "signoff/tcpnorm.sources.toml", "signoff/tcpnorm.common.toml"]
design = "designs/tcpnorm.json"
# Eight slices and the band run long in simulation and layout checks
patience = 3

# Slice timing views: the slice flow's, or the top flow's budget model with -D
[vars]
slice_slow = "build/tcpnorm_slice/tcpnorm_slice_slow.lib"
slice_typical = "build/tcpnorm_slice/tcpnorm_slice_typical.lib"
slice_fast = "build/tcpnorm_slice/tcpnorm_slice_fast.lib"
slice_lef = "build/tcpnorm_slice/tcpnorm_slice.lef"
slice_gds = "build/tcpnorm_slice/final.gds"
slice_report = "build/signoff/tcpnorm_slice.full/report.json"

[files]
synth = "build/tcpnorm/1_synth.v"
def = "build/tcpnorm/final.def"
gds = "build/tcpnorm/final.gds"
