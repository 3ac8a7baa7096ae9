// Ring node

module tcpnorm_ring_node (
    input  logic        clk_ring,
    input  logic        reset_n,
    input  logic        reset_sync_n,
    input  logic        core_reset_n,
    input  logic        test_mode,

    input  logic        ring_in_valid,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [31:0] ring_out_data,

    output logic        request,
    output logic [15:0] request_address,
    output logic        request_write,
    output logic [31:0] request_data,
    input  logic        acknowledge,
    input  logic [31:0] response_data,
    input  logic        response_badaddr,
    input  logic        core_reset_flag,
    output logic        flag_acknowledge
);

    localparam int MIDDLE = 6;
    localparam logic [2:0] STATUS_OPEN = 3'd0;
    localparam logic [2:0] STATUS_DONE = 3'd1;
    localparam logic [2:0] STATUS_REFUSED = 3'd2;
    localparam logic [2:0] STATUS_BUSY = 3'd3;
    localparam logic [2:0] STATUS_BADADDR = 3'd4;
    localparam logic [2:0] STATUS_TIMEOUT = 3'd5;

    logic                     acknowledge_sync;
    logic                     flag_sync;
    logic                     core_blocked;
    logic                     in_valid;
    logic [31:0]              in_data;
    logic                     in_is_data;
    logic                     in_command;
    logic                     in_unanswered;
    logic                     in_own;
    logic                     in_forward;
    logic                     handshake_idle;
    logic                     launch;
    logic                     capture;
    logic [2:0]               own_status;
    logic [31:0]              first_data;
    logic [MIDDLE-1:0]        middle_valid;
    logic [MIDDLE-1:0][31:0]  middle_data;
    logic [MIDDLE-1:0]        middle_own;
    logic [MIDDLE-2:0]        middle_launched;
    logic                     answer_pending;
    logic                     last_valid;
    logic [31:0]              last_data;
    logic                     last_own;
    logic                     last_open;
    logic                     out_own;
    logic                     out_is_data;
    logic                     out_allowed;
    logic                     out_own_read;
    logic [2:0]               answer_status;
    logic [31:0]              out_next;
    logic                     releasing;
    logic                     transaction_refused;
    logic                     result_valid;
    logic                     result_badaddr;
    logic [31:0]              result_data;
    logic                     request_clock;
    logic                     result_clock;

    // Core side seen from the ring
    tcpnorm_sync u_acknowledge_sync (
        .clk      (clk_ring),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    tcpnorm_sync u_flag_sync (
        .clk      (clk_ring),
        .data_in  (core_reset_flag),
        .data_out (flag_sync)
    );

    // Acknowledge the core reset flag
    // The acknowledge is the synchronized flag registered once more. It
    // rises no earlier than the edge that drops the request, and a new
    // request rises at least one cycle after it fell, so the core never
    // pairs a stale acknowledge with a request that it has not yet seen.
    always_ff @(posedge clk_ring) begin
        flag_acknowledge <= flag_sync;
    end

    assign core_blocked = flag_sync || flag_acknowledge;

    // Input register
    always_ff @(posedge clk_ring) begin
        if (!reset_n) begin
            in_valid <= 1'b0;
            in_is_data <= 1'b0;
        end else begin
            in_valid <= ring_in_valid;
            in_is_data <= in_command;
        end
    end

    always_ff @(posedge clk_ring) begin
        in_data <= ring_in_data;
    end

    // Classify the command beat
    assign in_command = in_valid && !in_is_data;
    assign in_unanswered = in_command && in_data[26:24] == STATUS_OPEN;
    assign in_own = in_unanswered && in_data[31:28] == 4'd0;
    assign in_forward = in_unanswered && in_data[31:28] != 4'd0;

    // Hold off a launch while the last one's frame is still on its way
    // A launch clears the result of the previous access, so the frame of that
    // access must have reached the last delay stage before the next launch.
    assign answer_pending = |middle_launched;
    assign handshake_idle = !request && !releasing && !acknowledge_sync && !answer_pending;

    // Launch on the frame's data beat, and never in a ring reset
    // reset_sync_n is the ring reset synchronizer's output, low from the
    // moment rst_ring_n falls until the second edge after it rises. The other
    // registers take the reset one edge later, so the input register can still
    // hold a command beat sampled on the first edge of a reset. No access is
    // launched while reset_sync_n is low, so neither that beat nor a data beat
    // sampled in a reset starts one.
    assign launch = in_own && handshake_idle && !core_blocked && reset_sync_n;

    always_comb begin
        own_status = STATUS_OPEN;
        if (core_blocked) begin
            own_status = STATUS_REFUSED;
        end else if (!handshake_idle) begin
            own_status = STATUS_BUSY;
        end
    end

    always_comb begin
        first_data = in_data;
        if (in_forward) begin
            first_data[31:28] = in_data[31:28] - 4'd1;
        end
        if (in_own) begin
            first_data[26:24] = own_status;
        end
    end

    // Delay line
    always_ff @(posedge clk_ring) begin
        if (!reset_n) begin
            middle_valid <= '0;
            middle_own <= '0;
            middle_launched <= '0;
        end else begin
            middle_valid <= {middle_valid[MIDDLE-2:0], in_valid};
            middle_own <= {middle_own[MIDDLE-2:0], in_own};
            middle_launched <= {middle_launched[MIDDLE-3:0], launch};
        end
    end

    always_ff @(posedge clk_ring) begin
        middle_data <= {middle_data[MIDDLE-2:0], first_data};
    end

    assign last_valid = middle_valid[MIDDLE-1];
    assign last_data = middle_data[MIDDLE-1];
    assign last_own = middle_own[MIDDLE-1];

    // Answer in the frame's own slot
    assign last_open = last_own && last_data[26:24] == STATUS_OPEN;
    assign out_own_read = out_own && !ring_out_data[27];

    always_comb begin
        answer_status = STATUS_TIMEOUT;
        if (core_blocked || transaction_refused) begin
            answer_status = STATUS_REFUSED;
        end else if (result_valid && result_badaddr) begin
            answer_status = STATUS_BADADDR;
        end else if (result_valid) begin
            answer_status = STATUS_DONE;
        end
    end

    always_comb begin
        out_next = last_data;
        if (last_open) begin
            out_next[26:24] = answer_status;
        end
        if (out_own_read) begin
            out_next = ring_out_data[26:24] == STATUS_DONE ? result_data : '0;
        end
    end

    // Output register
    // On the first edge of a ring reset, the data beat of a frame whose
    // command beat has just left still leaves, so no frame is cut in half.
    assign out_allowed = reset_n || (ring_out_valid && !out_is_data);

    always_ff @(posedge clk_ring) begin
        ring_out_valid <= last_valid && out_allowed;
        out_own <= last_own && out_allowed;
        out_is_data <= ring_out_valid && !out_is_data;
    end

    always_ff @(posedge clk_ring) begin
        ring_out_data <= out_next;
    end

    // Request toward the core
    // A ring reset leaves an open request up until the core answers it, since
    // the core may already have taken it. A core reset, seen through a reset
    // synchronizer of its own in this domain, drops it at once and clears it
    // at power-up.
    always_ff @(posedge clk_ring) begin
        if (!core_reset_n) begin
            request <= 1'b0;
        end else if (launch) begin
            request <= 1'b1;
        end else if (acknowledge_sync || core_blocked) begin
            request <= 1'b0;
        end
    end

    // Wait for the acknowledge to fall
    // A ring reset starts here, because the core may still hold the
    // acknowledge of a request that the reset dropped.
    always_ff @(posedge clk_ring) begin
        if (!reset_n) begin
            releasing <= 1'b1;
        end else if (request && (acknowledge_sync || core_blocked)) begin
            releasing <= 1'b1;
        end else if (!acknowledge_sync) begin
            releasing <= 1'b0;
        end
    end

    // Address, write flag and data, held while the request is open
    tcpnorm_clock_gate u_request_gate (
        .clk         (clk_ring),
        .enable      (launch),
        .test_enable (test_mode),
        .gclk        (request_clock)
    );

    always_ff @(posedge request_clock) begin
        request_address <= in_data[15:0];
        request_write <= in_data[27];
        request_data <= ring_in_data;
    end

    // Result of the open request
    assign capture = request && acknowledge_sync;

    always_ff @(posedge clk_ring) begin
        if (!reset_n) begin
            result_valid <= 1'b0;
            transaction_refused <= 1'b0;
        end else if (launch) begin
            result_valid <= 1'b0;
            transaction_refused <= 1'b0;
        end else begin
            result_valid <= result_valid || capture;
            transaction_refused <= transaction_refused || core_blocked;
        end
    end

    tcpnorm_clock_gate u_result_gate (
        .clk         (clk_ring),
        .enable      (capture),
        .test_enable (test_mode),
        .gclk        (result_clock)
    );

    always_ff @(posedge result_clock) begin
        result_data <= response_data;
        result_badaddr <= response_badaddr;
    end

endmodule
