// Timestamp rewrite and checksum patch

module tcpnorm_rewrite (
  // core clock and the gated stage clocks
  input  logic         clk_core,
  input  logic         clock_state_s6,
  input  logic         clock_state_s7,
  input  logic         clock_s8,
  input  logic         clock_s9,
  input  logic         test_mode,

  // s5 timestamp option
  input  logic         direction_s5,
  input  logic [5:0]   ts_position_s5,
  input  logic [31:0]  tsval_s5,
  input  logic [31:0]  tsecr_s5,

  // s7 to s9
  input  logic         valid_s7,
  input  logic         direction_s7,
  input  logic         rewrite_s7,
  input  logic [31:0]  offset_s7,
  input  logic [511:0] header_s7,
  input  logic [511:0] header_s9,

  output logic [511:0] header_s8_next,
  output logic [511:0] header_s10_next
);

  // first and last byte the field can start at
  localparam int FIELD_FIRST = 22;
  localparam int FIELD_LAST = 56;

  // checksum bytes 16 and 17
  localparam int CHECKSUM_BYTE = 16;

  logic         field_load_s8;
  logic         clock_field_s8;

  logic [31:0]  field_s6;
  logic [5:0]   field_position_s6;
  logic [31:0]  field_s7;
  logic [5:0]   field_position_s7;
  logic [31:0]  new_field;
  logic [15:0]  checksum_s7;
  logic [15:0]  old_word [3];
  logic [17:0]  old_sum_s7;
  logic [17:0]  old_sum_s8;
  logic [31:0]  new_field_s8;
  logic         odd_position_s8;
  logic         rewrite_s8;
  logic [15:0]  new_word [3];
  logic [18:0]  checksum_sum_s8;
  logic [18:0]  checksum_sum_s9;
  logic         rewrite_s9;
  logic [16:0]  checksum_fold;
  logic [15:0]  checksum_total;
  logic [15:0]  new_checksum;

  // open the field clock for rewritten headers only
  assign field_load_s8 = valid_s7 & rewrite_s7;

  tcpnorm_clock_gate u_gate_field_s8 (
    .clk         (clk_core),
    .enable      (field_load_s8),
    .test_enable (test_mode),
    .gclk        (clock_field_s8)
  );

  // pick the field that this direction rewrites
  always_ff @(posedge clock_state_s6) begin
    field_s6 <= direction_s5 ? tsecr_s5 : tsval_s5;
    field_position_s6 <= ts_position_s5 + (direction_s5 ? 6'd6 : 6'd2);
  end

  always_ff @(posedge clock_state_s7) begin
    field_s7 <= field_s6;
    field_position_s7 <= field_position_s6;
  end

  // apply the offset
  assign new_field = direction_s7 ? field_s7 - offset_s7 : field_s7 + offset_s7;

  // place the new field bytes
  always_comb begin
    header_s8_next = header_s7;
    for (int position = FIELD_FIRST; position <= FIELD_LAST; position++) begin
      if (rewrite_s7 && field_position_s7 == 6'(position)) begin
        header_s8_next[8*position +: 32] = {new_field[7:0], new_field[15:8], new_field[23:16], new_field[31:24]};
      end
    end
  end

  // pick the touched words
  // At an odd position the field straddles three words. Their outer bytes
  // do not change and cancel between the old and the new word, so they are
  // taken as zero here. At an even position the third pair is left out by
  // giving ~w3 and w3' as zero, which adds nothing and keeps the 0x0000 and
  // 0xFFFF choice.
  always_comb begin
    if (field_position_s7[0]) begin
      old_word[0] = {8'h00, field_s7[31:24]};
      old_word[1] = field_s7[23:8];
      old_word[2] = {field_s7[7:0], 8'h00};
    end else begin
      old_word[0] = field_s7[31:16];
      old_word[1] = field_s7[15:0];
      old_word[2] = 16'hFFFF;
    end
  end

  always_comb begin
    if (odd_position_s8) begin
      new_word[0] = {8'h00, new_field_s8[31:24]};
      new_word[1] = new_field_s8[23:8];
      new_word[2] = {new_field_s8[7:0], 8'h00};
    end else begin
      new_word[0] = new_field_s8[31:16];
      new_word[1] = new_field_s8[15:0];
      new_word[2] = 16'h0000;
    end
  end

  // add up the old operands beside the offset
  assign checksum_s7 = {header_s7[8*CHECKSUM_BYTE +: 8], header_s7[8*(CHECKSUM_BYTE+1) +: 8]};
  assign old_sum_s7 = {2'd0, ~checksum_s7} + {2'd0, ~old_word[0]} + {2'd0, ~old_word[1]} + {2'd0, ~old_word[2]};

  // register s8
  always_ff @(posedge clock_s8) begin
    rewrite_s8 <= rewrite_s7;
  end

  always_ff @(posedge clock_field_s8) begin
    old_sum_s8 <= old_sum_s7;
    new_field_s8 <= new_field;
    odd_position_s8 <= field_position_s7[0];
  end

  // add the new words
  assign checksum_sum_s8 = {1'b0, old_sum_s8} + {3'd0, new_word[0]} + {3'd0, new_word[1]} + {3'd0, new_word[2]};

  // register s9
  always_ff @(posedge clock_s9) begin
    checksum_sum_s9 <= checksum_sum_s8;
    rewrite_s9 <= rewrite_s8;
  end

  // fold the carries back in
  assign checksum_fold = {1'b0, checksum_sum_s9[15:0]} + {14'd0, checksum_sum_s9[18:16]};
  assign checksum_total = checksum_fold[15:0] + {15'd0, checksum_fold[16]};
  assign new_checksum = ~checksum_total;

  // patch the checksum
  always_comb begin
    header_s10_next = header_s9;
    if (rewrite_s9) begin
      header_s10_next[8*CHECKSUM_BYTE +: 16] = {new_checksum[7:0], new_checksum[15:8]};
    end
  end

endmodule
