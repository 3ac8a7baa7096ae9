// Slice stand-in for the top smoke test

module tcpnorm_slice (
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

    localparam int STAGES = 12;

    logic                          reset_n;
    logic [STAGES-1:0]             stage_valid;
    logic [STAGES-1:0][511:0]      stage_data;
    logic [STAGES-1:0][7:0]        stage_verdict;
    logic [511:0]                  result;
    logic [7:0]                    verdict;
    logic [7:0]                    slice_number;
    logic [7:0]                    verdict_table [7];

    // Find the slice number in the instance path
    initial begin
        string path;
        int    open;
        path = $sformatf("%m");
        open = -1;
        for (int i = 0; i < path.len(); i++) begin
            if (path[i] == "[") open = i;
        end
        slice_number = 8'(path.substr(open + 1, open + 1).atoi());
        verdict_table = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h81, 8'h82, 8'h83};
    end

    // Register the reset once more
    always_ff @(posedge clk_core) reset_n <= rst_core_n;

    // Mark the result with what the slice received
    always_comb begin
        result = hdr_in_data;
        result[56*8 +: 32] = hdr_in_offset;
        result[53*8 +: 24] = hdr_in_meta[39:16];
        result[60*8 +: 8] = hdr_in_meta[7:0];
        result[61*8 +: 8] = hdr_in_meta[15:8];
        result[62*8 +: 8] = {7'd0, hdr_in_pass};
        result[63*8 +: 8] = slice_number;
        verdict = hdr_in_pass ? 8'h03 : verdict_table[hdr_in_data[2:0] % 7];
    end

    // Twelve stages, zero without a valid
    always_ff @(posedge clk_core) begin
        if (!reset_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[STAGES-2:0], hdr_in_valid};
        end
        stage_data[0] <= hdr_in_valid ? result : '0;
        stage_verdict[0] <= hdr_in_valid ? verdict : '0;
        for (int stage = 1; stage < STAGES; stage++) begin
            stage_data[stage] <= stage_valid[stage-1] ? stage_data[stage-1] : '0;
            stage_verdict[stage] <= stage_valid[stage-1] ? stage_verdict[stage-1] : '0;
        end
    end

    assign hdr_out_valid = stage_valid[STAGES-1];
    assign hdr_out_data = stage_valid[STAGES-1] ? stage_data[STAGES-1] : '0;
    assign hdr_out_verdict = stage_valid[STAGES-1] ? stage_verdict[STAGES-1] : '0;
    assign scan_out = scan_in & {4{test_mode & scan_en}};

    logic unused_meta;
    assign unused_meta = ^hdr_in_meta[63:40];

endmodule
