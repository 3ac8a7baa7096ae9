// Timestamp offset generator

module tcpnorm_offset_gen (
    input  logic        clk_core,
    input  logic        reset_n,
    input  logic        accept,
    input  logic [63:0] key,
    output logic [31:0] offset
);

    localparam int ROUNDS = 4;
    localparam int FIRST_ROUNDS = 2;
    localparam int ROTATION [ROUNDS] = '{7, 9, 13, 18};

    logic        accepted;
    logic [31:0] header_count;
    logic [31:0] next_count;
    logic [31:0] same_a;
    logic [31:0] same_b;
    logic [31:0] plus_a;
    logic [31:0] plus_b;
    logic [31:0] early_same_a;
    logic [31:0] early_same_b;
    logic [31:0] early_plus_a;
    logic [31:0] early_plus_b;
    logic [31:0] mix_a;
    logic [31:0] mix_b;

    function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
        return (value << amount) | (value >> (32 - amount));
    endfunction

    // Count the accepted headers
    // The count is clocked every cycle and loads through a multiplexer, since
    // accept comes from the header input and a clock gate's enable would
    // need it ahead of the gate's early clock.
    assign next_count = header_count + 32'd1;

    always_ff @(posedge clk_core) begin
        if (!reset_n) begin
            header_count <= '0;
            accepted <= 1'b0;
        end else begin
            header_count <= accept ? next_count : header_count;
            accepted <= accept;
        end
    end

    // First rounds of the mix
    // Both rounds run a cycle early, for the count and for the count plus
    // one. The count of the next cycle is one of the two, and accepted picks
    // it, so the offset register sees only the last rounds. The key thereby
    // reaches the offset one cycle after its register.
    always_comb begin
        early_same_a = header_count ^ key[31:0];
        early_same_b = key[63:32];
        early_plus_a = next_count ^ key[31:0];
        early_plus_b = key[63:32];
        for (int round = 0; round < FIRST_ROUNDS; round++) begin
            early_same_a = early_same_a + early_same_b;
            early_same_b = rotate_left(early_same_b, ROTATION[round]) ^ early_same_a;
            early_plus_a = early_plus_a + early_plus_b;
            early_plus_b = rotate_left(early_plus_b, ROTATION[round]) ^ early_plus_a;
        end
    end

    always_ff @(posedge clk_core) begin
        same_a <= early_same_a;
        same_b <= early_same_b;
        plus_a <= early_plus_a;
        plus_b <= early_plus_b;
    end

    // Last rounds of the mix
    always_comb begin
        mix_a = accepted ? plus_a : same_a;
        mix_b = accepted ? plus_b : same_b;
        for (int round = FIRST_ROUNDS; round < ROUNDS; round++) begin
            mix_a = mix_a + mix_b;
            mix_b = rotate_left(mix_b, ROTATION[round]) ^ mix_a;
        end
    end

    // Hold the offset of the next header
    // The register follows the count of the cycle before, so the header
    // sampled at T0 finds its own offset here when T1 takes it.
    always_ff @(posedge clk_core) begin
        offset <= mix_a ^ mix_b;
    end

endmodule
