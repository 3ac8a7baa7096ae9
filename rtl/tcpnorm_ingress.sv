// Input and broadcast registers

module tcpnorm_ingress #(
    parameter int NUM_SLICES = 8
) (
    input  logic                                  clk_core,
    input  logic                                  reset_n,
    input  logic                                  test_mode,
    input  logic                                  enable,
    input  logic                                  hdr_in_valid,
    input  logic [511:0]                          hdr_in_data,
    input  logic [63:0]                           hdr_in_meta,
    input  logic [31:0]                           offset,
    output logic                                  accept,
    output logic [NUM_SLICES-1:0]                 slice_valid,
    output logic [NUM_SLICES-1:0]                 slice_pass,
    output logic [NUM_SLICES/2-1:0][511:0]        column_data,
    output logic [NUM_SLICES/2-1:0][63:0]         column_meta,
    output logic [NUM_SLICES/2-1:0][31:0]         column_offset
);

    localparam int COLUMNS = NUM_SLICES / 2;
    localparam int META_BITS = 33;

    logic [NUM_SLICES-1:0] slice_hit;
    logic                  routed;
    logic [NUM_SLICES-1:0] valid_next;
    logic [NUM_SLICES-1:0] input_valid;
    logic                  input_pass;
    logic [511:0]          input_data;
    logic [META_BITS-1:0]  input_meta;
    logic                  unused_meta;

    assign accept = hdr_in_valid && reset_n;

    // Decode the owning slice
    // A header goes to its slice only while enabled and when that slice
    // exists. Every other header goes to slice 0 with its pass bit set.
    for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : gen_hit
        assign slice_hit[slice] = hdr_in_meta[10:8] == 3'(slice);
    end

    assign routed = enable && |slice_hit;

    for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : gen_valid
        if (slice == 0) begin : gen_first
            assign valid_next[slice] = hdr_in_valid && (slice_hit[slice] || !routed);
        end else begin : gen_other
            assign valid_next[slice] = hdr_in_valid && slice_hit[slice] && routed;
        end
    end

    // T0 valids
    always_ff @(posedge clk_core) begin
        if (!reset_n) begin
            input_valid <= '0;
        end else begin
            input_valid <= valid_next;
        end
    end

    // T0 header
    // Only the metadata fields that a slice reads are carried. The slice
    // number has been spent on the decode, and the ignored bits go out as 0.
    // The register is clocked in every cycle. A clock gate enabled from
    // hdr_in_valid is clocked ahead of the registers by its own branch of the
    // tree, and the port's budget has no room for that.
    always_ff @(posedge clk_core) begin
        input_pass <= !routed;
        input_data <= hdr_in_data;
        input_meta <= {hdr_in_meta[39:16], hdr_in_meta[11], hdr_in_meta[7:0]};
    end

    assign unused_meta = ^{hdr_in_meta[63:40], hdr_in_meta[15:12]};

    // T1 broadcast copies, one per column
    // The copies are duplicates on purpose, each placed at its own column.
    // They are kept through synthesis under the names broadcast_copy_*.
    for (genvar column = 0; column < COLUMNS; column++) begin : gen_broadcast
        logic                                  column_clock;
        (* keep *) logic [1:0]                 broadcast_copy_valid;
        (* keep *) logic [511:0]               broadcast_copy_data;
        (* keep *) logic [META_BITS-1:0]       broadcast_copy_meta;
        (* keep *) logic [31:0]                broadcast_copy_offset;

        tcpnorm_clock_gate u_column_gate (
            .clk         (clk_core),
            .enable      (|input_valid[2*column +: 2]),
            .test_enable (test_mode),
            .gclk        (column_clock)
        );

        always_ff @(posedge clk_core) begin
            if (!reset_n) begin
                broadcast_copy_valid <= '0;
            end else begin
                broadcast_copy_valid <= input_valid[2*column +: 2];
            end
        end

        always_ff @(posedge column_clock) begin
            broadcast_copy_data <= input_data;
            broadcast_copy_meta <= input_meta;
            broadcast_copy_offset <= offset;
        end

        assign slice_valid[2*column +: 2] = broadcast_copy_valid;
        assign column_data[column] = broadcast_copy_data;
        assign column_meta[column] = {24'd0, broadcast_copy_meta[32:9], 4'd0, broadcast_copy_meta[8], 3'd0, broadcast_copy_meta[7:0]};
        assign column_offset[column] = broadcast_copy_offset;

        // Pass bit, which only slice 0 can receive
        if (column == 0) begin : gen_pass
            (* keep *) logic broadcast_copy_pass;

            always_ff @(posedge column_clock) begin
                broadcast_copy_pass <= input_pass;
            end

            assign slice_pass[1:0] = {1'b0, broadcast_copy_pass};
        end else begin : gen_no_pass
            assign slice_pass[2*column +: 2] = 2'b00;
        end
    end

endmodule
