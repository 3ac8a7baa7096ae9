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
    always_comb begin
        merged_valid = 1'b0;
        merged_data = '0;
        merged_verdict = '0;
        count_verdict = '0;
        for (int column = 0; column < COLUMNS; column++) begin
            merged_valid = merged_valid | gather_valid[column];
            merged_data = merged_data | gather_data[column];
            merged_verdict = merged_verdict | gather_verdict[column];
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
