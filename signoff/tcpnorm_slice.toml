# State slice of the TCP option normalizer: implementation
include = "signoff/tcpnorm_slice.limits.toml"
design = "designs/tcpnorm_slice.json"

[files]
synth = "build/tcpnorm_slice/1_synth.v"
def = "build/tcpnorm_slice/final.def"
gds = "build/tcpnorm_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcpnorm_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcpnorm_slice.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL leaves scan_in unread and ties scan_out low"

# Port budgets: the top takes 40% of the period on each side
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
