// Reset synchronizer

module tcpnorm_reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst_n,
    output logic rst_sync_n
);

    logic [STAGES-1:0] stage_n;

    // Assert at once, release after STAGES edges
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_n <= '0;
        end else begin
            stage_n <= {stage_n[STAGES-2:0], 1'b1};
        end
    end

    assign rst_sync_n = stage_n[STAGES-1];

endmodule
