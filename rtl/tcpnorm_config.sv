// Configuration registers and counters

module tcpnorm_config #(
    parameter int NUM_SLICES = 8
) (
    input  logic        clk_core,
    input  logic        reset_n,
    input  logic        test_mode,

    input  logic        request,
    input  logic [15:0] request_address,
    input  logic        request_write,
    input  logic [31:0] request_data,
    output logic        acknowledge,
    output logic [31:0] response_data,
    output logic        response_badaddr,
    output logic        core_reset_flag,
    input  logic        flag_acknowledge,

    output logic        enable,
    output logic [63:0] key,

    input  logic        count_header,
    input  logic [6:0]  count_verdict
);

    localparam logic [15:0] ADDRESS_CTRL = 16'h0000;
    localparam logic [15:0] ADDRESS_KEY_LO = 16'h0001;
    localparam logic [15:0] ADDRESS_KEY_HI = 16'h0002;
    localparam logic [15:0] ADDRESS_ID = 16'h0003;
    localparam logic [12:0] ADDRESS_COUNTERS = 13'h0002;
    localparam logic [31:0] ID_VALUE = 32'h544E_0000 | (32'(NUM_SLICES) << 8);
    localparam int COUNTERS = 8;

    logic                    request_sync;
    logic                    flag_acknowledge_sync;
    logic                    access;
    logic                    counter_address;
    logic                    known_address;
    logic                    read_only;
    logic                    badaddr;
    logic                    write_access;
    logic [31:0]             read_value;
    logic                    response_clock;
    logic                    key_low_clock;
    logic                    key_clock;
    logic                    key_low_write;
    logic                    key_high_write;
    logic [31:0]             key_low;
    logic [COUNTERS-1:0]     count_event;
    logic [COUNTERS-1:0]     counter_write;
    logic [COUNTERS-1:0][31:0] counter;

    // Ring handshake, core side
    tcpnorm_sync u_request_sync (
        .clk      (clk_core),
        .data_in  (request),
        .data_out (request_sync)
    );

    tcpnorm_sync u_flag_acknowledge_sync (
        .clk      (clk_core),
        .data_in  (flag_acknowledge),
        .data_out (flag_acknowledge_sync)
    );

    // Take each request once, and none while the reset flag stands
    assign access = request_sync && !acknowledge && !core_reset_flag;

    always_ff @(posedge clk_core) begin
        if (!reset_n) begin
            acknowledge <= 1'b0;
        end else if (access) begin
            acknowledge <= 1'b1;
        end else if (!request_sync) begin
            acknowledge <= 1'b0;
        end
    end

    // Core reset flag
    // A reset sets it, and it stays set until the ring node has seen it and
    // has no request open. The ring node then refuses its own frames, so no
    // access can straddle a core reset.
    always_ff @(posedge clk_core) begin
        if (!reset_n) begin
            core_reset_flag <= 1'b1;
        end else if (flag_acknowledge_sync && !request_sync) begin
            core_reset_flag <= 1'b0;
        end
    end

    // Decode the address
    assign counter_address = request_address[15:3] == ADDRESS_COUNTERS;

    always_comb begin
        read_value = '0;
        known_address = 1'b1;
        read_only = 1'b0;
        if (counter_address) begin
            read_value = counter[request_address[2:0]];
        end else begin
            case (request_address)
                ADDRESS_CTRL: read_value = {31'd0, enable};
                ADDRESS_KEY_LO: read_value = key_low;
                ADDRESS_KEY_HI: read_value = key[63:32];
                ADDRESS_ID: begin
                    read_value = ID_VALUE;
                    read_only = 1'b1;
                end
                default: known_address = 1'b0;
            endcase
        end
    end

    assign badaddr = !known_address || (request_write && read_only);
    assign write_access = access && request_write && !badaddr;

    // Answer
    tcpnorm_clock_gate u_response_gate (
        .clk         (clk_core),
        .enable      (access),
        .test_enable (test_mode),
        .gclk        (response_clock)
    );

    always_ff @(posedge response_clock) begin
        response_data <= read_value;
        response_badaddr <= badaddr;
    end

    // CTRL
    always_ff @(posedge clk_core) begin
        if (!reset_n) begin
            enable <= 1'b0;
        end else if (write_access && request_address == ADDRESS_CTRL) begin
            enable <= request_data[0];
        end
    end

    // Key staging and commit
    assign key_low_write = write_access && request_address == ADDRESS_KEY_LO;
    assign key_high_write = write_access && request_address == ADDRESS_KEY_HI;

    tcpnorm_clock_gate u_key_low_gate (
        .clk         (clk_core),
        .enable      (key_low_write || !reset_n),
        .test_enable (test_mode),
        .gclk        (key_low_clock)
    );

    always_ff @(posedge key_low_clock) begin
        if (!reset_n) begin
            key_low <= '0;
        end else begin
            key_low <= request_data;
        end
    end

    tcpnorm_clock_gate u_key_gate (
        .clk         (clk_core),
        .enable      (key_high_write || !reset_n),
        .test_enable (test_mode),
        .gclk        (key_clock)
    );

    always_ff @(posedge key_clock) begin
        if (!reset_n) begin
            key <= '0;
        end else begin
            key <= {request_data, key_low};
        end
    end

    // Counters
    // A write in the cycle of a count wins, and a read in that cycle has
    // already taken the value before the count.
    assign count_event = {count_verdict, count_header};

    for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter
        logic        counter_clock;
        logic [15:0] count_low;
        logic [15:0] count_high;
        logic        low_full;

        assign counter_write[index] = write_access && counter_address && request_address[2:0] == 3'(index);

        // Clock the header counter in every cycle
        // Its count comes from the header input, and a clock gate's enable
        // would need it ahead of the gate's early clock. The verdict counters
        // count from R1 and keep their gates.
        if (index == 0) begin : gen_free
            assign counter_clock = clk_core;
        end else begin : gen_gated
            tcpnorm_clock_gate u_counter_gate (
                .clk         (clk_core),
                .enable      (count_event[index] || counter_write[index] || !reset_n),
                .test_enable (test_mode),
                .gclk        (counter_clock)
            );
        end

        // Count in two halves
        // low_full is set exactly while the low half is all ones, so the high
        // half's carry comes from a register and not from a 32-bit chain.
        always_ff @(posedge counter_clock) begin
            if (!reset_n) begin
                count_low <= '0;
                count_high <= '0;
                low_full <= 1'b0;
            end else if (counter_write[index]) begin
                count_low <= request_data[15:0];
                count_high <= request_data[31:16];
                low_full <= &request_data[15:0];
            end else if (count_event[index]) begin
                count_low <= count_low + 16'd1;
                count_high <= low_full ? count_high + 16'd1 : count_high;
                low_full <= count_low == 16'hFFFE;
            end
        end

        assign counter[index] = {count_high, count_low};
    end

endmodule
