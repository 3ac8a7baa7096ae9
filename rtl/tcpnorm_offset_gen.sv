// Timestamp offset generator

module tcpnorm_offset_gen (
    input  logic        clk_core,
    input  logic        reset_n,
    input  logic        test_mode,
    input  logic        accept,
    input  logic [63:0] key,
    output logic [31:0] offset
);

    localparam int ROUNDS = 4;
    localparam int ROTATION [ROUNDS] = '{7, 9, 13, 18};

    logic        count_clock;
    logic [31:0] header_count;
    logic [31:0] mix_a;
    logic [31:0] mix_b;

    function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
        return (value << amount) | (value >> (32 - amount));
    endfunction

    // Count the accepted headers
    tcpnorm_clock_gate u_count_gate (
        .clk         (clk_core),
        .enable      (accept || !reset_n),
        .test_enable (test_mode),
        .gclk        (count_clock)
    );

    always_ff @(posedge count_clock) begin
        if (!reset_n) begin
            header_count <= '0;
        end else begin
            header_count <= header_count + 32'd1;
        end
    end

    // Mix the key with the count
    always_comb begin
        mix_a = header_count ^ key[31:0];
        mix_b = key[63:32];
        for (int round = 0; round < ROUNDS; round++) begin
            mix_a = mix_a + mix_b;
            mix_b = rotate_left(mix_b, ROTATION[round]) ^ mix_a;
        end
    end

    // Hold the offset of the next header
    // The register follows the count and key of the cycle before, so the
    // header sampled at T0 finds its own offset here when T1 takes it.
    always_ff @(posedge clk_core) begin
        offset <= mix_a ^ mix_b;
    end

endmodule
