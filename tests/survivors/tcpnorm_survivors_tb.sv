// Clock gating and counter bench of the top
`timescale 1ns/1ps

`include "model/tcpnorm_ref_pkg.sv"
`include "tb/tcpnorm_tb_pkg.sv"

module tcpnorm_survivors_tb;

  localparam int SLICES = 8;

  `include "tb/tcpnorm_tb_body.svh"

  tcpnorm #(.NUM_SLICES(SLICES)) dut (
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

  localparam int COUNTERS = 8;
  localparam int PASS_HEADERS = 4;
  localparam string COUNTER_NAMES [COUNTERS] = '{"CNT_IN", "CNT_ACCEPT", "CNT_NEW", "CNT_NOSTATE",
                                                 "CNT_NOCTX", "CNT_PAWS", "CNT_WINDOW", "CNT_MALFORM"};

  // Idle cycles between headers, taken in turn: bursts, short gaps and long idle
  localparam int GAPS [12] = '{0, 0, 1, 3, 0, 2, 0, 0, 5, 1, 0, 40};

  bit [31:0] tally [COUNTERS];
  int        gap_turn;
  real       limit_us;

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

  function automatic int counter_slot(bit [7:0] verdict);
    case (verdict)
      VERDICT_ACCEPT:     return COUNT_ACCEPT;
      VERDICT_NEW:        return COUNT_NEW;
      VERDICT_NO_STATE:   return COUNT_NOSTATE;
      VERDICT_NO_CONTEXT: return COUNT_NOCTX;
      VERDICT_PAWS:       return COUNT_PAWS;
      VERDICT_WINDOW:     return COUNT_WINDOW;
      default:            return COUNT_MALFORM;
    endcase
  endfunction

  // Queue a header and count it at the input and under its verdict
  function automatic void send_counted(header_t h, bit [63:0] m, bit [7:0] verdict);
    source.send(h, m, verdict);
    tally[COUNT_IN]++;
    tally[counter_slot(verdict)]++;
    source.idle(GAPS[gap_turn]);
    gap_turn = (gap_turn + 1) % $size(GAPS);
  endfunction

  // Send one header of every verdict but NO_STATE on one slice
  function automatic void verdict_group(int slice);
    connection c = source.fresh(slice);
    connection unopened = source.fresh(slice);
    header_t   h;
    bit [63:0] m;

    // open the connection and send data
    flows.make_syn(c, h, m);                 send_counted(h, m, VERDICT_NEW);
    flows.make_syn_ack(c, h, m);             send_counted(h, m, VERDICT_ACCEPT);
    flows.make_handshake_ack(c, h, m);       send_counted(h, m, VERDICT_ACCEPT);
    flows.make_data(c, 0, 100, FLAG_PSH, h, m); send_counted(h, m, VERDICT_ACCEPT);

    // send a TSval below TS.Recent
    source.craft(c, 0, c.next_seq[0], 0, FLAG_ACK, c.clock[0] - 1000, h, m);
    send_counted(h, m, VERDICT_PAWS);

    // send a segment end 2^30 beyond the window, which no scaled window reaches
    source.craft(c, 1, c.next_seq[1] + 32'h4000_0000, 0, FLAG_ACK, c.clock[1], h, m);
    send_counted(h, m, VERDICT_WINDOW);

    // send a TS option of length 8
    fields.clear();
    fields.seq = c.next_seq[0]; fields.ack = c.next_seq[1]; fields.flags = FLAG_ACK;
    fields.options.nop(2);
    fields.options.other(8'd8, 8'd8, 6, rng);
    fields.options.nop(2);
    source.build(c.index, 0, 0, h, m);
    send_counted(h, m, VERDICT_MALFORMED);

    // send an ACK on a context that saw no SYN
    flows.make_data(unopened, 0, 0, 8'h00, h, m);
    send_counted(h, m, VERDICT_NO_CONTEXT);
  endfunction

  // Write every counter and read the values back
  task automatic preset_counters(bit [31:0] presets [COUNTERS]);
    for (int i = 0; i < COUNTERS; i++) ring_write(ADDR_CNT_IN + 16'(i), presets[i]);
    for (int i = 0; i < COUNTERS; i++)
      ring_expect(ADDR_CNT_IN + 16'(i), presets[i], $sformatf("%s as written", COUNTER_NAMES[i]));
  endtask

  // Count known events from the presets and read every counter back
  task automatic count_round(string label, bit [31:0] presets [COUNTERS], bit write);
    bit [31:0] want;

    drain();
    if (write) preset_counters(presets);
    foreach (tally[i]) tally[i] = 0;

    // pass every header to slice 0 with ENABLE clear
    // Every slice number exists in an eight-slice build, so ENABLE is the
    // only way to NO_STATE here.
    ring_write(ADDR_CTRL, 32'd0);
    for (int i = 0; i < PASS_HEADERS; i++) begin
      connection c = source.fresh((3 * i + 1) % SLICES);
      header_t   h;
      bit [63:0] m;
      if (i % 2 == 0) flows.make_syn(c, h, m);
      else flows.make_data(c, 1, 20, FLAG_PSH, h, m);
      send_counted(h, m, VERDICT_NO_STATE);
    end
    drain();

    // send every other verdict on every slice
    ring_write(ADDR_CTRL, 32'd1);
    for (int slice = 0; slice < SLICES; slice++) verdict_group(slice);
    drain();

    // read back with the traffic stopped
    // A read or write in a cycle in which the counter counts is not exact, so
    // every access here follows a drain.
    for (int i = 0; i < COUNTERS; i++) begin
      want = presets[i] + tally[i];
      if (tally[i] < 3)
        fail($sformatf("bench error: %s counted only %0d events in %s", COUNTER_NAMES[i], tally[i], label));
      if (model.counter[i] != want)
        fail($sformatf("bench error: the model has %s at %08x, the tally gives %08x", COUNTER_NAMES[i],
                       model.counter[i], want));
      ring_expect(ADDR_CNT_IN + 16'(i), want,
                  $sformatf("%s after %0d events from %08x", COUNTER_NAMES[i], tally[i], presets[i]));
    end
    progress($sformatf("%s: %0d headers, every counter read back", label, tally[COUNT_IN]));
  endtask

  task automatic run_test();
    bit [31:0] presets [COUNTERS];
    bit [31:0] batch [COUNTERS];

    gap_turn = 0;
    ring_expect(ADDR_ID, 32'h544E_0800, "ID of an eight-slice build");
    for (int i = 0; i < COUNTERS; i++)
      ring_expect(ADDR_CNT_IN + 16'(i), 32'd0, $sformatf("%s after reset", COUNTER_NAMES[i]));
    configure(source.random_key(), 1'b1);
    progress("counters are 0 after reset, key set");

    // count from reset
    presets = '{default: 32'd0};
    count_round("count from reset", presets, 1'b0);
    batch = tally;

    // carry the low half into the high half
    presets = '{default: 32'h0000_FFFD};
    count_round("carry from 0000fffd", presets, 1'b1);
    presets = '{default: 32'h1234_FFFE};
    count_round("carry from 1234fffe", presets, 1'b1);

    // wrap with the low half full from a count, then from a write
    for (int i = 0; i < COUNTERS; i++) presets[i] = 32'd0 - batch[i];
    count_round("wrap to 0", presets, 1'b1);
    presets = '{default: 32'hFFFF_FFFF};
    count_round("wrap from ffffffff", presets, 1'b1);

    finish_survivors();
  endtask

  // Report the gate checks and finish with the verdict
  task automatic finish_survivors();
    string notes [$];
    string faults [$];

    drain();
    ring_quiet();
    ring_wait(RING_LATENCY + 2);
    if (source.header_queue.size() != 0 || expected.size() != 0)
      fail($sformatf("%0d headers still in flight at the end", expected.size()));

    // every gated clock of every slice must have seen both kinds of edge
    slice_gate_pkg::summarize(SLICES, notes, faults);
    foreach (faults[i]) fail(faults[i]);
    foreach (notes[i]) progress(notes[i]);
    progress($sformatf("%0d headers returned, %0d gate errors, %0d other errors", returned,
                       slice_gate_pkg::errors, errors));

    if (errors == 0 && slice_gate_pkg::errors == 0) begin
      $display("SURVIVORS PASS");
      $finish;
    end else begin
      $display("SURVIVORS FAIL");
      $fatal(1, "the survivor checks failed");
    end
  endtask

endmodule
