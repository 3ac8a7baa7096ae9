# Dispatch top of the six-slice part of the TCP option normalizer:
# implementation. Six tcpnorm6_slice blocks, whose power and levels come
# from the six-slice slice's whole run.
include = ["signoff/tcpnorm6.limits.toml", "signoff/tcpnorm.modes.toml", "signoff/tcpnorm6.sources.toml", "signoff/tcpnorm6.common.toml"]
design = "designs/tcpnorm6.json"
# Six slices and the band run long in simulation and layout checks
patience = 3

# Slice timing views: the six-slice slice flow's
[vars]
slice_slow = "build/tcpnorm6_slice/tcpnorm6_slice_slow.lib"
slice_typical = "build/tcpnorm6_slice/tcpnorm6_slice_typical.lib"
slice_fast = "build/tcpnorm6_slice/tcpnorm6_slice_fast.lib"
slice_lef = "build/tcpnorm6_slice/tcpnorm6_slice.lef"
slice_gds = "build/tcpnorm6_slice/final.gds"
slice_report = "build/signoff/tcpnorm6_slice.full/report.json"

[files]
synth = "build/tcpnorm6/1_synth.v"
def = "build/tcpnorm6/final.def"
gds = "build/tcpnorm6/final.gds"
