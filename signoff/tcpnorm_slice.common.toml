# State slice of the TCP option normalizer: settings of every build of it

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

# Metadata bits that the slice leaves unread
[[allow]]
what = "unread_input"
names = [
  "hdr_in_meta[8]", "hdr_in_meta[9]", "hdr_in_meta[10]", "hdr_in_meta[12]", "hdr_in_meta[13]",
  "hdr_in_meta[14]", "hdr_in_meta[15]", "hdr_in_meta[40]", "hdr_in_meta[41]", "hdr_in_meta[42]",
  "hdr_in_meta[43]", "hdr_in_meta[44]", "hdr_in_meta[45]", "hdr_in_meta[46]", "hdr_in_meta[47]",
  "hdr_in_meta[48]", "hdr_in_meta[49]", "hdr_in_meta[50]", "hdr_in_meta[51]", "hdr_in_meta[52]",
  "hdr_in_meta[53]", "hdr_in_meta[54]", "hdr_in_meta[55]", "hdr_in_meta[56]", "hdr_in_meta[57]",
  "hdr_in_meta[58]", "hdr_in_meta[59]", "hdr_in_meta[60]", "hdr_in_meta[61]", "hdr_in_meta[62]",
  "hdr_in_meta[63]"
]
reason = "bits 10 to 8 of the context index are the slice number, which the top decodes into hdr_in_valid, and the interface marks bits 15 to 12 and 63 to 40 as ignored"

# Port budgets: the top takes 40% of the period on each side, and each
# input bus changes at the earliest its own hold budget after the mean
# register clock (1 to 22 ps, 10 ps for the test controls)
[[timing.port]]
name = "*"
input_pct = [1.88, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "hdr_in_data*"
input_pct = [0.09, 40.0]

[[timing.port]]
name = "hdr_in_meta*"
input_pct = [0.43, 40.0]

[[timing.port]]
name = "hdr_in_offset*"
input_pct = [1.79, 40.0]

[[timing.port]]
name = "hdr_in_valid"
input_pct = [0.09, 40.0]

[[timing.port]]
name = "hdr_in_pass"
input_pct = [1.03, 40.0]

[[timing.port]]
name = "scan_in*"
input_pct = [0.09, 40.0]

[[timing.port]]
name = "scan_en"
input_pct = [0.86, 40.0]

[[timing.port]]
name = "test_mode"
input_pct = [0.86, 40.0]

# Power on the bench's workload run, in the functional mode
[power]
mode = "func"
workload = "test=workload"
