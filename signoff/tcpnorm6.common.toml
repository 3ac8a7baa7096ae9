# Dispatch top of the six-slice part of the TCP option normalizer: settings
# of every build of it. The top sits one level down, as u_top of tcpnorm6,
# so every internal name takes that prefix.

# Hardened slice of the six-slice part, placed six times
[[macro]]
name = "tcpnorm6_slice"
lef = "$slice_lef"
gds = "$slice_gds"
lib = { slow = "$slice_slow", typical = "$slice_typical", fast = "$slice_fast" }
report = "$slice_report"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched after placement, and the RTL leaves their inputs unread and ties their outputs low"

# Metadata bits that the interface marks as ignored
[[allow]]
what = "unread_input"
names = [
  "hdr_in_meta[12]", "hdr_in_meta[13]", "hdr_in_meta[14]", "hdr_in_meta[15]", "hdr_in_meta[40]",
  "hdr_in_meta[41]", "hdr_in_meta[42]", "hdr_in_meta[43]", "hdr_in_meta[44]", "hdr_in_meta[45]",
  "hdr_in_meta[46]", "hdr_in_meta[47]", "hdr_in_meta[48]", "hdr_in_meta[49]", "hdr_in_meta[50]",
  "hdr_in_meta[51]", "hdr_in_meta[52]", "hdr_in_meta[53]", "hdr_in_meta[54]", "hdr_in_meta[55]",
  "hdr_in_meta[56]", "hdr_in_meta[57]", "hdr_in_meta[58]", "hdr_in_meta[59]", "hdr_in_meta[60]",
  "hdr_in_meta[61]", "hdr_in_meta[62]", "hdr_in_meta[63]"
]
reason = "bits 15:12 and 63:40 of the metadata are ignored by the interface description, so nothing reads them"

# Resets and clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "the reset inputs are held inactive while the chains shift"

[[crossing]]
scheme = "qualified"
from = ["u_top.u_ring_node.request_*", "u_top.u_config.response_*"]
reason = "address, data and write flag held stable while the request is open, and the response while the acknowledge is, each read only behind the synchronized request or acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_top.u_ring_node.request*", "u_top.u_config.acknowledge*", "u_top.u_config.core_reset_flag*", "u_top.u_ring_node.flag_acknowledge*"]
reason = "request and acknowledge of the four-phase handshake, and the core reset flag and its acknowledge, each into a two-flop synchronizer"

# Port budgets in shift, and of the scan ports
# The header and ring ports keep their functional budgets while the chains
# shift, and the tester takes a tenth of the period on the scan ports.
[[timing.port]]
name = "hdr_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
