# State slice of the TCP option normalizer: the ECO rehearsal at 950 MHz
# The rehearsal's variant slice, timed with clk_core at 1.052 ns. Its layout
# and synthesis are those of tcpnorm_slice_eco.
include = ["signoff/tcpnorm_slice_950.limits.toml", "signoff/tcpnorm_slice_950.timing.toml", "signoff/tcpnorm_slice.common.toml"]
name = "tcpnorm_slice_eco_950"
design = "build/eco_rehearsal/tcpnorm_slice_950.json"

[files]
synth = "build/tcpnorm_slice_eco/1_synth.v"
def = "build/tcpnorm_slice_eco/final.def"
gds = "build/tcpnorm_slice_eco/final.gds"

# Metal only, as at the mission's grade: the change takes M1 to M6, and the
# layers above the slice's own stay empty.
[frozen]
start = "build/tcpnorm_slice/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the rehearsal's change of function goes onto the spare cells with new wires on M1 to M6"
