// Slice clock gate checker
`timescale 1ns/1ps

package slice_gate_pkg;

  localparam int GATES = 13;
  localparam int MAX_CHECKERS = 16;
  localparam int SHOWN_ERRORS = 10;

  int     checkers;
  string  names [MAX_CHECKERS];
  longint enabled_edges [MAX_CHECKERS][GATES];
  longint idle_edges [MAX_CHECKERS][GATES];
  int     errors;

  function automatic string clock_name(int gate);
    if (gate <= 10) return $sformatf("stage_clock[%0d]", gate);
    return gate == 11 ? "state_clock_s6" : "state_clock_s7";
  endfunction

  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path.getc(i) == 8'h2e) return path.substr(0, i - 1);
    return path;
  endfunction

  function automatic string enable_name(int gate);
    if (gate == 0) return "hdr_in_valid";
    if (gate <= 10) return $sformatf("valid[%0d]", gate - 1);
    return gate == 11 ? "state_load_s6" : "state_load_s7";
  endfunction

endpackage

module slice_gate_check (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        test_mode,
  input logic        hdr_in_valid,
  input logic [10:0] valid,
  input logic [10:0] stage_clock,
  input logic        state_load_s6,
  input logic        state_load_s7,
  input logic        state_clock_s6,
  input logic        state_clock_s7
);

  import slice_gate_pkg::*;

  logic [GATES-1:0] enables;
  logic [GATES-1:0] clocks;
  logic [GATES-1:0] held;
  logic [GATES-1:0] expected;
  int               rises [GATES];
  bit               armed;
  bit               judging;
  int               index;

  assign enables = {state_load_s7, state_load_s6, valid[9:0], hdr_in_valid};
  assign clocks  = {state_clock_s7, state_clock_s6, stage_clock};

  // register this instance under the slice's path
  initial begin
    index = checkers;
    checkers++;
    names[index] = parent($sformatf("%m"));
    held = '0;
    expected = '0;
    armed = 1'b0;
    judging = 1'b0;
    foreach (rises[gate]) rises[gate] = 0;
  end

  // follow each enable through the low phase, as the gate's latch does
  always @(clk_core or enables) begin
    if (!clk_core) held = enables;
  end

  // count the rises of each gated clock
  for (genvar gate = 0; gate < GATES; gate++) begin : g_rise
    always @(posedge clocks[gate]) rises[gate]++;
  end

  // take the expectation at the rising edge
  // Judging starts once the reset has reached the slice, because the
  // enables are unknown before it.
  always @(posedge clk_core) begin
    expected = held;
    if (rst_core_n === 1'b0) armed = 1'b1;
  end

  // judge the edge that has just passed
  always @(negedge clk_core) begin
    if (judging) begin
      if (test_mode !== 1'b0) report("test_mode is not 0, so the gates are open");
      for (int gate = 0; gate < GATES; gate++) begin
        if (rises[gate] != int'(expected[gate])) begin
          if (expected[gate])
            report($sformatf("%s did not rise with %s high in the low phase before",
                             clock_name(gate), enable_name(gate)));
          else
            report($sformatf("%s rose with %s low in the low phase before",
                             clock_name(gate), enable_name(gate)));
        end else if (expected[gate]) begin
          enabled_edges[index][gate]++;
        end else begin
          idle_edges[index][gate]++;
        end
      end
    end
    foreach (rises[gate]) rises[gate] = 0;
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

bind tcpnorm_slice slice_gate_check u_gate_check (
  .clk_core       (clk_core),
  .rst_core_n     (rst_core_n),
  .test_mode      (test_mode),
  .hdr_in_valid   (hdr_in_valid),
  .valid          (valid),
  .stage_clock    (stage_clock),
  .state_load_s6  (state_load_s6),
  .state_load_s7  (state_load_s7),
  .state_clock_s6 (state_clock_s6),
  .state_clock_s7 (state_clock_s7)
);
