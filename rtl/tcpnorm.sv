// TCP option normalizer

module tcpnorm #(
    parameter int NUM_SLICES = 8
) (
    input  logic                     clk_core,
    input  logic                     rst_core_n,
    input  logic                     clk_ring,
    input  logic                     rst_ring_n,

    input  logic                     hdr_in_valid,
    input  logic [511:0]             hdr_in_data,
    input  logic [63:0]              hdr_in_meta,
    output logic                     hdr_out_valid,
    output logic [511:0]             hdr_out_data,
    output logic [7:0]               hdr_out_verdict,

    input  logic                     ring_in_valid,
    input  logic [31:0]              ring_in_data,
    output logic                     ring_out_valid,
    output logic [31:0]              ring_out_data,

    input  logic                     test_mode,
    input  logic                     scan_en,
    input  logic [4*NUM_SLICES+4:0]  scan_in,
    output logic [4*NUM_SLICES+4:0]  scan_out
);

    localparam int COLUMNS = NUM_SLICES / 2;
    localparam int SLICE_CHAINS = 4 * NUM_SLICES;

    logic                             core_reset_sync_n;
    logic                             ring_reset_sync_n;
    logic                             ring_reset_n;
    logic                             core_reset_ring_n;
    logic                             enable;
    logic [63:0]                      key;
    logic                             accept;
    logic [31:0]                      offset;
    logic [NUM_SLICES-1:0]            slice_in_valid;
    logic [NUM_SLICES-1:0]            slice_in_pass;
    logic [COLUMNS-1:0][511:0]        column_data;
    logic [COLUMNS-1:0][63:0]         column_meta;
    logic [COLUMNS-1:0][31:0]         column_offset;
    logic [NUM_SLICES-1:0]            slice_out_valid;
    logic [NUM_SLICES-1:0][511:0]     slice_out_data;
    logic [NUM_SLICES-1:0][7:0]       slice_out_verdict;
    logic [6:0]                       count_verdict;
    logic                             request;
    logic [15:0]                      request_address;
    logic                             request_write;
    logic [31:0]                      request_data;
    logic                             acknowledge;
    logic [31:0]                      response_data;
    logic                             response_badaddr;
    logic                             core_reset_flag;
    logic                             flag_acknowledge;
    logic                             unused_scan_in;

    // Core reset
    // The synchronized reset reaches every slice through one register per
    // column and one inside the slice. The top's own registers take two
    // registers of their own, so every valid of the header path leaves reset
    // on the same edge. The copies are kept apart through synthesis.
    tcpnorm_reset_sync #(
        .STAGES (4)
    ) u_core_reset_sync (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .rst_sync_n (core_reset_sync_n)
    );

    (* keep *) logic [COLUMNS-1:0] slice_reset_n;
    (* keep *) logic               top_reset_stage_n;
    (* keep *) logic               top_reset_n;

    always_ff @(posedge clk_core) begin
        slice_reset_n <= {COLUMNS{core_reset_sync_n}};
        top_reset_stage_n <= core_reset_sync_n;
        top_reset_n <= top_reset_stage_n;
    end

    // Ring reset
    tcpnorm_reset_sync #(
        .STAGES (2)
    ) u_ring_reset_sync (
        .clk        (clk_ring),
        .rst_n      (rst_ring_n),
        .rst_sync_n (ring_reset_sync_n)
    );

    always_ff @(posedge clk_ring) begin
        ring_reset_n <= ring_reset_sync_n;
    end

    // Core reset in the ring domain, for the ring node's request
    tcpnorm_reset_sync #(
        .STAGES (2)
    ) u_core_reset_ring_sync (
        .clk        (clk_ring),
        .rst_n      (rst_core_n),
        .rst_sync_n (core_reset_ring_n)
    );

    // T0 and T1
    tcpnorm_ingress #(
        .NUM_SLICES (NUM_SLICES)
    ) u_ingress (
        .clk_core      (clk_core),
        .reset_n       (top_reset_n),
        .test_mode     (test_mode),
        .enable        (enable),
        .hdr_in_valid  (hdr_in_valid),
        .hdr_in_data   (hdr_in_data),
        .hdr_in_meta   (hdr_in_meta),
        .offset        (offset),
        .accept        (accept),
        .slice_valid   (slice_in_valid),
        .slice_pass    (slice_in_pass),
        .column_data   (column_data),
        .column_meta   (column_meta),
        .column_offset (column_offset)
    );

    // Offsets
    tcpnorm_offset_gen u_offset_gen (
        .clk_core  (clk_core),
        .reset_n   (top_reset_n),
        .accept    (accept),
        .key       (key),
        .offset    (offset)
    );

    // Slices
    // The six-slice part takes the slice of its own outline, a module of
    // its own. The loop below keeps its names and runs no pass at six.
    if (NUM_SLICES == 6) begin : gen_six
        for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : gen_slice
            tcpnorm6_slice u_slice (
                .clk_core        (clk_core),
                .rst_core_n      (slice_reset_n[slice/2]),
                .hdr_in_valid    (slice_in_valid[slice]),
                .hdr_in_pass     (slice_in_pass[slice]),
                .hdr_in_data     (column_data[slice/2]),
                .hdr_in_meta     (column_meta[slice/2]),
                .hdr_in_offset   (column_offset[slice/2]),
                .hdr_out_valid   (slice_out_valid[slice]),
                .hdr_out_data    (slice_out_data[slice]),
                .hdr_out_verdict (slice_out_verdict[slice]),
                .test_mode       (test_mode),
                .scan_en         (scan_en),
                .scan_in         (scan_in[4*slice +: 4]),
                .scan_out        (scan_out[4*slice +: 4])
            );
        end
    end

    for (genvar slice = 0; slice < (NUM_SLICES == 6 ? 0 : NUM_SLICES); slice++) begin : gen_slice
        tcpnorm_slice u_slice (
            .clk_core        (clk_core),
            .rst_core_n      (slice_reset_n[slice/2]),
            .hdr_in_valid    (slice_in_valid[slice]),
            .hdr_in_pass     (slice_in_pass[slice]),
            .hdr_in_data     (column_data[slice/2]),
            .hdr_in_meta     (column_meta[slice/2]),
            .hdr_in_offset   (column_offset[slice/2]),
            .hdr_out_valid   (slice_out_valid[slice]),
            .hdr_out_data    (slice_out_data[slice]),
            .hdr_out_verdict (slice_out_verdict[slice]),
            .test_mode       (test_mode),
            .scan_en         (scan_en),
            .scan_in         (scan_in[4*slice +: 4]),
            .scan_out        (scan_out[4*slice +: 4])
        );
    end

    // R1 and R2
    tcpnorm_return #(
        .NUM_SLICES (NUM_SLICES)
    ) u_return (
        .clk_core        (clk_core),
        .reset_n         (top_reset_n),
        .slice_valid     (slice_out_valid),
        .slice_data      (slice_out_data),
        .slice_verdict   (slice_out_verdict),
        .hdr_out_valid   (hdr_out_valid),
        .hdr_out_data    (hdr_out_data),
        .hdr_out_verdict (hdr_out_verdict),
        .count_verdict   (count_verdict)
    );

    // Configuration and counters
    tcpnorm_config #(
        .NUM_SLICES (NUM_SLICES)
    ) u_config (
        .clk_core         (clk_core),
        .reset_n          (top_reset_n),
        .test_mode        (test_mode),
        .request          (request),
        .request_address  (request_address),
        .request_write    (request_write),
        .request_data     (request_data),
        .acknowledge      (acknowledge),
        .response_data    (response_data),
        .response_badaddr (response_badaddr),
        .core_reset_flag  (core_reset_flag),
        .flag_acknowledge (flag_acknowledge),
        .enable           (enable),
        .key              (key),
        .count_header     (accept),
        .count_verdict    (count_verdict)
    );

    // Ring node
    tcpnorm_ring_node u_ring_node (
        .clk_ring         (clk_ring),
        .reset_n          (ring_reset_n),
        .reset_sync_n     (ring_reset_sync_n),
        .core_reset_n     (core_reset_ring_n),
        .test_mode        (test_mode),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data),
        .request          (request),
        .request_address  (request_address),
        .request_write    (request_write),
        .request_data     (request_data),
        .acknowledge      (acknowledge),
        .response_data    (response_data),
        .response_badaddr (response_badaddr),
        .core_reset_flag  (core_reset_flag),
        .flag_acknowledge (flag_acknowledge)
    );

    // Top scan chains
    // The top's own chains are stitched in the layout, so the RTL ties
    // their outputs off.
    assign scan_out[4*NUM_SLICES+4:SLICE_CHAINS] = '0;
    assign unused_scan_in = ^scan_in[4*NUM_SLICES+4:SLICE_CHAINS];

endmodule
