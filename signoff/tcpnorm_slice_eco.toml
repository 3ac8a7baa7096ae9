# State slice of the TCP option normalizer: the metal-only ECO rehearsal
# The variant's RTL, model and bench are the released ones with the patches
# of tests/cases/eco_rehearsal applied, and its layout starts from the
# released slice's routed database.
include = ["signoff/tcpnorm_slice.limits.toml", "signoff/tcpnorm_slice.timing.toml", "signoff/tcpnorm_slice.common.toml"]
name = "tcpnorm_slice_eco"
design = "build/eco_rehearsal/tcpnorm_slice.json"

[files]
synth = "build/tcpnorm_slice_eco/1_synth.v"
def = "build/tcpnorm_slice_eco/final.def"
gds = "build/tcpnorm_slice_eco/final.gds"

# Metal only: the same cells in the same places. The change needs every
# layer of the slice, M1 to M6, since the STRIKE bit's SRAM pins leave the
# macro row on M5 and M6; the layers above the slice's own stay empty.
[frozen]
start = "build/tcpnorm_slice/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the rehearsal's change of function goes onto the spare cells with new wires on M1 to M6"
