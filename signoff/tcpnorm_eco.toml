# Dispatch top of the TCP option normalizer: the metal-only ECO rehearsal
# The released top's layout with the rehearsal's slice merged in. Its RTL and
# bench are the released ones with the patches of tests/cases/eco_rehearsal.
include = ["signoff/tcpnorm.limits.toml", "signoff/tcpnorm.modes.toml", "signoff/tcpnorm.sources.toml", "signoff/tcpnorm.common.toml"]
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

# The top's own layout is the released one: files.def is the released DEF
# itself, and only the GDS takes the variant slice's layout. The sign-off
# refuses a [frozen] start that is the final layout itself, so the table is
# left out here; every mask of the top's own layers is the released one.
