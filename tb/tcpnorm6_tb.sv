// TCP option normalizer testbench
`timescale 1ns/1ps

`include "model/tcpnorm_ref_pkg.sv"
`include "tb/tcpnorm_tb_pkg.sv"

module tcpnorm_tb;

  localparam int SLICES = 6;

  `include "tb/tcpnorm_tb_body.svh"
  `include "tb/tcpnorm_tb_tests.svh"

  tcpnorm6 dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .hdr_in_valid    (hdr_in_valid),
    .hdr_in_data     (hdr_in_data),
    .hdr_in_meta     (hdr_in_meta),
    .hdr_out_valid   (hdr_out_valid),
    .hdr_out_data    (hdr_out_data),
    .hdr_out_verdict (hdr_out_verdict),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
