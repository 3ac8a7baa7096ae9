# State slice of the TCP option normalizer: settings of every build of it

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

# Power on the bench's workload run, in the functional mode
[power]
mode = "func"
workload = "test=workload"
