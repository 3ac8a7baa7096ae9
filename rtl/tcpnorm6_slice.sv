// Normalizer slice, six-slice part

module tcpnorm6_slice (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         hdr_in_valid,
  input  logic         hdr_in_pass,
  input  logic [511:0] hdr_in_data,
  input  logic [63:0]  hdr_in_meta,
  input  logic [31:0]  hdr_in_offset,
  output logic         hdr_out_valid,
  output logic [511:0] hdr_out_data,
  output logic [7:0]   hdr_out_verdict,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  tcpnorm_slice u_slice (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .hdr_in_valid    (hdr_in_valid),
    .hdr_in_pass     (hdr_in_pass),
    .hdr_in_data     (hdr_in_data),
    .hdr_in_meta     (hdr_in_meta),
    .hdr_in_offset   (hdr_in_offset),
    .hdr_out_valid   (hdr_out_valid),
    .hdr_out_data    (hdr_out_data),
    .hdr_out_verdict (hdr_out_verdict),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
