// Slice clock gate checker
`timescale 1ns/1ps

package slice_gate_pkg;

  // stage clocks 0 to 10, the slice's state clocks, then the gates inside
  // the state and rewrite units
  localparam int GATES = 17;
  localparam int SLICE_GATES = 13;
  localparam int STATE_S6 = 11;
  localparam int STATE_S9 = 14;
  localparam int CONTEXT_VALID = 15;
  localparam int FIELD_S8 = 16;
  localparam int MAX_CHECKERS = 16;
  localparam int SHOWN_ERRORS = 10;

  int     checkers;
  string  names [MAX_CHECKERS];
  longint enabled_edges [MAX_CHECKERS][GATES];
  longint idle_edges [MAX_CHECKERS][GATES];
  longint passed_edges [MAX_CHECKERS][GATES];
  int     errors;

  function automatic string clock_name(int gate);
    if (gate <= 10) return $sformatf("stage_clock[%0d]", gate);
    case (gate)
      11:      return "state_clock_s6";
      12:      return "state_clock_s7";
      13:      return "u_state.clock_state_s8";
      14:      return "u_state.clock_state_s9";
      15:      return "u_state.clock_context_valid";
      default: return "u_rewrite.clock_field_s8";
    endcase
  endfunction

  function automatic string enable_name(int gate);
    if (gate == 0) return "hdr_in_valid";
    if (gate <= 10) return $sformatf("valid[%0d]", gate - 1);
    case (gate)
      11:      return "valid[5] & ~pass_s5";
      12:      return "valid[6] & ~pass_s6";
      13:      return "valid[7] & ~pass_s7";
      14:      return "valid[8] & ~pass_s8";
      15:      return "~reset_n | new SYN in s5";
      default: return "valid[7] & rewrite_s7";
    endcase
  endfunction

  // gates that a passed header must leave shut
  function automatic bit pass_gated(int gate);
    return gate >= STATE_S6 && gate <= CONTEXT_VALID;
  endfunction

  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path.getc(i) == 8'h2e) return path.substr(0, i - 1);
    return path;
  endfunction

  // Sum up what the checkers saw, as progress lines and coverage faults
  // Only slice 0 takes passed headers, so the passed edges of a gate are
  // required over all slices together.
  function automatic void summarize(int expected_checkers, ref string notes [$], ref string faults [$]);
    longint fewest_enabled;
    longint fewest_idle;
    longint passed_total [GATES];
    string  passed_list;

    notes.delete();
    faults.delete();
    if (checkers != expected_checkers)
      faults.push_back($sformatf("gate coverage: %0d slice checkers bound, expected %0d", checkers,
                                 expected_checkers));
    foreach (passed_total[gate]) passed_total[gate] = 0;

    for (int s = 0; s < checkers; s++) begin
      // require both kinds of edge on every gated clock
      for (int gate = 0; gate < GATES; gate++) begin
        passed_total[gate] += passed_edges[s][gate];
        if (enabled_edges[s][gate] == 0 || idle_edges[s][gate] == 0)
          faults.push_back($sformatf("gate coverage: %s %s saw %0d enabled and %0d idle edges", names[s],
                                     clock_name(gate), enabled_edges[s][gate], idle_edges[s][gate]));
      end

      // report the slice's own gates
      fewest_enabled = enabled_edges[s][0];
      fewest_idle = idle_edges[s][0];
      for (int gate = 1; gate < SLICE_GATES; gate++) begin
        if (enabled_edges[s][gate] < fewest_enabled) fewest_enabled = enabled_edges[s][gate];
        if (idle_edges[s][gate] < fewest_idle) fewest_idle = idle_edges[s][gate];
      end
      notes.push_back($sformatf("gates of %s: at least %0d enabled and %0d idle edges on each of %0d clocks",
                                names[s], fewest_enabled, fewest_idle, SLICE_GATES));

      // report the gates of the state and rewrite units
      fewest_enabled = enabled_edges[s][SLICE_GATES];
      fewest_idle = idle_edges[s][SLICE_GATES];
      passed_list = "";
      for (int gate = SLICE_GATES; gate < GATES; gate++) begin
        if (enabled_edges[s][gate] < fewest_enabled) fewest_enabled = enabled_edges[s][gate];
        if (idle_edges[s][gate] < fewest_idle) fewest_idle = idle_edges[s][gate];
      end
      for (int gate = STATE_S6; gate <= CONTEXT_VALID; gate++)
        passed_list = {passed_list, $sformatf(" %0d", passed_edges[s][gate])};
      notes.push_back($sformatf("unit gates of %s: at least %0d enabled and %0d idle edges on each of %0d clocks, shut for passed headers%s times",
                                names[s], fewest_enabled, fewest_idle, GATES - SLICE_GATES, passed_list));
    end

    // require every pass-gated clock to have held back a passed header
    for (int gate = 0; gate < GATES; gate++) begin
      if (pass_gated(gate) && passed_total[gate] == 0)
        faults.push_back($sformatf("gate coverage: %s never stayed shut for a passed header in any slice",
                                   clock_name(gate)));
    end
  endfunction

endpackage

module slice_gate_check (
  input logic         clk_core,
  input logic         rst_core_n,
  input logic         reset_n,
  input logic         test_mode,
  input logic         hdr_in_valid,
  input logic [10:0]  valid,
  input logic [8:5]   pass,
  input logic         malformed_s5,
  input logic         syn_s5,
  input logic         ack_s5,
  input logic         rewrite_s7,
  input logic [10:0]  stage_clock,
  input logic         state_clock_s6,
  input logic         state_clock_s7,
  input logic         state_clock_s8,
  input logic         state_clock_s9,
  input logic         context_valid_clock,
  input logic         field_clock_s8
);

  import slice_gate_pkg::*;

  logic             opening_s5;
  logic [GATES-1:0] references;
  logic [GATES-1:0] passing;
  logic [GATES-1:0] clocks;
  logic [GATES-1:0] held;
  logic [GATES-1:0] held_passing;
  logic [GATES-1:0] edge_expected [$];
  logic [GATES-1:0] edge_passing [$];
  int               rises [GATES];
  bit               armed;
  bit               judging;
  int               index;

  // derive each enable from the slice's pipeline registers
  // A SYN without ACK that is well formed opens a context in s5, and the
  // context valid bits are also clocked through the reset.
  assign opening_s5 = valid[5] & ~malformed_s5 & syn_s5 & ~ack_s5;

  assign references = {valid[7] & rewrite_s7,
                       ~reset_n | (opening_s5 & ~pass[5]),
                       valid[8:5] & ~pass[8:5],
                       valid[9:0], hdr_in_valid};

  assign passing = {1'b0,
                    reset_n & opening_s5 & pass[5],
                    valid[8:5] & pass[8:5],
                    11'd0};

  assign clocks = {field_clock_s8, context_valid_clock, state_clock_s9, state_clock_s8,
                   state_clock_s7, state_clock_s6, stage_clock};

  // register this instance under the slice's path
  initial begin
    index = checkers;
    checkers++;
    names[index] = parent($sformatf("%m"));
    held = '0;
    held_passing = '0;
    armed = 1'b0;
    judging = 1'b0;
    foreach (rises[gate]) rises[gate] = 0;
  end

  // follow each reference through the low phase, as the gate's latch does
  always @(clk_core or references or passing or test_mode) begin
    if (!clk_core) begin
      held = references | {GATES{test_mode}};
      held_passing = passing;
    end
  end

  // count the rises of each gated clock
  for (genvar gate = 0; gate < GATES; gate++) begin : g_rise
    always @(posedge clocks[gate]) rises[gate]++;
  end

  // take the expectation at the rising edge
  // Judging starts once the reset has reached the slice, because the
  // enables are unknown before it.
  always @(posedge clk_core) begin
    if (judging) begin
      edge_expected.push_back(held);
      edge_passing.push_back(held_passing);
    end
    if (rst_core_n === 1'b0) armed = 1'b1;
  end

  // judge the edges that have passed
  // The simulator was seen to skip this block on a falling edge that shares
  // its time step with a change of the bench's core reset. The next falling
  // edge then judges the two edges together, against the sum of their
  // expected rises.
  always @(negedge clk_core) begin
    int expected_rises;

    if (edge_expected.size() > 0 && test_mode !== 1'b0) report("test_mode is not 0, so the gates are open");
    for (int gate = 0; gate < GATES && edge_expected.size() > 0; gate++) begin
      expected_rises = 0;
      foreach (edge_expected[e]) expected_rises += int'(edge_expected[e][gate]);
      if (rises[gate] == expected_rises) begin
        foreach (edge_expected[e]) begin
          if (edge_expected[e][gate]) begin
            enabled_edges[index][gate]++;
          end else begin
            idle_edges[index][gate]++;
            if (edge_passing[e][gate]) passed_edges[index][gate]++;
          end
        end
      end else if (edge_expected.size() > 1) begin
        report($sformatf("%s rose %0d times on %0d edges, with %s high in the low phase before %0d of them",
                         clock_name(gate), rises[gate], edge_expected.size(), enable_name(gate), expected_rises));
      end else if (expected_rises != 0) begin
        report($sformatf("%s did not rise with %s high in the low phase before",
                         clock_name(gate), enable_name(gate)));
      end else begin
        report($sformatf("%s rose with %s low in the low phase before",
                         clock_name(gate), enable_name(gate)));
      end
    end
    foreach (rises[gate]) rises[gate] = 0;
    edge_expected.delete();
    edge_passing.delete();
    judging = armed;
  end

  function automatic void report(string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("[%0.3f ns] ERROR gate: %s: %s", $realtime, names[index], message);
    if (errors == SHOWN_ERRORS)
      $display("[%0.3f ns] further gate errors are counted but not shown", $realtime);
  endfunction

endmodule

// Flag bits 1 (SYN) and 4 (ACK) sit in header byte 13.
bind tcpnorm_slice slice_gate_check u_gate_check (
  .clk_core            (clk_core),
  .rst_core_n          (rst_core_n),
  .reset_n             (reset_n),
  .test_mode           (test_mode),
  .hdr_in_valid        (hdr_in_valid),
  .valid               (valid),
  .pass                ({pass_s8, pass_s7, pass_s6, pass_s5}),
  .malformed_s5        (malformed_s5),
  .syn_s5              (header_s5[105]),
  .ack_s5              (header_s5[108]),
  .rewrite_s7          (rewrite_s7),
  .stage_clock         (stage_clock),
  .state_clock_s6      (state_clock_s6),
  .state_clock_s7      (state_clock_s7),
  .state_clock_s8      (u_state.clock_state_s8),
  .state_clock_s9      (u_state.clock_state_s9),
  .context_valid_clock (u_state.clock_context_valid),
  .field_clock_s8      (u_rewrite.clock_field_s8)
);
