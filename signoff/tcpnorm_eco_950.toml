# Dispatch top of the TCP option normalizer: the ECO rehearsal at 950 MHz
# The released top's layout with the rehearsal's slice merged in, timed with
# clk_core at 1.052 ns. The slices are those of the grade's variant slice
# run, whose power the drop analysis takes.
include = ["signoff/tcpnorm_950.limits.toml", "signoff/tcpnorm_950.modes.toml", "signoff/tcpnorm.sources.toml", "signoff/tcpnorm.common.toml"]
name = "tcpnorm_eco_950"
design = "build/eco_rehearsal/tcpnorm_950.json"
patience = 3

[vars]
slice_slow = "build/tcpnorm_slice_eco/tcpnorm_slice_eco_slow.lib"
slice_typical = "build/tcpnorm_slice_eco/tcpnorm_slice_eco_typical.lib"
slice_fast = "build/tcpnorm_slice_eco/tcpnorm_slice_eco_fast.lib"
slice_lef = "build/tcpnorm_slice_eco/tcpnorm_slice_eco.lef"
slice_gds = "build/tcpnorm_slice_eco/final.gds"
slice_report = "build/signoff/tcpnorm_slice_eco_950.full/report.json"

[files]
synth = "build/tcpnorm/1_synth.v"
def = "build/tcpnorm/final.def"
gds = "build/tcpnorm_eco/final.gds"

# As at the mission's grade, files.def is the released DEF itself, which the
# sign-off refuses as a [frozen] start, so the table is left out.
