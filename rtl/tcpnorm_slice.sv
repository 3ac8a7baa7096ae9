// Normalizer slice

module tcpnorm_slice #(
  parameter int IDLE_TICK_BITS = 42,
  parameter int IDLE_LIMIT = 400
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         hdr_in_valid,
  input  logic         hdr_in_pass,
  input  logic [511:0] hdr_in_data,
  // Metadata bits 10:8, 15:12 and 63:40 are not read by the slice.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  hdr_in_meta,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  hdr_in_offset,
  output logic         hdr_out_valid,
  output logic [511:0] hdr_out_data,
  output logic [7:0]   hdr_out_verdict,
  input  logic         test_mode,
  // Scan ports are connected when the chains are stitched.
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  // header bytes
  localparam int SEQUENCE_BYTE = 4;
  localparam int ACKNOWLEDGE_BYTE = 8;
  localparam int DATA_OFFSET_BYTE = 12;
  localparam int FLAGS_BYTE = 13;
  localparam int WINDOW_BYTE = 14;

  logic          reset_n;
  logic [10:0]   valid;
  logic [10:0]   stage_clock;
  logic          state_load_s6;
  logic          state_load_s7;
  logic          state_clock_s6;
  logic          state_clock_s7;

  logic [511:0]  header_s0;
  logic [511:0]  header_s1;
  logic [511:0]  header_s2;
  logic [511:0]  header_s3;
  logic [511:0]  header_s4;
  logic [511:0]  header_s5;
  logic [511:0]  header_s6;
  logic [511:0]  header_s7;
  logic [511:0]  header_s8;
  logic [511:0]  header_s9;
  logic [511:0]  header_s10;
  logic [511:0]  header_s8_next;
  logic [511:0]  header_s10_next;

  logic [7:0]    context_s0;
  logic [7:0]    context_s1;
  logic [7:0]    context_s2;
  logic [7:0]    context_s3;
  logic [7:0]    context_s4;
  logic [7:0]    context_s5;
  logic [7:0]    context_s6;
  logic [7:0]    context_s7;
  logic [7:0]    context_s8;

  logic          pass_s0;
  logic          pass_s1;
  logic          pass_s2;
  logic          pass_s3;
  logic          pass_s4;
  logic          pass_s5;
  logic          pass_s6;
  logic          pass_s7;
  logic          pass_s8;

  logic          direction_s0;
  logic          direction_s1;
  logic          direction_s2;
  logic          direction_s3;
  logic          direction_s4;
  logic          direction_s5;
  logic          direction_s6;
  logic          direction_s7;

  logic [31:0]   new_offset_s0;
  logic [31:0]   new_offset_s1;
  logic [31:0]   new_offset_s2;
  logic [31:0]   new_offset_s3;
  logic [31:0]   new_offset_s4;
  logic [31:0]   new_offset_s5;
  logic [31:0]   new_offset_s6;

  logic [7:0]    header_offset_s0;
  logic [15:0]   segment_offset_s0;
  logic [3:0]    data_offset_s0;
  logic [15:0]   length_s0;
  logic [15:0]   length_s1;
  logic [15:0]   length_s2;
  logic [15:0]   length_s3;
  logic [15:0]   length_s4;
  logic [15:0]   length_s5;

  logic [3:0]    verdict_s7;
  logic [3:0]    verdict_s8;
  logic [3:0]    verdict_s9;
  logic [3:0]    verdict_s10;
  logic          rewrite_s7;
  logic [31:0]   offset_s7;

  logic          malformed_s5;
  logic          ts_found_s5;
  logic [5:0]    ts_position_s5;
  logic [31:0]   tsval_s5;
  logic [31:0]   tsecr_s5;
  logic          ws_found_s5;
  logic [3:0]    ws_shift_s5;

  // register the reset once
  always_ff @(posedge clk_core) begin
    reset_n <= rst_core_n;
  end

  // shift the valids
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[9:0], hdr_in_valid};
    end
  end

  // gate each stage on the valid before it
  tcpnorm_clock_gate u_gate_s0 (
    .clk         (clk_core),
    .enable      (hdr_in_valid),
    .test_enable (test_mode),
    .gclk        (stage_clock[0])
  );

  for (genvar stage = 1; stage <= 10; stage++) begin : g_gate
    tcpnorm_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (valid[stage-1]),
      .test_enable (test_mode),
      .gclk        (stage_clock[stage])
    );
  end

  // gate the state registers off for pass headers
  assign state_load_s6 = valid[5] & ~pass_s5;
  assign state_load_s7 = valid[6] & ~pass_s6;

  tcpnorm_clock_gate u_gate_state_s6 (
    .clk         (clk_core),
    .enable      (state_load_s6),
    .test_enable (test_mode),
    .gclk        (state_clock_s6)
  );

  tcpnorm_clock_gate u_gate_state_s7 (
    .clk         (clk_core),
    .enable      (state_load_s7),
    .test_enable (test_mode),
    .gclk        (state_clock_s7)
  );

  // register the inputs
  always_ff @(posedge stage_clock[0]) begin
    header_s0 <= hdr_in_data;
    pass_s0 <= hdr_in_pass;
    context_s0 <= hdr_in_meta[7:0];
    direction_s0 <= hdr_in_meta[11];
    header_offset_s0 <= hdr_in_meta[23:16];
    segment_offset_s0 <= hdr_in_meta[39:24];
    new_offset_s0 <= hdr_in_offset;
  end

  // compute the segment length
  assign data_offset_s0 = header_s0[8*DATA_OFFSET_BYTE+4 +: 4];
  assign length_s0 = segment_offset_s0 - {8'd0, header_offset_s0} - {10'd0, data_offset_s0, 2'd0};

  // carry s1 to s4 beside the option walk
  always_ff @(posedge stage_clock[1]) begin
    header_s1 <= header_s0;
    context_s1 <= context_s0;
    pass_s1 <= pass_s0;
    direction_s1 <= direction_s0;
    new_offset_s1 <= new_offset_s0;
    length_s1 <= length_s0;
  end

  always_ff @(posedge stage_clock[2]) begin
    header_s2 <= header_s1;
    context_s2 <= context_s1;
    pass_s2 <= pass_s1;
    direction_s2 <= direction_s1;
    new_offset_s2 <= new_offset_s1;
    length_s2 <= length_s1;
  end

  always_ff @(posedge stage_clock[3]) begin
    header_s3 <= header_s2;
    context_s3 <= context_s2;
    pass_s3 <= pass_s2;
    direction_s3 <= direction_s2;
    new_offset_s3 <= new_offset_s2;
    length_s3 <= length_s2;
  end

  always_ff @(posedge stage_clock[4]) begin
    header_s4 <= header_s3;
    context_s4 <= context_s3;
    pass_s4 <= pass_s3;
    direction_s4 <= direction_s3;
    new_offset_s4 <= new_offset_s3;
    length_s4 <= length_s3;
  end

  // carry s5 to s7 beside the state table
  always_ff @(posedge stage_clock[5]) begin
    header_s5 <= header_s4;
    context_s5 <= context_s4;
    pass_s5 <= pass_s4;
    direction_s5 <= direction_s4;
    new_offset_s5 <= new_offset_s4;
    length_s5 <= length_s4;
  end

  always_ff @(posedge stage_clock[6]) begin
    header_s6 <= header_s5;
    context_s6 <= context_s5;
    pass_s6 <= pass_s5;
    direction_s6 <= direction_s5;
    new_offset_s6 <= new_offset_s5;
  end

  always_ff @(posedge stage_clock[7]) begin
    header_s7 <= header_s6;
    context_s7 <= context_s6;
    pass_s7 <= pass_s6;
    direction_s7 <= direction_s6;
  end

  // carry s8 to s10 beside the rewrite
  always_ff @(posedge stage_clock[8]) begin
    header_s8 <= header_s8_next;
    context_s8 <= context_s7;
    pass_s8 <= pass_s7;
    verdict_s8 <= verdict_s7;
  end

  always_ff @(posedge stage_clock[9]) begin
    header_s9 <= header_s8;
    verdict_s9 <= verdict_s8;
  end

  always_ff @(posedge stage_clock[10]) begin
    header_s10 <= header_s10_next;
    verdict_s10 <= verdict_s9;
  end

  // walk the options
  tcpnorm_parser u_parser (
    .clk_core     (clk_core),
    .stage_load   (valid[3:0]),
    .s5_load      (valid[4]),
    .hdr_s0       (header_s0),
    .hdr_s1       (header_s1),
    .hdr_s2       (header_s2),
    .hdr_s3       (header_s3),
    .hdr_s4       (header_s4),
    .s5_malformed (malformed_s5),
    .s5_ts_found  (ts_found_s5),
    .s5_ts_pos    (ts_position_s5),
    .s5_tsval     (tsval_s5),
    .s5_tsecr     (tsecr_s5),
    .s5_ws_found  (ws_found_s5),
    .s5_ws_shift  (ws_shift_s5)
  );

  // check the state
  tcpnorm_state #(
    .IDLE_TICK_BITS (IDLE_TICK_BITS),
    .IDLE_LIMIT     (IDLE_LIMIT)
  ) u_state (
    .clk_core       (clk_core),
    .clock_s6       (stage_clock[6]),
    .clock_state_s6 (state_clock_s6),
    .clock_s7       (stage_clock[7]),
    .clock_state_s7 (state_clock_s7),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .valid_s4       (valid[4]),
    .pass_s4        (pass_s4),
    .context_s4     (context_s4),
    .valid_s5       (valid[5]),
    .pass_s5        (pass_s5),
    .context_s5     (context_s5),
    .sequence_s5    (big_endian_word(header_s5, SEQUENCE_BYTE)),
    .length_s5      (length_s5),
    .syn_s5         (header_s5[8*FLAGS_BYTE+1]),
    .ack_s5         (header_s5[8*FLAGS_BYTE+4]),
    .fin_s5         (header_s5[8*FLAGS_BYTE]),
    .malformed_s5   (malformed_s5),
    .ts_found_s5    (ts_found_s5),
    .tsval_s5       (tsval_s5),
    .ws_found_s5    (ws_found_s5),
    .ws_shift_s5    (ws_shift_s5),
    .valid_s6       (valid[6]),
    .pass_s6        (pass_s6),
    .context_s6     (context_s6),
    .direction_s6   (direction_s6),
    .syn_s6         (header_s6[8*FLAGS_BYTE+1]),
    .ack_s6         (header_s6[8*FLAGS_BYTE+4]),
    .acknowledge_s6 (big_endian_word(header_s6, ACKNOWLEDGE_BYTE)),
    .window_s6      ({header_s6[8*WINDOW_BYTE +: 8], header_s6[8*(WINDOW_BYTE+1) +: 8]}),
    .new_offset_s6  (new_offset_s6),
    .valid_s7       (valid[7]),
    .pass_s7        (pass_s7),
    .context_s7     (context_s7),
    .valid_s8       (valid[8]),
    .pass_s8        (pass_s8),
    .context_s8     (context_s8),
    .verdict_s7     (verdict_s7),
    .rewrite_s7     (rewrite_s7),
    .offset_s7      (offset_s7)
  );

  // rewrite the timestamp
  tcpnorm_rewrite u_rewrite (
    .clk_core        (clk_core),
    .clock_state_s6  (state_clock_s6),
    .clock_state_s7  (state_clock_s7),
    .clock_s8        (stage_clock[8]),
    .clock_s9        (stage_clock[9]),
    .test_mode       (test_mode),
    .direction_s5    (direction_s5),
    .ts_position_s5  (ts_position_s5),
    .tsval_s5        (tsval_s5),
    .tsecr_s5        (tsecr_s5),
    .valid_s7        (valid[7]),
    .direction_s7    (direction_s7),
    .rewrite_s7      (rewrite_s7),
    .offset_s7       (offset_s7),
    .header_s7       (header_s7),
    .header_s9       (header_s9),
    .header_s8_next  (header_s8_next),
    .header_s10_next (header_s10_next)
  );

  // register the outputs, zero without a header
  always_ff @(posedge clk_core) begin
    if (reset_n && valid[10]) begin
      hdr_out_valid <= 1'b1;
      hdr_out_data <= header_s10;
      hdr_out_verdict <= {verdict_s10[3], 4'd0, verdict_s10[2:0]};
    end else begin
      hdr_out_valid <= 1'b0;
      hdr_out_data <= '0;
      hdr_out_verdict <= '0;
    end
  end

  // tie off the scan chains
  // The chains are stitched after placement.
  assign scan_out = '0;

  function automatic logic [31:0] big_endian_word(input logic [511:0] word, input int first_byte);
    return {word[8*first_byte +: 8], word[8*(first_byte+1) +: 8], word[8*(first_byte+2) +: 8], word[8*(first_byte+3) +: 8]};
  endfunction

endmodule
