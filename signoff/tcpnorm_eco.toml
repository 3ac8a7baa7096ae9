# Dispatch top of the TCP option normalizer: the metal-only ECO rehearsal
# The released top's layout with the rehearsal's slice merged in. Its RTL and
# bench are the released ones with the patches of tests/cases/eco_rehearsal.
include = ["signoff/tcpnorm.limits.toml", "signoff/tcpnorm.sources.toml", "signoff/tcpnorm.common.toml"]
name = "tcpnorm_eco"
design = "build/eco_rehearsal/tcpnorm.json"
patience = 3

[vars]
slice_slow = "build/tcpnorm_slice_eco/tcpnorm_slice_eco_slow.lib"
slice_typical = "build/tcpnorm_slice_eco/tcpnorm_slice_eco_typical.lib"
slice_fast = "build/tcpnorm_slice_eco/tcpnorm_slice_eco_fast.lib"
slice_lef = "build/tcpnorm_slice_eco/tcpnorm_slice_eco.lef"
slice_gds = "build/tcpnorm_slice_eco/final.gds"
slice_report = "build/signoff/tcpnorm_slice_eco.full/report.json"

[files]
synth = "build/tcpnorm/1_synth.v"
def = "build/tcpnorm/final.def"
gds = "build/tcpnorm_eco/final.gds"

# The top's own layout is the released one on every layer
[frozen]
start = "build/tcpnorm/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the rehearsal changes only the slice, so the top's masks stay as released"
