// Return registers

module tcpnorm_return #(
    parameter int NUM_SLICES = 8
) (
    input  logic                           clk_core,
    input  logic                           reset_n,
    input  logic [NUM_SLICES-1:0]          slice_valid,
    input  logic [NUM_SLICES-1:0][511:0]   slice_data,
    input  logic [NUM_SLICES-1:0][7:0]     slice_verdict,
    output logic                           hdr_out_valid,
    output logic [511:0]                   hdr_out_data,
    output logic [7:0]                     hdr_out_verdict,
    output logic [6:0]                     count_verdict
);

    localparam int COLUMNS = NUM_SLICES / 2;
    localparam int VERDICTS = 7;
    localparam logic [7:0] VERDICT_CODE [VERDICTS] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h81, 8'h82, 8'h83};

    logic [COLUMNS-1:0]                gather_valid;
    logic [COLUMNS-1:0][511:0]         gather_data;
    logic [COLUMNS-1:0][7:0]           gather_verdict;
    logic [COLUMNS-1:0][VERDICTS-1:0]  gather_count;
    logic                              merged_valid;
    logic [511:0]                      merged_data;
    logic [7:0]                        merged_verdict;

    // R1, one per column
    // A slice drives zeros without a valid, so an OR of the two slices is
    // the owner's result. The verdict is decoded here for the counters, to
    // keep the band crossing to R2 free of it.
    for (genvar column = 0; column < COLUMNS; column++) begin : gen_gather
        logic [7:0] column_verdict;

        assign column_verdict = slice_verdict[2*column] | slice_verdict[2*column+1];

        always_ff @(posedge clk_core) begin
            if (!reset_n) begin
                gather_valid[column] <= 1'b0;
            end else begin
                gather_valid[column] <= slice_valid[2*column] || slice_valid[2*column+1];
            end
        end

        always_ff @(posedge clk_core) begin
            gather_data[column] <= slice_data[2*column] | slice_data[2*column+1];
            gather_verdict[column] <= column_verdict;
        end

        for (genvar code = 0; code < VERDICTS; code++) begin : gen_count
            always_ff @(posedge clk_core) begin
                gather_count[column][code] <= column_verdict == VERDICT_CODE[code];
            end
        end
    end

    // Merge the columns
    // Each returned bit is an OR chain that starts at the outer columns and
    // picks up each column's R1 on its way to the column above its pin, so
    // that it crosses any cut of the band once. The chain links are kept,
    // because a balanced OR tree would cross the middle of the band with
    // every column's copy.
    localparam int PINS = 1 + 64 + 1 + 8 + 1024;
    localparam int RETURN_BITS = 1 + 8 + 512;

    logic [COLUMNS-1:0][RETURN_BITS-1:0] gather_bits;
    logic [RETURN_BITS-1:0]              merged_bits;

    // Bottom-edge position of a returned bit: valid, verdict, then byte lanes
    function automatic int pin_position(input int bit_index);
        if (bit_index == 0) begin
            return 65;
        end
        if (bit_index < 9) begin
            return 66 + bit_index - 1;
        end
        return 74 + 16 * ((bit_index - 9) / 8) + 8 + (bit_index - 9) % 8;
    endfunction

    for (genvar column = 0; column < COLUMNS; column++) begin : gen_bits
        assign gather_bits[column] = {gather_data[column], gather_verdict[column], gather_valid[column]};
    end

    for (genvar bit_index = 0; bit_index < RETURN_BITS; bit_index++) begin : gen_chain
        localparam int HOME = pin_position(bit_index) * COLUMNS / PINS;

        // Links past the home column stay unused at 0
        /* verilator lint_off UNUSEDSIGNAL */
        (* keep *) logic [COLUMNS-1:0] west;
        (* keep *) logic [COLUMNS-1:0] east;
        /* verilator lint_on UNUSEDSIGNAL */
        logic                          from_west;
        logic                          from_east;

        for (genvar column = 0; column < COLUMNS; column++) begin : gen_link
            if (column < HOME) begin : gen_west
                if (column == 0) begin : gen_first
                    assign west[column] = gather_bits[column][bit_index];
                end else begin : gen_next
                    assign west[column] = west[column-1] | gather_bits[column][bit_index];
                end
            end else begin : gen_no_west
                assign west[column] = 1'b0;
            end

            if (column > HOME) begin : gen_east
                if (column == COLUMNS - 1) begin : gen_first
                    assign east[column] = gather_bits[column][bit_index];
                end else begin : gen_next
                    assign east[column] = east[column+1] | gather_bits[column][bit_index];
                end
            end else begin : gen_no_east
                assign east[column] = 1'b0;
            end
        end

        if (HOME > 0) begin : gen_from_west
            assign from_west = west[HOME-1];
        end else begin : gen_no_from_west
            assign from_west = 1'b0;
        end

        if (HOME < COLUMNS - 1) begin : gen_from_east
            assign from_east = east[HOME+1];
        end else begin : gen_no_from_east
            assign from_east = 1'b0;
        end

        assign merged_bits[bit_index] = from_west | gather_bits[HOME][bit_index] | from_east;
    end

    assign {merged_data, merged_verdict, merged_valid} = merged_bits;

    // Counter flags of the columns
    always_comb begin
        count_verdict = '0;
        for (int column = 0; column < COLUMNS; column++) begin
            count_verdict = count_verdict | gather_count[column];
        end
    end

    // R2 output register
    // The data is cleared with the valid, because the first edge of a reset
    // drops the valid while R1 may still hold a header.
    always_ff @(posedge clk_core) begin
        if (!reset_n) begin
            hdr_out_valid <= 1'b0;
            hdr_out_data <= '0;
            hdr_out_verdict <= '0;
        end else begin
            hdr_out_valid <= merged_valid;
            hdr_out_data <= merged_data;
            hdr_out_verdict <= merged_verdict;
        end
    end

endmodule
