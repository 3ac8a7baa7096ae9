// Ring-domain core reset checker
`timescale 1ns/1ps

module core_reset_ring_check (
  input logic clk_ring,
  input logic rst_core_n,
  input logic core_reset_ring_n
);

  bit     low_before;
  longint checked_edges;

  // sample the core reset input in the low phase
  always @(negedge clk_ring) low_before = rst_core_n === 1'b0;

  // judge each ring edge inside a core reset
  // The synchronizer clears at once, so its output must be low on every ring
  // edge that the core reset input spans.
  always @(posedge clk_ring) begin
    if (low_before && rst_core_n === 1'b0) begin
      checked_edges++;
      if (core_reset_ring_n !== 1'b0) begin
        $display("[%0.3f ns] ERROR reset: %m: the ring domain's core reset is %b while rst_core_n is low",
                 $realtime, core_reset_ring_n);
        $display("SURVIVORS FAIL");
        $fatal(1, "core reset in the ring domain");
      end
    end
  end

  // report a check that never ran
  final begin
    if (checked_edges == 0) begin
      $display("ERROR reset: %m: no clk_ring edge fell inside a core reset");
      $display("SURVIVORS FAIL");
    end
  end

endmodule

bind tcpnorm core_reset_ring_check u_core_reset_ring_check (
  .clk_ring          (clk_ring),
  .rst_core_n        (rst_core_n),
  .core_reset_ring_n (core_reset_ring_n)
);
