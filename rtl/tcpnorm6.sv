// TCP option normalizer, six-slice part

module tcpnorm6 (
    input  logic          clk_core,
    input  logic          rst_core_n,
    input  logic          clk_ring,
    input  logic          rst_ring_n,

    input  logic          hdr_in_valid,
    input  logic [511:0]  hdr_in_data,
    input  logic [63:0]   hdr_in_meta,
    output logic          hdr_out_valid,
    output logic [511:0]  hdr_out_data,
    output logic [7:0]    hdr_out_verdict,

    input  logic          ring_in_valid,
    input  logic [31:0]   ring_in_data,
    output logic          ring_out_valid,
    output logic [31:0]   ring_out_data,

    input  logic          test_mode,
    input  logic          scan_en,
    input  logic [28:0]   scan_in,
    output logic [28:0]   scan_out
);

    tcpnorm #(
        .NUM_SLICES (6)
    ) u_top (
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
