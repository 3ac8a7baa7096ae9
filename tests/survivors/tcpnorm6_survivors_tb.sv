// State row, clock gate and ring handshake bench of the six-slice top
`timescale 1ns/1ps

`include "model/tcpnorm_ref_pkg.sv"
`include "tb/tcpnorm_tb_pkg.sv"

module tcpnorm6_survivors_tb;

  localparam int SLICES = 6;

  `include "tb/tcpnorm_tb_body.svh"

  tcpnorm6 dut (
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
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  localparam int SRAMS = 8 * SLICES;
  localparam int ROW_CONTEXTS = 32;
  localparam int OFFSET_CONTEXTS = 2;
  localparam bit [31:0] OFFSETS [OFFSET_CONTEXTS] = '{32'h0000_0000, 32'hFFFF_FFFF};
  localparam int ROW_STEPS = 5;
  localparam bit [31:0] ROW_PATTERNS [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555};
  localparam int CORE_CUTS = 6;
  localparam int RING_CUTS = 6;
  localparam int SETTLE_TRIES = 12;
  localparam int PASS_ROUNDS = 4;
  localparam int PASS_LOW = 128;

  real limit_us;

  // Stop a run that hangs, ahead of the body's own watchdog
  initial begin
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 60.0;
    #(limit_us * 1000.0);
    $display("[%0.3f ns] ERROR watchdog: the run did not finish in %0.1f us", $realtime, limit_us);
    $display("SURVIVORS FAIL");
    $fatal(1, "watchdog");
  end

  function automatic void progress(string message);
    note(message);
    $fflush();
  endfunction

  //--------------------------------------------------------------------------
  // State rows

  // Queue one header of a context's row sequence
  // Context k of a bank takes the pattern x = ROW_PATTERNS[k % 4]. Its row
  // then holds TSR0 = x, TSR1 = ~x, bounds of direction 0 at x and of
  // direction 1 at ~x, so over four contexts every row bit but OFFSET is
  // stored as 1 and as 0. OFFSET comes from the offset generator and differs
  // from context to context. Contexts with k % 8 of 4 or more announce a
  // window of 1, whose scaled width (2 or 16384) the next segment ends on,
  // so a wrong SCALE0 or SCALE1 bit turns its ACCEPT into WINDOW. The
  // contexts after the patterned ones open without options, which leaves
  // WSS0, TSV0 and SCALE0 at 0.
  function automatic void row_header(int slice, int bank, int k, int step);
    int        index = 256 * slice + 2 * k + bank;
    bit [31:0] x = ROW_PATTERNS[k % 4];
    bit [3:0]  shift0 = (k % 2 == 0) ? 4'd1 : 4'd14;
    bit [3:0]  shift1 = (k % 2 == 0) ? 4'd14 : 4'd1;
    bit [15:0] window = (k % 8 >= 4) ? 16'd1 : 16'd0;
    bit [31:0] high1 = ~x + ({16'd0, window} << shift0);
    bit [31:0] high0 = x + ({16'd0, window} << shift1);
    header_t   h;
    bit [63:0] m;

    fields.clear();
    fields.window = window;
    case (step)
      // open from direction 0
      0: begin
        fields.seq = rng.next(); fields.flags = FLAG_SYN; fields.window = 16'd0;
        if (k < ROW_CONTEXTS) begin
          fields.options.nop(); fields.options.ws(8'(shift0));
          fields.options.nop(2); fields.options.ts(x, 32'd0);
        end
      end
      // answer, setting LO0 = x - 1 and HI0 = x
      1: begin
        fields.seq = rng.next(); fields.ack = x; fields.flags = FLAG_SYN | FLAG_ACK; fields.window = 16'd0;
        fields.options.nop(); fields.options.ws(8'(shift1));
        fields.options.nop(2); fields.options.ts(~x, x);
      end
      // end on HI0, setting LO1 = ~x - 1 and HI1 = high1
      2: begin
        fields.seq = x; fields.ack = ~x; fields.flags = FLAG_ACK;
        fields.options.nop(2); fields.options.ts(x, ~x);
      end
      // end on HI1, setting HI0 = high0
      3: begin
        fields.seq = high1; fields.ack = x; fields.flags = FLAG_ACK;
        fields.options.nop(2); fields.options.ts(~x, x);
      end
      // end on HI0
      default: begin
        fields.seq = high0; fields.ack = ~x; fields.flags = FLAG_ACK; fields.window = 16'd0;
        fields.options.nop(2); fields.options.ts(x, ~x);
      end
    endcase
    source.build(index, 1'(step % 2), 0, h, m);
    source.send(h, m, step == 0 ? VERDICT_NEW : VERDICT_ACCEPT);
  endfunction

  // Open a context with a chosen offset
  // The offsets of headers close in count share most of their upper bits,
  // so the key is set for each of these SYNs to give it exactly the offset.
  task automatic offset_syn(int slice, int bank, int which);
    bit [63:0] key;

    drain();
    key = key_for_offset(OFFSETS[which], model.header_count, rng.next());
    if (offset_for(key, model.header_count) != OFFSETS[which])
      fail("bench error: key_for_offset does not invert the offset function");
    ring_write(ADDR_KEY_LO, key[31:0]);
    ring_write(ADDR_KEY_HI, key[63:32]);
    row_header(slice, bank, ROW_CONTEXTS + which, 0);
  endtask

  // Write and read back rows in every SRAM word of every slice
  // Each step sends one header to every context before the next step, so a
  // context's headers are far apart and each reads the row that the one
  // before wrote from the SRAM, not from the forwarding path.
  task automatic state_rows();
    int sent = 0;

    configure(source.random_key(), 1'b1);
    for (int step = 0; step < ROW_STEPS; step++) begin
      for (int k = 0; k < ROW_CONTEXTS + OFFSET_CONTEXTS; k++)
        for (int bank = 0; bank < 2; bank++)
          for (int slice = 0; slice < SLICES; slice++) begin
            if (step == 0 && k >= ROW_CONTEXTS) offset_syn(slice, bank, k - ROW_CONTEXTS);
            else row_header(slice, bank, k, step);
            sent++;
          end
      drain();
      progress($sformatf("state rows: step %0d of %0d sent to %0d contexts of every slice", step + 1, ROW_STEPS,
                         2 * (ROW_CONTEXTS + OFFSET_CONTEXTS)));
    end
    progress($sformatf("state rows: %0d headers, %0d SRAM errors so far", sent, sram_shadow_pkg::errors));
  endtask

  // Require every bit of every SRAM to have been read back as 1 and as 0
  function automatic void sram_coverage();
    int     missing;
    string  shown;
    longint fewest_reads;
    longint fewest_ones;
    longint fewest_zeros;

    if (sram_shadow_pkg::checkers != SRAMS)
      fail($sformatf("sram coverage: %0d SRAM checkers bound, expected %0d", sram_shadow_pkg::checkers, SRAMS));
    fewest_reads = -1;
    fewest_ones = -1;
    fewest_zeros = -1;
    for (int c = 0; c < sram_shadow_pkg::checkers; c++) begin
      missing = 0;
      shown = "";
      for (int b = 0; b < sram_shadow_pkg::BITS; b++) begin
        if (sram_shadow_pkg::zeros_read[c][b] == 0 ||
            (b < sram_shadow_pkg::used_bits[c] && sram_shadow_pkg::ones_read[c][b] == 0)) begin
          missing++;
          if (missing <= 4)
            shown = {shown, $sformatf(" %0d (%0d as 1, %0d as 0)", b, sram_shadow_pkg::ones_read[c][b],
                                      sram_shadow_pkg::zeros_read[c][b])};
        end
        if (b < sram_shadow_pkg::used_bits[c] && (fewest_ones < 0 || sram_shadow_pkg::ones_read[c][b] < fewest_ones))
          fewest_ones = sram_shadow_pkg::ones_read[c][b];
        if (fewest_zeros < 0 || sram_shadow_pkg::zeros_read[c][b] < fewest_zeros)
          fewest_zeros = sram_shadow_pkg::zeros_read[c][b];
      end
      if (fewest_reads < 0 || sram_shadow_pkg::reads[c] < fewest_reads) fewest_reads = sram_shadow_pkg::reads[c];
      if (missing != 0)
        fail($sformatf("sram coverage: %s has %0d bits not read back both as 1 and as 0:%s",
                       sram_shadow_pkg::names[c], missing, shown));
    end
    progress($sformatf("SRAMs: %0d checked, at least %0d reads each, every row bit read back at least %0d times as 1 and %0d as 0",
                       sram_shadow_pkg::checkers, fewest_reads, fewest_ones, fewest_zeros));
  endfunction

  //--------------------------------------------------------------------------
  // Passed headers

  // Send headers for slice numbers 6 and 7 between those of a slice 0 context
  // Both slice numbers go to slice 0 with the pass bit set. Each passed
  // header has the low context bits of the live context beside it, and the
  // two follow back to back, so a pass that opens a state gate or a
  // forwarding select shows up on the gate checker or as a wrong verdict.
  task automatic passed_headers();
    int        sent = 0;
    connection live;
    connection passed;
    header_t   h;
    bit [63:0] m;

    for (int round = 0; round < PASS_ROUNDS; round++) begin
      for (int number = SLICES; number < 8; number++) begin
        live = source.fresh(0, PASS_LOW + 2 * round + number - SLICES);
        passed = source.fresh(number, live.index % 256);

        // interleave the live handshake with passed headers
        flows.make_syn(live, h, m);                       source.send(h, m, VERDICT_NEW);
        flows.make_syn(passed, h, m);                     source.send(h, m, VERDICT_NO_STATE);
        flows.make_syn_ack(live, h, m);                   source.send(h, m, VERDICT_ACCEPT);
        flows.make_data(passed, 0, 40, FLAG_PSH, h, m);   source.send(h, m, VERDICT_NO_STATE);
        flows.make_handshake_ack(live, h, m);             source.send(h, m, VERDICT_ACCEPT);
        flows.make_data(passed, 1, 0, FLAG_ACK, h, m);    source.send(h, m, VERDICT_NO_STATE);
        flows.make_data(live, 0, 100, FLAG_PSH, h, m);    source.send(h, m, VERDICT_ACCEPT);
        source.idle(round);
        sent += 7;
      end
    end
    drain();
    progress($sformatf("passed headers: %0d sent to slice numbers %0d and 7 among slice 0 handshakes, %0d gate errors so far",
                       sent, SLICES, slice_gate_pkg::errors));
  endtask

  //--------------------------------------------------------------------------
  // Ring handshake around resets

  function automatic void check_acknowledge(string when);
    if (dut.u_top.u_config.acknowledge !== 1'b0)
      fail($sformatf("handshake: acknowledge is %b %s", dut.u_top.u_config.acknowledge, when));
  endfunction

  // Read a register until the core takes the access, and check the value
  // Refusals are allowed only where a core reset came before.
  task automatic first_read(bit [15:0] address, bit [31:0] want, bit refusals_allowed, string when,
                            output int refused);
    frame_t r;

    refused = 0;
    do begin
      ring_call(RING_ACCESS, 1'b0, address, 32'd0);
      r = reply;
      if (r.status == STATUS_REFUSED) refused++;
    end while (r.status == STATUS_REFUSED && refusals_allowed && refused < SETTLE_TRIES);
    if (r.status != STATUS_DONE)
      fail($sformatf("ring mismatch: first read of %04x %s answered %s after %0d refusals", address, when,
                     status_name(r.status), refused));
    else if (r.read_data !== want)
      fail($sformatf("register mismatch: first read of %04x %s gave %08x, expected %08x", address, when,
                     r.read_data, want));
  endtask

  // Hold a core reset and see that the configuration block took it
  task automatic core_reset_held(string when, output longint edges);
    longint start_edges = handshake_pkg::reset_edges;

    ring_wait(4);
    check_acknowledge(when);
    ring_call(RING_ACCESS, 1'b1, ADDR_CTRL, 32'd1);
    if (reply.status != STATUS_REFUSED)
      fail($sformatf("ring mismatch: write of CTRL %s answered %s, expected REFUSED", when,
                     status_name(reply.status)));
    check_acknowledge($sformatf("after a write refused %s", when));
    edges = handshake_pkg::reset_edges - start_edges;
    if (edges == 0) fail($sformatf("handshake: the checker saw no reset edge %s", when));
  endtask

  task automatic reset_handshakes();
    int        refused;
    int        tag;
    longint    edges;
    bit [31:0] value;
    frame_t    r;

    // reset the core alone, releasing at several ring phases
    for (int round = 0; round < 3; round++) begin
      configure(source.random_key(), 1'b1);
      ring_quiet();
      core_sync();
      rst_core_n = 1'b0;
      core_reset_held("in a core reset", edges);
      ring_sync();
      #(ring_period * 0.3 * round);
      rst_core_n = 1'b1;
      first_read(ADDR_CTRL, 32'd0, 1'b1, "after a core reset", refused);
      check_config("after a core reset");
      progress($sformatf("core reset %0d: acknowledge 0 on %0d reset edges, first read of CTRL after %0d refusals",
                         round, edges, refused));
    end

    // pulse the core reset inside an open write
    for (int cut = 0; cut < CORE_CUTS; cut++) begin
      configure(source.random_key(), 1'b1);
      ring_quiet();
      tag = source.ring_start(1'b1, ADDR_KEY_LO, rng.next());
      ring_wait(2 + cut / 2);
      #(ring_period * (0.15 + 0.4 * (cut % 2)));
      rst_core_n = 1'b0;
      #(core_period * 2.0);
      rst_core_n = 1'b1;
      ring_collect(tag, r);
      check_acknowledge($sformatf("after a write answered %s across a core reset", status_name(r.status)));
      first_read(ADDR_KEY_LO, 32'd0, 1'b1, "after a core reset inside a write", refused);
      check_config("after a core reset inside a write");
    end
    progress($sformatf("core resets inside %0d writes: first reads gave the reset values", CORE_CUTS));

    // reset the ring alone, cutting an open read
    for (int cut = 0; cut < RING_CUTS; cut++) begin
      ring_quiet();
      value = rng.next();
      ring_write(ADDR_KEY_LO, value);
      tag = source.ring_start(1'b0, ADDR_KEY_LO, 32'd0);
      ring_wait(1 + cut);
      ring_reset(ring_period * 2.0, 0.5);
      ring_collect(tag, r);
      ring_until_release_edge(RING_TAKE_EDGE + 1);
      check_acknowledge("after a ring reset");
      first_read(ADDR_KEY_LO, value, 1'b0, "after a ring reset", refused);
    end
    progress($sformatf("ring resets inside %0d reads: acknowledge 0, first reads done with KEY_LO kept", RING_CUTS));

    // reset both, releasing the ring first and then the core first
    for (int order = 0; order < 2; order++) begin
      configure(source.random_key(), 1'b1);
      ring_quiet();
      core_sync();
      rst_core_n = 1'b0;
      assert_ring_reset();
      ring_wait(4);
      check_acknowledge("in both resets");
      if (order == 0) begin
        ring_sync();
        rst_ring_n = 1'b1;
        ring_wait(3);
        rst_core_n = 1'b1;
      end else begin
        rst_core_n = 1'b1;
        ring_wait(3);
        ring_sync();
        rst_ring_n = 1'b1;
      end
      ring_until_release_edge(RING_TAKE_EDGE + 1);
      check_acknowledge("after both resets");
      first_read(ADDR_CTRL, 32'd0, 1'b1, "after both resets", refused);
      check_config("after both resets");
      progress($sformatf("both resets, %s released first: first read of CTRL after %0d refusals",
                         order == 0 ? "ring" : "core", refused));
    end
    drain();
  endtask

  task automatic run_test();
    ring_expect(ADDR_ID, 32'h544E_0600, "ID of a six-slice build");
    check_acknowledge("after power-up");
    progress("out of power-up reset, acknowledge 0");
    state_rows();
    passed_headers();
    reset_handshakes();
    finish_survivors();
  endtask

  // Report the checkers and finish with the verdict
  task automatic finish_survivors();
    string notes [$];
    string faults [$];

    drain();
    ring_quiet();
    ring_wait(RING_LATENCY + 2);
    if (source.header_queue.size() != 0 || expected.size() != 0)
      fail($sformatf("%0d headers still in flight at the end", expected.size()));

    sram_coverage();

    // every gated clock of every slice must have seen both kinds of edge
    slice_gate_pkg::summarize(SLICES, notes, faults);
    foreach (faults[i]) fail(faults[i]);
    foreach (notes[i]) progress(notes[i]);

    // every kind of handshake event must have been seen
    if (handshake_pkg::reset_edges == 0 || handshake_pkg::answered == 0 || handshake_pkg::released == 0)
      fail($sformatf("handshake coverage: %0d reset edges, %0d requests answered, %0d acknowledges released",
                     handshake_pkg::reset_edges, handshake_pkg::answered, handshake_pkg::released));
    progress($sformatf("handshake of %s: %0d reset edges, %0d requests answered, %0d released, %0d withdrawn unanswered",
                       handshake_pkg::name, handshake_pkg::reset_edges, handshake_pkg::answered,
                       handshake_pkg::released, handshake_pkg::withdrawn));
    progress($sformatf("%0d headers returned, %0d SRAM errors, %0d handshake errors, %0d gate errors, %0d other errors",
                       returned, sram_shadow_pkg::errors, handshake_pkg::errors, slice_gate_pkg::errors, errors));

    if (errors == 0 && sram_shadow_pkg::errors == 0 && handshake_pkg::errors == 0 && slice_gate_pkg::errors == 0) begin
      $display("SURVIVORS PASS");
      $finish;
    end else begin
      $display("SURVIVORS FAIL");
      $fatal(1, "the survivor checks failed");
    end
  endtask

endmodule
