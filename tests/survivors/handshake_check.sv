// Ring handshake checker, core side
`timescale 1ns/1ps

package handshake_pkg;

  localparam int SHOWN_ERRORS = 10;

  string  name;
  longint reset_edges;
  longint answered;
  longint released;
  longint withdrawn;
  int     errors;

  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path.getc(i) == 8'h2e) return path.substr(0, i - 1);
    return path;
  endfunction

endpackage

module handshake_check (
  input logic clk_core,
  input logic reset_n,
  input logic request_sync,
  input logic acknowledge,
  input logic core_reset_flag
);

  import handshake_pkg::*;

  logic reset_before;
  logic request_before;
  logic acknowledge_before;
  logic flag_before;
  bit   sampled;
  bit   armed;

  initial begin
    name = parent($sformatf("%m"));
    sampled = 1'b0;
    armed = 1'b0;
  end

  // judge the edge between two falling edges
  // Values are taken in the low phase, so the ones taken at the previous
  // falling edge are those that the rising edge in between saw.
  always @(negedge clk_core) begin
    if (sampled && reset_before === 1'b0) begin
      reset_edges++;
      if (acknowledge !== 1'b0) report($sformatf("acknowledge is %b after a core reset edge", acknowledge));
      armed = 1'b1;
    end else if (armed) begin
      if (acknowledge === 1'b1 && acknowledge_before === 1'b0) begin
        answered++;
        if (request_before !== 1'b1) report("acknowledge rose with no request");
        else if (flag_before !== 1'b0) report("acknowledge rose while the core reset flag stood");
      end else if (acknowledge === 1'b0 && acknowledge_before === 1'b1) begin
        released++;
        if (request_before !== 1'b0) report("acknowledge fell while the request was still open");
      end
      if (request_sync === 1'b0 && request_before === 1'b1 && acknowledge_before === 1'b0) withdrawn++;
    end
    reset_before = reset_n;
    request_before = request_sync;
    acknowledge_before = acknowledge;
    flag_before = core_reset_flag;
    sampled = 1'b1;
  end

  function automatic void report(string message);
    errors++;
    if (errors <= SHOWN_ERRORS) $display("[%0.3f ns] ERROR handshake: %s: %s", $realtime, name, message);
    if (errors == SHOWN_ERRORS) $display("[%0.3f ns] further handshake errors are counted but not shown", $realtime);
  endfunction

endmodule

bind tcpnorm_config handshake_check u_handshake_check (
  .clk_core        (clk_core),
  .reset_n         (reset_n),
  .request_sync    (request_sync),
  .acknowledge     (acknowledge),
  .core_reset_flag (core_reset_flag)
);
