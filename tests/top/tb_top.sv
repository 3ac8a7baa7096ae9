// Top smoke test

`timescale 1ps / 1ps

module tb_top #(
    parameter int NUM_SLICES = 8
) (
    input  bit start,
    output bit finished,
    output int failures,
    output int tests_passed,
    output int tests_failed
);

    localparam int SCAN_WIDTH = 4 * NUM_SLICES + 5;
    localparam time CORE_PERIOD = 1176;
    localparam time CORE_PERIOD_FAST = 1052;
    localparam time RING_HALF = 4000;
    localparam time RING_PERIOD = 2 * RING_HALF;
    localparam logic [2:0] DONE = 3'd1;
    localparam logic [2:0] REFUSED = 3'd2;
    localparam logic [2:0] BUSY = 3'd3;
    localparam logic [2:0] BADADDR = 3'd4;
    localparam logic [2:0] TIMEOUT = 3'd5;
    localparam logic [7:0] VERDICT_TABLE [7] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h81, 8'h82, 8'h83};

    logic                   clk_core = 1'b0;
    logic                   clk_ring = 1'b0;
    logic                   rst_core_n = 1'b0;
    logic                   rst_ring_n = 1'b0;
    logic                   hdr_in_valid = 1'b0;
    logic [511:0]           hdr_in_data = '0;
    logic [63:0]            hdr_in_meta = '0;
    logic                   hdr_out_valid;
    logic [511:0]           hdr_out_data;
    logic [7:0]             hdr_out_verdict;
    logic                   ring_in_valid = 1'b0;
    logic [31:0]            ring_in_data = '0;
    logic                   ring_out_valid;
    logic [31:0]            ring_out_data;
    logic [SCAN_WIDTH-1:0]  scan_in = '0;
    logic [SCAN_WIDTH-1:0]  scan_out;

    bit core_clock_on = 1'b1;
    time core_half = CORE_PERIOD / 2;
    int core_edge = 0;
    int ring_edge = 0;
    int errors = 0;
    int checks = 0;
    int test_errors = 0;
    int test_checks = 0;

    tcpnorm #(
        .NUM_SLICES (NUM_SLICES)
    ) dut (
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .clk_ring        (clk_ring),
        .rst_ring_n      (rst_ring_n),
        .hdr_in_valid    (hdr_in_valid),
        .hdr_in_data     (hdr_in_data),
        .hdr_in_meta     (hdr_in_meta),
        .hdr_out_valid   (hdr_out_valid),
        .hdr_out_data    (hdr_out_data),
        .hdr_out_verdict (hdr_out_verdict),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // Clocks
    // Run them only between start and finish, so that the idle instance of
    // the pair costs no simulation time.
    always #(core_half) clk_core = core_clock_on && start && !finished ? !clk_core : 1'b0;
    always #RING_HALF clk_ring = start && !finished ? !clk_ring : 1'b0;

    always @(posedge clk_core) core_edge++;
    always @(posedge clk_ring) ring_edge++;

    // Slice 0 reset, under the six-slice wrapper at six
    logic slice_zero_reset_n;

    if (NUM_SLICES == 6) begin : gen_probe_six
        assign slice_zero_reset_n = dut.gen_six.gen_slice[0].u_slice.u_slice.reset_n;
    end else begin : gen_probe
        assign slice_zero_reset_n = dut.gen_slice[0].u_slice.reset_n;
    end

    // Print the first failures of a test, count the rest
    task automatic check(input bit condition, input string message);
        checks++;
        test_checks++;
        if (!condition) begin
            errors++;
            test_errors++;
            if (test_errors <= 25) $display("  FAIL at %0t: %s", $time, message);
            if (test_errors == 25) $display("  further failures of this test are counted, not shown");
        end
    endtask

    // Tally of the tests
    task automatic test_begin(input string name);
        test_errors = 0;
        test_checks = 0;
        $display("test %s, NUM_SLICES=%0d", name, NUM_SLICES);
    endtask

    task automatic test_end(input string name);
        $display("test %s, NUM_SLICES=%0d: %s, %0d checks, %0d failed", name, NUM_SLICES,
                 test_errors == 0 ? "PASS" : "FAIL", test_checks, test_errors);
        if (test_errors == 0) tests_passed++;
        else tests_failed++;
    endtask

    // Change the core period, then wait out the half period already running
    task automatic set_core_period(input time period);
        core_half = period / 2;
        ring_wait(2);
    endtask

    // Reference offset
    function automatic logic [31:0] offset_of(input logic [63:0] key, input logic [31:0] count);
        logic [31:0] a;
        logic [31:0] b;
        int          rotation [4];
        rotation = '{7, 9, 13, 18};
        a = count ^ key[31:0];
        b = key[63:32];
        for (int round = 0; round < 4; round++) begin
            a = a + b;
            b = ((b << rotation[round]) | (b >> (32 - rotation[round]))) ^ a;
        end
        return a ^ b;
    endfunction

    // Header model
    bit          stream_on = 1'b0;
    int          stream_percent = 100;
    int          apply_edge = 0;
    int          release_edge = 32'h7fff_ffff;
    int          reset_apply_edges [$] = '{0};
    logic [63:0] model_key = '0;
    bit          model_enable = 1'b0;
    int          model_count = 0;
    int          model_counter [8];
    bit          taken [int];
    logic [511:0] expected_data [int];
    logic [7:0]  expected_verdict [int];
    int          first_taken = -1;
    int          headers_out = 0;
    int          counted_edge = -1;
    bit          count_pending = 1'b0;

    function automatic bit in_reset(input int edge_number);
        return apply_edge >= 0 && edge_number >= apply_edge && edge_number < release_edge;
    endfunction

    function automatic bit lost(input int sampled, input int leaving);
        foreach (reset_apply_edges[i]) begin
            if (reset_apply_edges[i] > sampled && reset_apply_edges[i] <= leaving) return 1'b1;
        end
        return 1'b0;
    endfunction

    // Core reset bookkeeping, by the edges at which the top registers see it
    always @(negedge rst_core_n) begin
        apply_edge = core_edge + 3;
        release_edge = 32'h7fff_ffff;
        reset_apply_edges.push_back(apply_edge);
    end

    always @(posedge rst_core_n) begin
        release_edge = core_edge + 7;
    end

    // Clear the model on every edge that the top registers see in reset
    always @(posedge clk_core) begin
        #1;
        if (in_reset(core_edge)) begin
            model_count = 0;
            model_key = '0;
            model_enable = 1'b0;
            foreach (model_counter[i]) model_counter[i] = 0;
        end
    end

    // Drive one header a cycle while the stream is on
    always @(negedge clk_core) begin
        int           sampled;
        logic [511:0] data;
        logic [63:0]  meta;
        logic [2:0]   slice_number;
        bit           routed;
        int           owner;
        sampled = core_edge + 1;
        if (stream_on && $urandom_range(99) < stream_percent) begin
            data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                    $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            data[31:0] = sampled;
            meta = {$urandom, $urandom};
            hdr_in_valid <= 1'b1;
            hdr_in_data <= data;
            hdr_in_meta <= meta;
            if (!in_reset(sampled)) begin
                taken[sampled] = 1'b1;
                if (first_taken < 0) first_taken = sampled;
                slice_number = meta[10:8];
                routed = model_enable && int'(slice_number) < NUM_SLICES;
                owner = routed ? int'(slice_number) : 0;
                data[56*8 +: 32] = offset_of(model_key, model_count);
                data[53*8 +: 24] = meta[39:16];
                data[60*8 +: 8] = meta[7:0];
                data[61*8 +: 8] = {4'd0, meta[11], 3'd0};
                data[62*8 +: 8] = {7'd0, !routed};
                data[63*8 +: 8] = 8'(owner);
                expected_data[sampled] = data;
                expected_verdict[sampled] = routed ? VERDICT_TABLE[data[2:0] % 7] : 8'h03;
                model_count++;
                model_counter[0]++;
            end
        end else begin
            hdr_in_valid <= 1'b0;
            hdr_in_data <= {16{$urandom}};
            hdr_in_meta <= {$urandom, $urandom};
        end
    end

    // Check every cycle of the output
    always @(negedge clk_core) begin
        int leaving;
        int sampled;
        leaving = core_edge;
        sampled = leaving - 15;
        if (hdr_out_valid) begin
            int tag;
            tag = int'(hdr_out_data[31:0]);
            headers_out++;
            check(tag == sampled, $sformatf("header of edge %0d left on edge %0d, not 15 edges later", tag, leaving));
            check(taken.exists(tag) && !lost(tag, leaving), $sformatf("header of edge %0d should not leave", tag));
            if (expected_data.exists(tag)) begin
                check(hdr_out_data == expected_data[tag], $sformatf("data of header %0d: got slice %0d pass %0d offset %08x, expected slice %0d pass %0d offset %08x",
                      tag, hdr_out_data[63*8 +: 8], hdr_out_data[62*8 +: 8], hdr_out_data[56*8 +: 32],
                      expected_data[tag][63*8 +: 8], expected_data[tag][62*8 +: 8], expected_data[tag][56*8 +: 32]));
                check(hdr_out_verdict == expected_verdict[tag], $sformatf("verdict of header %0d", tag));
                for (int code = 0; code < 7; code++) begin
                    if (hdr_out_verdict == VERDICT_TABLE[code]) model_counter[code+1]++;
                end
            end
        end else begin
            check(hdr_out_data == '0 && hdr_out_verdict == '0, "output not zero without a valid");
            if (taken.exists(sampled) && !lost(sampled, leaving)) begin
                check(1'b0, $sformatf("header of edge %0d did not leave on edge %0d", sampled, leaving + 1));
            end
        end
    end

    task automatic core_wait(input int cycles);
        repeat (cycles) @(negedge clk_core);
    endtask

    task automatic stream(input int cycles, input int percent);
        stream_percent = percent;
        stream_on = 1'b1;
        core_wait(cycles);
        stream_on = 1'b0;
        core_wait(24);
    endtask

    // Ring model
    bit          in_valid_at [int];
    logic [31:0] in_data_at [int];
    bit          out_valid_at [int];
    logic [31:0] out_data_at [int];
    int          ring_reset_edges [$];
    logic [7:0]  next_tag = 8'd1;

    always @(negedge rst_ring_n) ring_reset_edges.push_back(ring_edge);

    function automatic bit ring_quiet(input int first, input int last);
        foreach (ring_reset_edges[i]) begin
            if (ring_reset_edges[i] >= first - 12 && ring_reset_edges[i] <= last) return 1'b0;
        end
        return rst_ring_n;
    endfunction

    // Record both ports, and check that every beat leaves 8 cycles after it entered
    always @(negedge clk_ring) begin
        int leaving;
        leaving = ring_edge + 1;
        in_valid_at[leaving] = ring_in_valid;
        in_data_at[leaving] = ring_in_data;
        out_valid_at[leaving] = ring_out_valid;
        out_data_at[leaving] = ring_out_data;
        if (ring_quiet(leaving - 8, leaving) && in_valid_at.exists(leaving - 8)) begin
            check(out_valid_at[leaving] == in_valid_at[leaving - 8], $sformatf("ring beat of edge %0d did not leave 8 cycles later", leaving - 8));
        end
    end

    task automatic ring_wait(input int cycles);
        repeat (cycles) @(negedge clk_ring);
    endtask

    // Present a frame so that its command beat is sampled on edge entry
    task automatic ring_send_at(input int entry, input logic [31:0] command, input logic [31:0] data);
        while (ring_edge + 1 < entry) @(negedge clk_ring);
        ring_in_valid = 1'b1;
        ring_in_data = command;
        @(negedge clk_ring);
        ring_in_data = data;
        @(negedge clk_ring);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
    endtask

    task automatic ring_answer(input int entry, output logic [31:0] command, output logic [31:0] data);
        while (ring_edge + 1 <= entry + 9) @(negedge clk_ring);
        check(out_valid_at[entry + 8] && out_valid_at[entry + 9], $sformatf("frame of ring edge %0d not answered 8 cycles later", entry));
        command = out_data_at[entry + 8];
        data = out_data_at[entry + 9];
    endtask

    function automatic logic [31:0] command_of(input bit write, input logic [15:0] address, input logic [7:0] tag);
        return {4'd0, write, 3'd0, tag, address};
    endfunction

    // Own access: send, wait for the answer in the frame's slot, check it
    task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                               output logic [2:0] status, output logic [31:0] result);
        int          entry;
        logic [31:0] command;
        logic [31:0] answer;
        logic [7:0]  tag;
        tag = next_tag;
        next_tag++;
        entry = ring_edge + 2;
        command = command_of(write, address, tag);
        fork
            ring_send_at(entry, command, value);
        join_none
        ring_answer(entry, answer, result);
        status = answer[26:24];
        check({answer[31:27], answer[23:0]} == {command[31:27], command[23:0]}, "answered command beat changed beyond STATUS");
        if (write) check(result == value, "write data beat changed");
        if (!write && status != DONE) check(result == '0, "read data not zero without DONE");
    endtask

    task automatic ring_read(input logic [15:0] address, output logic [2:0] status, output logic [31:0] value);
        ring_access(1'b0, address, 32'hDEAD_BEEF, status, value);
    endtask

    task automatic ring_write(input logic [15:0] address, input logic [31:0] value, output logic [2:0] status);
        logic [31:0] unused;
        ring_access(1'b1, address, value, status, unused);
        ring_wait(4);
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string name);
        logic [2:0]  status;
        logic [31:0] value;
        ring_read(address, status, value);
        ring_wait(4);
        check(status == DONE && value == expected, $sformatf("%s: status %0d value %08x, expected DONE %08x", name, status, value, expected));
    endtask

    task automatic expect_write(input logic [15:0] address, input logic [31:0] value, input string name);
        logic [2:0] status;
        ring_write(address, value, status);
        check(status == DONE, $sformatf("%s: write status %0d", name, status));
    endtask

    // Wait until the ring answers DONE again, and count the ring cycles
    task automatic ring_until_done(output int cycles);
        logic [2:0]  status;
        logic [31:0] value;
        int          start;
        start = ring_edge;
        do begin
            ring_read(16'h0003, status, value);
            ring_wait(2);
        end while (status != DONE && ring_edge - start < 400);
        cycles = ring_edge - start;
        check(status == DONE, "ring never answered DONE after the core reset");
    endtask

    task automatic core_reset_pulse(input time width);
        @(negedge clk_core);
        #100;
        rst_core_n = 1'b0;
        #width;
        rst_core_n = 1'b1;
    endtask

    task automatic check_counters(input string name);
        expect_read(16'h0010, model_counter[0], $sformatf("%s CNT_IN", name));
        for (int code = 0; code < 7; code++) begin
            expect_read(16'h0011 + 16'(code), model_counter[code+1], $sformatf("%s verdict counter %0d", name, code));
        end
    endtask

    // Answer in a frame's slot
    task automatic slot_answer(input int entry, input string name, output logic [2:0] status, output logic [31:0] data);
        check(out_valid_at[entry + 8] && out_valid_at[entry + 9], $sformatf("%s: frame of ring edge %0d not answered 8 cycles later", name, entry));
        status = out_data_at[entry + 8][26:24];
        data = out_data_at[entry + 9];
    endtask

    function automatic string status_name(input logic [2:0] status);
        case (status)
            3'd0: return "none";
            DONE: return "DONE";
            REFUSED: return "REFUSED";
            BUSY: return "BUSY";
            BADADDR: return "BADADDR";
            TIMEOUT: return "TIMEOUT";
            default: return $sformatf("status %0d", status);
        endcase
    endfunction

    // Core reset pulse ahead of a ring edge
    task automatic core_reset_before(input int target, input time lead, input time width);
        wait (ring_edge == target - 2);
        #(2 * RING_PERIOD - lead);
        rst_core_n = 1'b0;
        #(width);
        rst_core_n = 1'b1;
    endtask

    // Frames A and B behind a core reset pulse
    task automatic core_reset_case(input time period, input time lead, input time width, input int spacing,
                                   input int number, output logic [2:0] status_a, output logic [2:0] status_b);
        bit          write_a;
        bit          write_b;
        logic [15:0] address_b;
        logic [31:0] value_a;
        logic [31:0] value_b;
        logic [31:0] data_a;
        logic [31:0] data_b;
        logic [31:0] expected_key;
        logic [2:0]  status;
        logic [31:0] key_low;
        bit          launched;
        int          cycles;
        int          first;
        string       name;

        // Pick the accesses
        write_a = number[0];
        case (number % 4)
            0: {write_b, address_b} = {1'b1, 16'h0001};
            1: {write_b, address_b} = {1'b0, 16'h0003};
            2: {write_b, address_b} = {1'b0, 16'h0010};
            default: {write_b, address_b} = {1'b1, 16'h0000};
        endcase
        value_a = 32'hA000_0000 | 32'(number);
        value_b = 32'hB000_0000 | 32'(number);

        // Send A and B around the pulse
        first = ring_edge + 4;
        fork
            begin
                ring_send_at(first, write_a ? command_of(1'b1, 16'h0001, 8'hA4) : command_of(1'b0, 16'h0003, 8'hA4),
                             write_a ? value_a : 32'hDEAD_BEEF);
                ring_send_at(first + spacing, command_of(write_b, address_b, 8'hB4), value_b);
            end
            core_reset_before(first, lead, width);
            begin
                wait (ring_edge == first + 1);
                #1;
                launched = dut.request;
            end
        join
        while (ring_edge + 1 <= first + spacing + 9) @(negedge clk_ring);
        name = $sformatf("core %0d ps, reset %0d ps wide from %0d ps before ring edge %0d, A %s on that edge (%s), B %s of 0x%04x on edge %0d",
                         period, width, lead, first, write_a ? "write of KEY_LO" : "read of ID",
                         launched ? "request up on the next edge" : "no request", write_b ? "write" : "read", address_b,
                         first + spacing);
        slot_answer(first, name, status_a, data_a);
        slot_answer(first + spacing, name, status_b, data_b);

        // Check both answers
        check(status_a == REFUSED, $sformatf("%s: A answered %s, not REFUSED", name, status_name(status_a)));
        check(status_b != TIMEOUT, $sformatf("%s: B answered TIMEOUT", name));
        // B is held off behind A, or refused while the node still sees the
        // core reset flag
        if (spacing == 5) begin
            check(status_b == BUSY || status_b == REFUSED, $sformatf("%s: B left as %08x %08x, %s and not BUSY or REFUSED", name,
                                              out_data_at[first + spacing + 8], data_b, status_name(status_b)));
        end
        if (!write_b && status_b == DONE && address_b == 16'h0003) begin
            check(data_b == (32'h544E_0000 | 32'(NUM_SLICES << 8)), $sformatf("%s: B read %08x", name, data_b));
        end

        // Check that no write was done after the reset
        ring_until_done(cycles);
        ring_read(16'h0001, status, key_low);
        ring_wait(4);
        expected_key = '0;
        if (write_a && status_a == DONE) expected_key = value_a;
        if (write_b && address_b == 16'h0001 && status_b == DONE) expected_key = value_b;
        check(status == DONE && (key_low == expected_key || (write_a && status_a == TIMEOUT && key_low == value_a)),
              $sformatf("%s: KEY_LO reads %08x (status %0d), expected %08x", name, key_low, status, expected_key));
        ring_wait(4);
    endtask

    // Core reset just before an own frame
    task automatic test_core_reset_before_frame();
        time         periods [2];
        time         widths [6];
        int          number;
        int          answers [int];
        logic [2:0]  status_a;
        logic [2:0]  status_b;

        test_begin("core reset before an own frame");
        periods = '{CORE_PERIOD, CORE_PERIOD_FAST};
        widths = '{20, 500, 1200, 2000, 2800, 3500};
        number = 0;
        foreach (periods[p]) begin
            set_core_period(periods[p]);
            answers.delete();

            // Sweep B five edges behind A
            for (time lead = 3 * RING_PERIOD / 8; lead <= 10 * RING_PERIOD / 8; lead += RING_PERIOD / 16) begin
                foreach (widths[w]) begin
                    core_reset_case(periods[p], lead, widths[w], 5, number, status_a, status_b);
                    answers[{status_a, status_b}]++;
                    number++;
                end
            end

            // Sweep B four and six edges behind A
            for (int spacing = 4; spacing <= 6; spacing += 2) begin
                for (time lead = 3 * RING_PERIOD / 8; lead <= 10 * RING_PERIOD / 8; lead += RING_PERIOD / 8) begin
                    core_reset_case(periods[p], lead, widths[number % 6], spacing, number, status_a, status_b);
                    number++;
                end
            end

            foreach (answers[pair]) begin
                $display("  core %0d ps, B 5 edges behind A: A %s and B %s in %0d cases", periods[p],
                         status_name(3'(pair >> 3)), status_name(3'(pair)), answers[pair]);
            end
        end
        set_core_period(CORE_PERIOD);
        test_end("core reset before an own frame");
    endtask

    // Open request cut by a ring reset
    task automatic open_request_case(input time period, input time offset, input int edge_number, input bit write,
                                     input int number, output logic [2:0] status);
        logic [31:0] command;
        logic [31:0] data;
        logic [31:0] value;
        logic [31:0] key_low;
        logic [2:0]  read_status;
        int          first;
        int          rise;
        int          entry;
        int          cycles;
        string       name;

        value = 32'h0F20_0000 | 32'(number);
        name = $sformatf("core %0d ps, ring reset %0d ps after the request edge, F2 %s on edge %0d after the release",
                         period, offset, write ? "write of KEY_LO" : "read of ID", edge_number);

        // Send F1 and cut it
        first = ring_edge + 2;
        fork
            ring_send_at(first, command_of(1'b0, 16'h0001, 8'hF1), 32'hDEAD_BEEF);
        join_none
        wait (ring_edge == first + 1);
        #(offset);
        check(dut.request, $sformatf("%s: F1 raised no request on edge %0d", name, first + 1));
        rst_ring_n = 1'b0;
        #400;
        rst_ring_n = 1'b1;
        rise = ring_edge;

        // Send F2
        entry = rise + edge_number;
        fork
            ring_send_at(entry, command_of(write, write ? 16'h0001 : 16'h0003, 8'hF2), write ? value : 32'hDEAD_BEEF);
        join_none
        ring_answer(entry, command, data);
        status = command[26:24];
        check({command[31:27], command[23:0]} == {4'd0, write, 8'hF2, write ? 16'h0001 : 16'h0003},
              $sformatf("%s: answered command beat %08x", name, command));
        check(status == DONE || status == BUSY || status == TIMEOUT, $sformatf("%s: F2 answered %s", name, status_name(status)));
        if (write) begin
            check(data == value, $sformatf("%s: write data beat %08x", name, data));
        end else if (status == DONE) begin
            check(data == (32'h544E_0000 | 32'(NUM_SLICES << 8)), $sformatf("%s: F2 answered DONE with %08x", name, data));
        end else begin
            check(data == '0, $sformatf("%s: F2 answered %s with %08x", name, status_name(status), data));
        end

        // Read KEY_LO back at the specified core clock
        set_core_period(CORE_PERIOD);
        ring_until_done(cycles);
        if (write) begin
            ring_read(16'h0001, read_status, key_low);
            ring_wait(4);
            if (status == DONE) begin
                check(read_status == DONE && key_low == value, $sformatf("%s: F2 answered DONE, KEY_LO reads %08x", name, key_low));
            end else if (status == TIMEOUT) begin
                check(read_status == DONE && (key_low == value || key_low == 32'h5A5A_1234),
                      $sformatf("%s: F2 answered TIMEOUT, KEY_LO reads %08x", name, key_low));
            end else begin
                check(read_status == DONE && key_low == 32'h5A5A_1234,
                      $sformatf("%s: F2 answered %s, KEY_LO reads %08x", name, status_name(status), key_low));
            end
            if (key_low != 32'h5A5A_1234) expect_write(16'h0001, 32'h5A5A_1234, "KEY_LO restored");
        end
        set_core_period(period);
    endtask

    // Ring reset with a slow core
    task automatic test_ring_reset_open_request();
        time         periods [3];
        int          answers [int];
        int          number;
        logic [2:0]  status;

        test_begin("ring reset with an open request");
        periods = '{19940, 25000, CORE_PERIOD};
        expect_write(16'h0001, 32'h5A5A_1234, "KEY_LO before the sweep");
        number = 0;
        foreach (periods[p]) begin
            set_core_period(periods[p]);
            answers.delete();
            for (int write = 0; write < 2; write++) begin
                for (time offset = 500; offset <= 7500; offset += (periods[p] == 19940 ? 250 : 500)) begin
                    for (int edge_number = 5; edge_number <= 7; edge_number++) begin
                        open_request_case(periods[p], offset, edge_number, write[0], number, status);
                        answers[{write[0], status}]++;
                        number++;
                    end
                end
            end
            foreach (answers[key]) begin
                $display("  core %0d ps, F2 %s: %s in %0d cases", periods[p], key[3] ? "write of KEY_LO" : "read of ID",
                         status_name(3'(key)), answers[key]);
            end
        end
        set_core_period(CORE_PERIOD);
        test_end("ring reset with an open request");
    endtask

    // Passing stream
    bit          beat_command_at [int];
    logic [31:0] beat_value_at [int];
    logic [7:0]  beat_tag_at [int];
    int          pass_fall_edge;
    int          pass_rise_edge;
    bit          pass_fallen;
    bit          pass_risen;

    // Ring reset pulse of 2 ns
    task automatic ring_reset_after_next_edge(input time phase);
        #(RING_HALF + phase);
        rst_ring_n = 1'b0;
        pass_fall_edge = ring_edge;
        pass_fallen = 1'b1;
        #2000;
        rst_ring_n = 1'b1;
        pass_rise_edge = ring_edge;
        pass_risen = 1'b1;
    endtask

    // Check the beats that left on edges first to last
    // A valid beat must be the one that entered 8 edges before, and the beats
    // of a burst must pair a command beat with its frame's data beat.
    task automatic check_passed_beats(input int first, input int last, input string name, inout bit expect_data,
                                      inout logic [7:0] open_tag, inout int lone_commands);
        for (int leaving = first; leaving <= last; leaving++) begin
            int          entry;
            logic [31:0] beat;
            logic [31:0] source;
            entry = leaving - 8;
            if (!out_valid_at[leaving]) begin
                if (expect_data) begin
                    lone_commands++;
                    check(1'b0, $sformatf("%s: command beat of tag %02x left on edge %0d without its data beat",
                                          name, open_tag, leaving - 1));
                end
                expect_data = 1'b0;
                continue;
            end
            beat = out_data_at[leaving];
            if (!beat_command_at.exists(entry)) begin
                check(1'b0, $sformatf("%s: beat %08x left on edge %0d, but none entered on edge %0d", name, beat, leaving, entry));
                expect_data = 1'b0;
                continue;
            end
            source = beat_value_at[entry];
            if (beat_command_at[entry]) begin
                if (expect_data) begin
                    lone_commands++;
                    check(1'b0, $sformatf("%s: command beat of tag %02x left on edge %0d without its data beat",
                                          name, open_tag, leaving - 1));
                end
                check(beat == {4'd2, source[27:0]}, $sformatf("%s: command beat %08x left on edge %0d, entered as %08x",
                                                             name, beat, leaving, source));
                expect_data = 1'b1;
                open_tag = beat_tag_at[entry];
            end else begin
                check(expect_data && beat_tag_at[entry] == open_tag,
                      $sformatf("%s: data beat of tag %02x left on edge %0d without its command beat", name, beat_tag_at[entry], leaving));
                check(beat == source, $sformatf("%s: data beat %08x left on edge %0d, entered as %08x", name, beat, leaving, source));
                expect_data = 1'b0;
            end
        end
    endtask

    // Ring resets in a passing stream
    task automatic test_ring_reset_passing_stream();
        int          pulses;
        int          checked;
        int          lone_commands;
        int          command_last;
        int          data_last;
        int          entry;
        int          resume;
        int          stream_start;
        int          fall_edges [$];
        int          resume_edges [$];
        string       names [$];
        bit          scheduled;
        bit          next_data;
        bit          expect_data;
        logic [7:0]  tag;
        logic [7:0]  open_tag;
        logic [15:0] sequence_number;

        test_begin("ring reset in a passing stream");
        pulses = 0;
        lone_commands = 0;
        command_last = 0;
        data_last = 0;
        expect_data = 1'b0;
        open_tag = '0;
        tag = 8'h00;
        sequence_number = '0;
        ring_wait(12);
        checked = ring_edge + 1;
        resume = ring_edge + 1;

        for (int parity = 0; parity < 2; parity++) begin
            for (time phase = 500; phase < RING_PERIOD; phase += 1000) begin
                for (int pulse = 0; pulse < 16; pulse++) begin
                    string name;
                    name = $sformatf("ring reset %0d ps after a ring edge, beat parity %0d, pulse %0d", phase, parity, pulse);

                    // Stream whole frames until the reset falls
                    stream_start = resume;
                    scheduled = 1'b0;
                    pass_fallen = 1'b0;
                    pass_risen = 1'b0;
                    next_data = 1'b0;
                    forever begin
                        entry = ring_edge + 1;
                        if (!scheduled && entry - stream_start >= 20 + 2 * (pulse % 3) + parity) begin
                            fork
                                ring_reset_after_next_edge(phase);
                            join_none
                            scheduled = 1'b1;
                        end
                        if (pass_fallen && !next_data) begin
                            ring_in_valid = 1'b0;
                            ring_in_data = '0;
                            break;
                        end
                        if (!next_data) begin
                            tag++;
                            sequence_number++;
                        end
                        ring_in_valid = 1'b1;
                        ring_in_data = next_data ? {tag, 8'hDA, sequence_number}
                                                 : {4'd3, sequence_number[0], 3'd0, tag, 16'h0100 + 16'(sequence_number[7:0])};
                        beat_command_at[entry] = !next_data;
                        beat_value_at[entry] = ring_in_data;
                        beat_tag_at[entry] = tag;
                        next_data = !next_data;
                        check_passed_beats(checked, ring_edge, name, expect_data, open_tag, lone_commands);
                        checked = ring_edge + 1;
                        @(negedge clk_ring);
                    end

                    // Note which beat left as the reset reached the node's registers
                    // The node's registers take the reset on the second edge after
                    // the fall, so the last beat that leaves in time entered six
                    // edges before the fall.
                    wait (pass_risen);
                    if (beat_command_at.exists(pass_fall_edge - 6) && beat_command_at[pass_fall_edge - 6]) command_last++;
                    else data_last++;

                    // Check the beats around the reset
                    resume = pass_rise_edge + 5;
                    while (ring_edge + 1 < resume) @(negedge clk_ring);
                    check_passed_beats(checked, ring_edge, name, expect_data, open_tag, lone_commands);
                    checked = ring_edge + 1;
                    fall_edges.push_back(pass_fall_edge);
                    resume_edges.push_back(resume);
                    names.push_back(name);
                    pulses++;
                end
            end
        end

        // Drain and check the quiet edges after each reset
        // A frame cut by the reset ends with the beat that leaves on the third
        // edge after the fall. Nothing more may leave until the resumed stream.
        while (ring_edge + 1 < resume + 12) @(negedge clk_ring);
        check_passed_beats(checked, ring_edge, "last pulse", expect_data, open_tag, lone_commands);
        foreach (fall_edges[i]) begin
            for (int leaving = fall_edges[i] + 4; leaving < resume_edges[i] + 8; leaving++) begin
                check(!out_valid_at[leaving], $sformatf("%s: beat %08x left on edge %0d, reset fell after edge %0d",
                                                         names[i], out_data_at[leaving], leaving, fall_edges[i]));
            end
        end
        $display("  %0d pulses, a command beat last before the reset in %0d and a data beat in %0d, %0d data beats lost",
                 pulses, command_last, data_last, lone_commands);
        check(command_last > 0 && data_last > 0, "pulses do not cover both beat parities");
        test_end("ring reset in a passing stream");
    endtask

    // Own frames against the core clock phase
    localparam int PHASES = 8;
    localparam int SPACING_NEVER_BUSY = 7;
    localparam int RELEASE_EDGE_NOT_REFUSED = 7;
    localparam logic [31:0] ID_VALUE = 32'h544E_0000 | 32'(NUM_SLICES << 8);

    // Last rising edges
    time last_core_rise = 0;
    time last_ring_rise = 0;

    always @(posedge clk_core) last_core_rise = $time;
    always @(posedge clk_ring) last_ring_rise = $time;

    // Ring edge time
    function automatic time ring_edge_time(input int edge_number);
        return last_ring_rise + time'(edge_number - ring_edge) * RING_PERIOD;
    endfunction

    // Core clock phase at a ring edge
    // The phase counts eighths of the core period: at phase p the next core
    // rising edge comes p to p + 1 eighths of a period after the ring edge.
    // Both clocks run freely, so the phase of a later edge follows from the
    // last rising edge of each.
    function automatic int core_phase_at(input int edge_number);
        time period;
        time lag;
        period = 2 * core_half;
        lag = (period - (ring_edge_time(edge_number) - last_core_rise) % period) % period;
        return int'(lag * PHASES / period);
    endfunction

    // Next ring edge of a core phase
    function automatic int edge_with_phase(input int earliest, input int phase);
        for (int edge_number = earliest; edge_number < earliest + 64 * PHASES; edge_number++) begin
            if (core_phase_at(edge_number) == phase) return edge_number;
        end
        return -1;
    endfunction

    // Wait for an idle node
    // Both resets must be over, with no beat in the node, the handshake and
    // the core reset flag down and the node no longer blocked, for two ring
    // cycles in a row.
    task automatic wait_node_idle(input string name);
        int quiet;
        int waited;
        quiet = 0;
        waited = 0;
        while (quiet < 2 && waited < 100) begin
            @(negedge clk_ring);
            waited++;
            if (dut.top_reset_n && dut.ring_reset_n && !ring_in_valid && !ring_out_valid
                    && !dut.u_ring_node.in_valid && dut.u_ring_node.middle_valid == '0
                    && dut.u_ring_node.handshake_idle && !dut.acknowledge
                    && !dut.core_reset_flag && !dut.u_ring_node.core_blocked) begin
                quiet++;
            end else begin
                quiet = 0;
            end
        end
        check(quiet == 2, $sformatf("%s: node not idle after %0d ring cycles", name, waited));
    endtask

    // Own frames A and B
    task automatic spacing_case(input time period, input int spacing, input int phase, input bit write_a,
                                output logic [2:0] status_b);
        logic [31:0] value_a;
        logic [31:0] expected_a;
        logic [31:0] data_a;
        logic [31:0] data_b;
        logic [2:0]  status_a;
        int          first;
        string       access_a;
        string       name;

        value_a = write_a ? 32'h5A00_0000 | 32'(spacing << 8) | 32'(phase) : 32'hDEAD_BEEF;
        expected_a = write_a ? value_a : ID_VALUE;
        if (write_a) access_a = "write of KEY_LO";
        else access_a = "read of ID";
        name = $sformatf("core %0d ps, core phase %0d/%0d at A, A %s, B read of ID %0d ring edges behind", period,
                         phase, PHASES, access_a, spacing);

        // Pick A's edge by the core phase
        wait_node_idle(name);
        first = edge_with_phase(ring_edge + 2, phase);
        check(first >= 0, $sformatf("%s: no ring edge with that core phase", name));
        if (first < 0) first = ring_edge + 2;

        // Send A, then B
        ring_send_at(first, write_a ? command_of(1'b1, 16'h0001, 8'hA7) : command_of(1'b0, 16'h0003, 8'hA7), value_a);
        ring_send_at(first + spacing, command_of(1'b0, 16'h0003, 8'hB7), 32'hDEAD_BEEF);
        while (ring_edge + 1 <= first + spacing + 9) @(negedge clk_ring);

        // Check both answers
        slot_answer(first, name, status_a, data_a);
        slot_answer(first + spacing, name, status_b, data_b);
        check(status_a == DONE && data_a == expected_a,
              $sformatf("%s: A answered %s with %08x, not DONE with %08x", name, status_name(status_a), data_a, expected_a));
        check(status_b == DONE || status_b == BUSY, $sformatf("%s: B answered %s", name, status_name(status_b)));
        check(data_b == (status_b == DONE ? ID_VALUE : 32'd0),
              $sformatf("%s: B answered %s with %08x", name, status_name(status_b), data_b));
        if (spacing >= SPACING_NEVER_BUSY) begin
            check(status_b == DONE && data_b == ID_VALUE,
                  $sformatf("%s: B answered %s with %08x, not DONE with the ID", name, status_name(status_b), data_b));
        end
    endtask

    // Own frames by their spacing
    task automatic test_own_frame_spacing();
        time        periods [2];
        int         answers [int];
        logic [2:0] status;
        string      line;

        test_begin("own frames by their spacing");
        periods = '{CORE_PERIOD, CORE_PERIOD_FAST};
        foreach (periods[p]) begin
            set_core_period(periods[p]);
            answers.delete();
            $display("  core %0d ps: B 2 to 9 ring edges behind A, A at %0d core clock phases", periods[p], PHASES);
            for (int spacing = 2; spacing <= 9; spacing++) begin
                for (int phase = 0; phase < PHASES; phase++) begin
                    spacing_case(periods[p], spacing, phase, 1'((spacing + phase) % 2), status);
                    answers[8 * spacing + int'(status)]++;
                end
            end

            // Summarize B's answers by spacing
            line = $sformatf("spacing: %0d ps, %0d slices:", periods[p], NUM_SLICES);
            for (int spacing = 2; spacing <= 9; spacing++) begin
                line = {line, $sformatf(" k=%0d", spacing)};
                for (int code = 0; code < 8; code++) begin
                    if (answers.exists(8 * spacing + code)) begin
                        line = {line, $sformatf(" %s %0d/%0d", status_name(3'(code)), answers[8 * spacing + code], PHASES)};
                    end
                end
                if (spacing < 9) line = {line, ","};
            end
            $display("  %s", line);
        end
        set_core_period(CORE_PERIOD);
        test_end("own frames by their spacing");
    endtask

    // Own frame after a reset pulse
    // The frame is a read of ID. Edge 0 is the ring edge before rst_core_n
    // rises, so the command beat is sampled on ring edge edge_number after
    // the rise.
    task automatic core_release_case(input time period, input time width, input time offset, input int phase,
                                     input int edge_number, output logic [2:0] status);
        logic [31:0] data;
        int          edge_zero;
        int          entry;
        time         fall;
        string       name;

        name = $sformatf("core %0d ps, reset %0d ps wide rising %0d ps after a ring edge of core phase %0d/%0d, read of ID on ring edge %0d",
                         period, width, offset, phase, PHASES, edge_number);

        // Place the rise by the core phase
        wait_node_idle(name);
        edge_zero = edge_with_phase(ring_edge + 3 + int'(width / RING_PERIOD), phase);
        check(edge_zero >= 0, $sformatf("%s: no ring edge with that core phase", name));
        if (edge_zero < 0) edge_zero = ring_edge + 3 + int'(width / RING_PERIOD);

        // Pulse the core reset
        fall = ring_edge_time(edge_zero) + offset - width;
        #(fall - $time);
        rst_core_n = 1'b0;
        #(width);
        rst_core_n = 1'b1;
        check(ring_edge == edge_zero, $sformatf("%s: rst_core_n rose after ring edge %0d, not %0d", name, ring_edge, edge_zero));

        // Send the frame
        entry = edge_zero + edge_number;
        ring_send_at(entry, command_of(1'b0, 16'h0003, 8'hC0 + 8'(edge_number)), 32'hDEAD_BEEF);
        while (ring_edge + 1 <= entry + 9) @(negedge clk_ring);

        // Check the answer
        slot_answer(entry, name, status, data);
        check(status == DONE || status == REFUSED, $sformatf("%s: answered %s", name, status_name(status)));
        check(data == (status == DONE ? ID_VALUE : 32'd0), $sformatf("%s: answered %s with %08x", name, status_name(status), data));
        if (edge_number >= RELEASE_EDGE_NOT_REFUSED) begin
            check(status == DONE && data == ID_VALUE,
                  $sformatf("%s: answered %s with %08x, not DONE with the ID", name, status_name(status), data));
        end
    endtask

    // Own frame after a core reset
    task automatic test_core_release_frame();
        time        periods [2];
        time        widths [5];
        time        offset;
        int         last_refused;
        int         width_refused;
        int         width_done;
        logic [2:0] status;

        test_begin("own frame after a core reset");
        periods = '{CORE_PERIOD, CORE_PERIOD_FAST};
        widths = '{20, 700, 3100, 12000, 40000};
        foreach (periods[p]) begin
            set_core_period(periods[p]);
            last_refused = 0;
            foreach (widths[w]) begin
                width_refused = 0;
                width_done = 0;
                for (int phase = 0; phase < PHASES; phase++) begin
                    // Shift the reset phase against the core phase at each width
                    offset = RING_PERIOD / (2 * PHASES) + time'((phase + 3 * w) % PHASES) * RING_PERIOD / PHASES;
                    for (int edge_number = 3; edge_number <= 12; edge_number++) begin
                        core_release_case(periods[p], widths[w], offset, phase, edge_number, status);
                        if (status == REFUSED && edge_number > width_refused) width_refused = edge_number;
                        if (status == DONE && (width_done == 0 || edge_number < width_done)) width_done = edge_number;
                    end
                end
                $display("  core %0d ps, reset %0d ps wide, %0d phases: last REFUSED on ring edge %0d, first DONE on ring edge %0d",
                         periods[p], widths[w], PHASES, width_refused, width_done);
                if (width_refused > last_refused) last_refused = width_refused;
            end
            if (last_refused > 0) begin
                $display("  core release: %0d ps, %0d slices: last REFUSED on ring edge %0d", periods[p], NUM_SLICES, last_refused);
            end else begin
                $display("  core release: %0d ps, %0d slices: none REFUSED from ring edge 3", periods[p], NUM_SLICES);
            end
        end
        set_core_period(CORE_PERIOD);
        test_end("own frame after a core reset");
    endtask

    // Own frames caught by a ring reset
    localparam logic [15:0] CTRL_ADDRESS = 16'h0000;
    localparam logic [15:0] KEY_LO_ADDRESS = 16'h0001;
    localparam logic [31:0] CTRL_ENABLED = 32'h0000_0001;
    localparam logic [31:0] KEY_LO_HELD = 32'h1357_9BDF;
    localparam logic [31:0] RING_JUNK = 32'h8232_5C60;

    typedef enum int {
        COMMAND_IN_RESET,
        COMMAND_ON_EDGE_ONE,
        DATA_IN_RESET
    } ring_reset_kind_t;

    function automatic string register_name(input logic [15:0] address);
        return address == CTRL_ADDRESS ? string'("CTRL") : string'("KEY_LO");
    endfunction

    // Present a command beat on edge entry, then a second beat
    task automatic ring_command_at(input int entry, input logic [31:0] command, input bit second_valid,
                                   input logic [31:0] second);
        while (ring_edge + 1 < entry) @(negedge clk_ring);
        ring_in_valid = 1'b1;
        ring_in_data = command;
        @(negedge clk_ring);
        ring_in_valid = second_valid;
        ring_in_data = second;
        @(negedge clk_ring);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
    endtask

    // Ring reset pulse at absolute times
    task automatic ring_reset_between(input time fall, input time rise, output int fall_edge, output int rise_edge);
        #(fall - $time);
        rst_ring_n = 1'b0;
        fall_edge = ring_edge;
        #(rise - fall);
        rst_ring_n = 1'b1;
        rise_edge = ring_edge;
    endtask

    // Read a register back, and restore it when it changed
    task automatic register_held(input logic [15:0] address, input logic [31:0] expected, input string name,
                                 inout bit held);
        logic [2:0]  status;
        logic [31:0] value;
        ring_read(address, status, value);
        ring_wait(4);
        check(status == DONE && value == expected,
              $sformatf("%s: %s reads %s with %08x, expected DONE with %08x", name, register_name(address),
                        status_name(status), value, expected));
        if (status != DONE || value != expected) begin
            held = 1'b0;
            expect_write(address, expected, $sformatf("%s: %s restored", name, register_name(address)));
        end
    endtask

    // Own write with a beat sampled in a ring reset
    // Edge m is the ring edge picked by the core phase. The reset falls lead
    // before it, and the write's command beat is sampled on edge m, or on
    // edge m - 1 so that its data beat falls in the reset. A short pulse
    // instead ends before edge m, which is then edge 1 after the rise.
    task automatic ring_reset_write_case(input time period, input ring_reset_kind_t kind, input int phase,
                                         input time lead, input logic [15:0] address, output bit held);
        int    target;
        int    entry;
        int    fall_edge;
        int    rise_edge;
        int    expected_fall;
        int    expected_rise;
        time   fall;
        time   rise;
        string reset_text;
        string name;

        case (kind)
            COMMAND_IN_RESET: reset_text = "command beat on the first edge of the reset";
            COMMAND_ON_EDGE_ONE: reset_text = "command beat on edge 1 after a short reset";
            default: reset_text = "data beat on the first edge of the reset";
        endcase
        name = $sformatf("core %0d ps, core phase %0d/%0d, rst_ring_n falling %0d ps before edge m, write of %s, %s",
                         period, phase, PHASES, lead, register_name(address), reset_text);

        // Pick edge m by the core phase
        wait_node_idle(name);
        target = edge_with_phase(ring_edge + 3, phase);
        check(target >= 0, $sformatf("%s: no ring edge with that core phase", name));
        if (target < 0) target = ring_edge + 3;

        // Place the reset and the command beat
        fall = ring_edge_time(target) - lead;
        expected_fall = target - 1;
        case (kind)
            COMMAND_IN_RESET: begin
                entry = target;
                expected_rise = target + 4;
                rise = ring_edge_time(expected_rise) + 1500;
            end
            COMMAND_ON_EDGE_ONE: begin
                entry = target;
                expected_rise = target - 1;
                rise = fall + (lead > 3000 ? 2000 : lead / 2);
            end
            default: begin
                entry = target - 1;
                expected_rise = target + 3;
                rise = ring_edge_time(expected_rise) + 1500;
            end
        endcase

        // Send the write around the reset
        // Only the short pulse keeps the data beat valid, because a ring
        // master in reset stops after the command beat.
        fork
            ring_reset_between(fall, rise, fall_edge, rise_edge);
            ring_command_at(entry, command_of(1'b1, address, 8'h30), kind == COMMAND_ON_EDGE_ONE, RING_JUNK);
        join
        check(fall_edge == expected_fall && rise_edge == expected_rise,
              $sformatf("%s: rst_ring_n fell after ring edge %0d and rose after ring edge %0d, not %0d and %0d", name,
                        fall_edge, rise_edge, expected_fall, expected_rise));

        // Check that the frame was lost
        while (ring_edge + 2 < rise_edge + 12) @(negedge clk_ring);
        check(!out_valid_at[entry + 8] && !out_valid_at[entry + 9],
              $sformatf("%s: frame of ring edge %0d answered as %08x %08x", name, entry,
                        out_data_at[entry + 8], out_data_at[entry + 9]));

        // Read the registers back from edge 12 after the rise
        held = 1'b1;
        if (address != CTRL_ADDRESS) register_held(address, KEY_LO_HELD, name, held);
        register_held(CTRL_ADDRESS, CTRL_ENABLED, name, held);
    endtask

    // Own frame at a ring reset
    task automatic test_ring_reset_own_frame();
        time              periods [2];
        time              lead;
        logic [15:0]      address;
        logic [2:0]       status;
        logic [31:0]      ctrl_before;
        logic [31:0]      key_low_before;
        ring_reset_kind_t kind;
        int               cases;
        int               held_cases;
        bit               held;

        test_begin("ring reset at an own frame");

        // Save CTRL and KEY_LO, then set them
        ring_read(CTRL_ADDRESS, status, ctrl_before);
        ring_wait(4);
        check(status == DONE, $sformatf("CTRL before the sweep: %s", status_name(status)));
        ring_read(KEY_LO_ADDRESS, status, key_low_before);
        ring_wait(4);
        check(status == DONE, $sformatf("KEY_LO before the sweep: %s", status_name(status)));
        expect_write(CTRL_ADDRESS, CTRL_ENABLED, "ENABLE before the sweep");
        expect_read(CTRL_ADDRESS, CTRL_ENABLED, "ENABLE before the sweep");
        expect_write(KEY_LO_ADDRESS, KEY_LO_HELD, "KEY_LO before the sweep");

        periods = '{CORE_PERIOD, CORE_PERIOD_FAST};
        foreach (periods[p]) begin
            set_core_period(periods[p]);
            cases = 0;
            held_cases = 0;

            // Sweep the reset phase against the core phase
            for (int kind_number = 0; kind_number < 3; kind_number++) begin
                kind = ring_reset_kind_t'(kind_number);
                for (int phase = 0; phase < PHASES; phase++) begin
                    lead = RING_PERIOD / (2 * PHASES) + time'((phase + 3 * kind_number) % PHASES) * RING_PERIOD / PHASES;
                    address = phase % 2 == 0 ? CTRL_ADDRESS : KEY_LO_ADDRESS;
                    ring_reset_write_case(periods[p], kind, phase, lead, address, held);
                    cases++;
                    if (held) held_cases++;
                end
            end
            $display("  ring reset at an own frame: %0d ps, %0d slices: registers held in %0d of %0d writes (%0d per kind, %0d to CTRL)",
                     periods[p], NUM_SLICES, held_cases, cases, PHASES, cases / 2);
        end

        // Restore CTRL and KEY_LO
        set_core_period(CORE_PERIOD);
        expect_write(KEY_LO_ADDRESS, key_low_before, "KEY_LO after the sweep");
        expect_write(CTRL_ADDRESS, ctrl_before, "CTRL after the sweep");
        test_end("ring reset at an own frame");
    endtask

    // Test sequence
    initial begin
        logic [2:0]  status;
        logic [31:0] value;
        logic [31:0] command;
        logic [31:0] data;
        int          entry;
        int          rise;
        int          cycles;
        int          top_release;
        int          column_release;
        int          slice_release;
        int          ring_release;
        int          phase_errors;

        finished = 1'b0;
        failures = 0;
        tests_passed = 0;
        tests_failed = 0;
        wait (start);
        $display("top smoke test, NUM_SLICES=%0d", NUM_SLICES);
        test_begin("top smoke");

        // Core release edge
        $display("phase: core release edge");
        #(20 * RING_HALF);
        rst_ring_n = 1'b1;
        stream_percent = 100;
        stream_on = 1'b1;
        core_wait(10);
        #100;
        rst_core_n = 1'b1;
        rise = core_edge;
        top_release = -1;
        column_release = -1;
        slice_release = -1;
        while (core_edge < rise + 12) begin
            @(posedge clk_core);
            #1;
            if (top_release < 0 && dut.top_reset_n) top_release = core_edge - rise;
            if (column_release < 0 && dut.slice_reset_n[0]) column_release = core_edge - rise;
            if (slice_release < 0 && slice_zero_reset_n) slice_release = core_edge - rise;
        end
        core_wait(30);
        stream_on = 1'b0;
        core_wait(24);
        $display("  top registers' reset high after edge %0d, column copies after edge %0d, inside the slice after edge %0d",
                 top_release, column_release, slice_release);
        $display("  first header taken on edge %0d after rst_core_n rose", first_taken - rise);
        check(first_taken - rise == 7, "first header not taken on edge 7");
        check(top_release == 6 && slice_release == 6, "valid registers do not leave reset on edge 7");
        check(headers_out > 0, "no header left");

        // Wait for the core reset flag to clear
        ring_until_done(cycles);
        $display("  ring answers DONE %0d ring cycles after the start of the polling", cycles);

        // Ring release edge
        $display("phase: ring release edge");
        for (int edge_number = 3; edge_number <= 5; edge_number++) begin
            @(negedge clk_ring);
            rst_ring_n = 1'b0;
            ring_wait(4);
            #100;
            rst_ring_n = 1'b1;
            rise = ring_edge;
            ring_release = -1;
            entry = rise + edge_number;
            fork
                ring_send_at(entry, command_of(1'b0, 16'h0003, 8'hA0), 32'd0);
            join_none
            while (ring_edge < rise + 5) begin
                @(posedge clk_ring);
                #1;
                if (ring_release < 0 && dut.ring_reset_n) ring_release = ring_edge - rise;
            end
            while (ring_edge + 1 <= entry + 9) @(negedge clk_ring);
            $display("  beat on edge %0d: %s (node registers' reset high after edge %0d)", edge_number,
                     out_valid_at[entry + 8] ? "taken" : "not taken", ring_release);
            check(out_valid_at[entry + 8] == (edge_number >= 4), $sformatf("beat on ring edge %0d", edge_number));
            if (edge_number >= 4) begin
                check(out_data_at[entry + 8][26:24] == DONE, "first frame after the ring reset not DONE");
                check(out_data_at[entry + 9] == 32'h544E_0000 + 32'(NUM_SLICES << 8), "first frame after the ring reset read wrong ID");
            end
            ring_wait(12);
        end

        // Register map
        $display("phase: register map");
        fork
            expect_read(16'h0003, 32'h544E_0000 | 32'(NUM_SLICES << 8), "ID");
            begin
                int command_edge;
                int request_edge;
                int answer_edge;
                @(posedge ring_in_valid);
                command_edge = ring_edge + 1;
                @(posedge dut.request);
                request_edge = ring_edge;
                @(posedge dut.u_ring_node.result_valid);
                answer_edge = ring_edge;
                $display("  answer registered %0d ring cycles after the request rose, %0d after the command beat, needed by %0d",
                         answer_edge - request_edge, answer_edge - command_edge, 6);
                check(answer_edge - command_edge <= 6, "answer later than the frame slot allows");
            end
        join
        expect_read(16'h0000, 32'd0, "CTRL after reset");
        expect_read(16'h0001, 32'd0, "KEY_LO after reset");
        expect_read(16'h0002, 32'd0, "KEY_HI after reset");
        ring_read(16'h0004, status, value);
        ring_wait(4);
        check(status == BADADDR, "read of 0x0004 not BADADDR");
        ring_read(16'h0110, status, value);
        ring_wait(4);
        check(status == BADADDR, "read of 0x0110 not BADADDR");
        ring_write(16'h0003, 32'h1234_5678, status);
        check(status == BADADDR, "write of ID not BADADDR");
        expect_write(16'h0000, 32'hFFFF_FFFF, "CTRL");
        expect_read(16'h0000, 32'd1, "CTRL bits 31:1");
        expect_write(16'h0000, 32'd0, "CTRL clear");
        expect_write(16'h0001, 32'h1111_1111, "KEY_LO first");
        expect_write(16'h0001, 32'h2222_2222, "KEY_LO second");
        expect_read(16'h0002, 32'd0, "KEY_HI before commit");
        expect_write(16'h0002, 32'h3333_3333, "KEY_HI");
        expect_read(16'h0001, 32'h2222_2222, "KEY_LO staged");
        expect_read(16'h0002, 32'h3333_3333, "KEY_HI committed");
        model_key = 64'h3333_3333_2222_2222;

        // Passing frames
        $display("phase: passing frames");
        entry = ring_edge + 2;
        fork
            ring_send_at(entry, 32'h3055_1234, 32'hCAFE_0001);
        join_none
        ring_answer(entry, command, data);
        check(command == 32'h2055_1234 && data == 32'hCAFE_0001, $sformatf("passing frame: %08x %08x", command, data));
        entry = ring_edge + 2;
        fork
            ring_send_at(entry, 32'h0156_0003, 32'hCAFE_0002);
        join_none
        ring_answer(entry, command, data);
        check(command == 32'h0156_0003 && data == 32'hCAFE_0002, "answered frame not passed unchanged");
        entry = ring_edge + 2;
        fork
            begin
                ring_send_at(entry, 32'h1000_0003, 32'hCAFE_0003);
                ring_send_at(entry + 3, command_of(1'b0, 16'h0003, 8'h77), 32'hCAFE_0004);
                ring_send_at(entry + 5, 32'hF000_0003, 32'hCAFE_0005);
            end
        join_none
        ring_answer(entry + 5, command, data);
        check(out_data_at[entry + 8] == 32'h0000_0003 && out_data_at[entry + 9] == 32'hCAFE_0003, "frame ahead of an own frame");
        check(out_data_at[entry + 11][26:24] == DONE && out_data_at[entry + 12] == 32'h544E_0000 + 32'(NUM_SLICES << 8), "own frame among passing frames");
        check(command == 32'hE000_0003 && data == 32'hCAFE_0005, "frame behind an own frame");
        ring_wait(8);

        // Back to back own frames
        $display("phase: BUSY");
        entry = ring_edge + 2;
        fork
            begin
                ring_send_at(entry, command_of(1'b0, 16'h0003, 8'h31), 32'd0);
                ring_send_at(entry + 2, command_of(1'b1, 16'h0001, 8'h32), 32'h5555_5555);
            end
        join_none
        ring_answer(entry + 2, command, data);
        check(out_data_at[entry + 8][26:24] == DONE, "first of two frames not DONE");
        check(command[26:24] == BUSY && data == 32'h5555_5555, "second of two frames not BUSY");
        ring_wait(8);
        expect_read(16'h0001, 32'h2222_2222, "KEY_LO untouched by the BUSY frame");

        // Traffic with the enable clear
        $display("phase: traffic, enable clear");
        stream(300, 70);

        // Traffic with the enable set
        $display("phase: traffic, enable set");
        expect_write(16'h0000, 32'd1, "ENABLE");
        model_enable = 1'b1;
        stream(400, 80);
        check_counters("after traffic");

        // New key
        $display("phase: traffic, new key");
        expect_write(16'h0001, 32'h0BAD_F00D, "KEY_LO new");
        expect_write(16'h0002, 32'hFEED_5EED, "KEY_HI new");
        model_key = 64'hFEED_5EED_0BAD_F00D;
        stream(200, 100);
        check_counters("after the new key");

        // Counter wrap
        $display("phase: counter wrap");
        expect_write(16'h0010, 32'hFFFF_FFFF, "CNT_IN near wrap");
        model_counter[0] = -1;
        stream(2, 100);
        expect_read(16'h0010, model_counter[0], "CNT_IN after the wrap");

        // A counter access in the cycle of a count
        $display("phase: counter access in the cycle of a count");
        for (int write = 0; write < 2; write++) begin
            logic [31:0] count_before;
            count_before = model_counter[0];
            fork
                ring_access(write[0], 16'h0010, 32'h0000_0100, status, value);
                begin
                    // Present a header for the edge that takes the access
                    @(posedge dut.u_config.request_sync);
                    #1;
                    stream_percent = 100;
                    stream_on = 1'b1;
                    @(posedge clk_core);
                    #1;
                    stream_on = 1'b0;
                    check(dut.u_config.acknowledge, "access not taken on the counted edge");
                end
            join
            ring_wait(4);
            core_wait(20);
            if (write == 0) begin
                check(status == DONE && value == count_before, $sformatf("read in the cycle of a count gave %08x, expected %08x", value, count_before));
            end else begin
                check(status == DONE, "write in the cycle of a count");
                model_counter[0] = 32'h0000_0100;
                expect_read(16'h0010, 32'h0000_0100, "write in the cycle of a count keeps the written value");
            end
        end

        // Core clock stopped
        $display("phase: TIMEOUT");
        core_clock_on = 1'b0;
        ring_read(16'h0003, status, value);
        check(status == TIMEOUT, $sformatf("stopped core gave status %0d, not TIMEOUT", status));
        ring_read(16'h0003, status, value);
        check(status == BUSY, $sformatf("frame after a TIMEOUT gave status %0d, not BUSY", status));
        core_clock_on = 1'b1;
        ring_wait(12);
        expect_read(16'h0003, 32'h544E_0000 | 32'(NUM_SLICES << 8), "ID after the core clock restarted");

        // Ring access during a core reset
        $display("phase: core reset, access during and after it");
        rst_core_n = 1'b0;
        ring_wait(2);
        ring_write(16'h0001, 32'hABCD_0001, status);
        check(status == REFUSED, $sformatf("write during a core reset gave status %0d", status));
        ring_read(16'h0003, status, value);
        check(status == REFUSED, "read during a core reset not REFUSED");
        rst_core_n = 1'b1;
        ring_read(16'h0003, status, value);
        check(status == REFUSED, "read in the first ring cycle after a core reset not REFUSED");
        ring_until_done(cycles);
        $display("  REFUSED until %0d ring cycles after rst_core_n rose", cycles + 12);
        expect_read(16'h0001, 32'd0, "KEY_LO after a core reset");
        expect_read(16'h0000, 32'd0, "CTRL after a core reset");

        // Core reset while a request is open
        $display("phase: core reset while a request is open");
        fork
            ring_write(16'h0001, 32'hABCD_0002, status);
            begin
                @(posedge dut.request);
                #1000;
                rst_core_n = 1'b0;
                #3000;
                rst_core_n = 1'b1;
            end
        join
        check(status == REFUSED, $sformatf("access open across a core reset gave status %0d", status));
        ring_until_done(cycles);
        expect_read(16'h0001, 32'd0, "KEY_LO not written after the core reset");

        // Core reset one core cycle after the acknowledge rose
        $display("phase: core reset one core cycle after the acknowledge");
        fork
            ring_write(16'h0001, 32'hABCD_0003, status);
            begin
                @(posedge dut.acknowledge);
                @(posedge clk_core);
                #100;
                rst_core_n = 1'b0;
                #2000;
                rst_core_n = 1'b1;
            end
        join
        check(status == REFUSED, $sformatf("access acknowledged before a core reset gave status %0d", status));
        ring_until_done(cycles);
        expect_read(16'h0001, 32'd0, "KEY_LO written before the reset is cleared by it");

        // Core reset shorter than a ring cycle
        $display("phase: core reset shorter than a ring cycle");
        expect_write(16'h0000, 32'd1, "ENABLE before a short reset");
        @(negedge clk_ring);
        #1000;
        rst_core_n = 1'b0;
        #2000;
        rst_core_n = 1'b1;
        ring_read(16'h0000, status, value);
        check(status == REFUSED, $sformatf("access after a short core reset gave status %0d", status));
        ring_until_done(cycles);
        $display("  flag cleared, DONE after %0d ring cycles", cycles);
        expect_read(16'h0000, 32'd0, "ENABLE cleared by a short core reset");

        // Second core reset while the ring still sees the first
        $display("phase: second core reset while the ring still sees the first");
        expect_write(16'h0000, 32'd1, "ENABLE before two resets");
        core_reset_pulse(2000);
        @(negedge dut.core_reset_flag);
        check(dut.u_ring_node.flag_sync, "ring no longer sees the first reset");
        #100;
        rst_core_n = 1'b0;
        #2000;
        rst_core_n = 1'b1;
        fork
            begin
                ring_read(16'h0000, status, value);
                check(status == REFUSED, $sformatf("access during the second reset gave status %0d", status));
            end
            begin
                int blocked_cycles;
                int gap;
                blocked_cycles = 0;
                gap = 0;
                for (int cycle = 0; cycle < 12; cycle++) begin
                    @(posedge clk_ring);
                    #1;
                    if (dut.u_ring_node.core_blocked) blocked_cycles++;
                    else if (blocked_cycles > 0 && dut.core_reset_flag) gap++;
                end
                $display("  ring blocked for %0d of 12 cycles, %0d cycles seen clear while the flag stood", blocked_cycles, gap);
            end
        join
        ring_until_done(cycles);
        expect_read(16'h0000, 32'd0, "ENABLE cleared by the second reset");

        // Ring reset while an access is open
        $display("phase: ring reset while an access is open");
        fork
            begin
                entry = ring_edge + 2;
                ring_send_at(entry, command_of(1'b1, 16'h0001, 8'h44), 32'h7777_0001);
            end
            begin
                @(posedge dut.request);
                ring_wait(1);
                rst_ring_n = 1'b0;
                ring_wait(2);
                rst_ring_n = 1'b1;
            end
        join
        ring_wait(16);
        ring_read(16'h0001, status, value);
        ring_wait(4);
        $display("  KEY_LO after the ring reset: %08x (status %0d)", value, status);
        check(status == DONE && (value == 32'h7777_0001 || value == 32'd0), "KEY_LO after a ring reset in an open access");
        expect_write(16'h0001, 32'h7777_0002, "write after a ring reset");
        expect_read(16'h0001, 32'h7777_0002, "read after a ring reset");

        // One-cycle core reset in mid traffic
        $display("phase: short core reset in mid traffic");
        expect_write(16'h0001, 32'h0000_0042, "KEY_LO before the pulse");
        expect_write(16'h0002, 32'h0000_0043, "KEY_HI before the pulse");
        expect_write(16'h0000, 32'd1, "ENABLE before the pulse");
        model_key = 64'h0000_0043_0000_0042;
        model_enable = 1'b1;
        stream_percent = 100;
        stream_on = 1'b1;
        core_wait(40);
        phase_errors = errors;
        #100;
        rst_core_n = 1'b0;
        #500;
        rst_core_n = 1'b1;
        core_wait(60);
        stream_on = 1'b0;
        core_wait(24);
        check(errors == phase_errors, "header from before the pulse left after it");
        ring_until_done(cycles);
        check_counters("after the pulse");

        $display("top smoke test, NUM_SLICES=%0d: %0d headers out, %0d checks, %0d failed", NUM_SLICES, headers_out, checks, errors);
        test_end("top smoke");

        // Ring node under resets
        test_core_reset_before_frame();
        test_ring_reset_open_request();
        test_ring_reset_passing_stream();

        // Own frames against the core clock phase
        test_own_frame_spacing();
        test_core_release_frame();

        // Own frames caught by a ring reset
        test_ring_reset_own_frame();

        failures = errors;
        finished = 1'b1;
    end

endmodule
