// Context state table and segment checks

module tcpnorm_state #(
  parameter int IDLE_TICK_BITS = 42,
  parameter int IDLE_LIMIT = 400
) (
  // core clock and the gated stage clocks
  input  logic        clk_core,
  input  logic        clock_s6,
  input  logic        clock_state_s6,
  input  logic        clock_s7,
  input  logic        clock_state_s7,
  input  logic        reset_n,
  input  logic        test_mode,

  // s4 read
  input  logic        valid_s4,
  input  logic        pass_s4,
  input  logic [7:0]  context_s4,

  // s5 classification and forwarding
  input  logic        valid_s5,
  input  logic        pass_s5,
  input  logic [7:0]  context_s5,
  input  logic [31:0] sequence_s5,
  input  logic [15:0] length_s5,
  input  logic        syn_s5,
  input  logic        ack_s5,
  input  logic        fin_s5,
  input  logic        malformed_s5,
  input  logic        ts_found_s5,
  input  logic [31:0] tsval_s5,
  input  logic        ws_found_s5,
  input  logic [3:0]  ws_shift_s5,

  // s6 checks and new state
  input  logic        valid_s6,
  input  logic        pass_s6,
  input  logic [7:0]  context_s6,
  input  logic        direction_s6,
  input  logic        syn_s6,
  input  logic        ack_s6,
  input  logic [31:0] acknowledge_s6,
  input  logic [15:0] window_s6,
  input  logic [31:0] new_offset_s6,

  // s7 and s8 headers ahead
  input  logic        valid_s7,
  input  logic        pass_s7,
  input  logic [7:0]  context_s7,
  input  logic        valid_s8,
  input  logic        pass_s8,
  input  logic [7:0]  context_s8,

  output logic [3:0]  verdict_s7,
  output logic        rewrite_s7,
  output logic [31:0] offset_s7
);

  // state row fields
  localparam int OFFSET = 0;
  localparam int SCALE0 = 32;
  localparam int SCALE1 = 36;
  localparam int TSR0 = 40;
  localparam int TSR1 = 72;
  localparam int LO0 = 104;
  localparam int HI0 = 136;
  localparam int LO1 = 168;
  localparam int HI1 = 200;
  localparam int WSS0 = 232;
  localparam int WSS1 = 233;
  localparam int TSV0 = 234;
  localparam int TSV1 = 235;
  localparam int BV0 = 236;
  localparam int BV1 = 237;
  localparam int SYNACK = 238;
  localparam int EST = 239;
  localparam int STAMP = 240;
  localparam int STAMP_BITS = 15;
  localparam int ROW_BITS = 255;
  localparam int SPARE_BITS = 256 - ROW_BITS;

  // verdict bits 7 and 2 to 0
  localparam logic [3:0] ACCEPT = 4'b0001;
  localparam logic [3:0] NEW = 4'b0010;
  localparam logic [3:0] NO_STATE = 4'b0011;
  localparam logic [3:0] NO_CONTEXT = 4'b0100;
  localparam logic [3:0] PAWS = 4'b1001;
  localparam logic [3:0] WINDOW = 4'b1010;
  localparam logic [3:0] MALFORMED = 4'b1011;

  localparam int MAX_SCALE = 14;

  logic                  state_load_s8;
  logic                  state_load_s9;
  logic                  clock_state_s8;
  logic                  clock_state_s9;
  logic                  clock_context_valid;

  logic [1:0]            read_enable;
  logic [1:0]            write_enable;
  logic [ROW_BITS-1:0]   read_row [2];
  logic [255:0]          write_word;
  logic [ROW_BITS-1:0]   row_s7;
  logic [ROW_BITS-1:0]   row_s8;
  logic [ROW_BITS-1:0]   row_s9;
  logic                  write_s7;

  logic [255:0]          context_valid;
  logic                  context_valid_s5;
  logic                  new_s5;
  logic                  checked_s5;
  logic                  set_context_valid;
  logic                  match_s6;
  logic                  match_s7;
  logic                  match_s8;

  logic                  malformed_s6;
  logic                  checked_s6;
  logic                  new_s6;
  logic                  context_valid_s6;
  logic                  select_s7;
  logic                  select_s8;
  logic                  select_s9;
  logic                  select_read;
  logic [ROW_BITS-1:0]   read_row_s6;
  logic [31:0]           segment_end_s6;
  logic                  ts_found_s6;
  logic [31:0]           tsval_s6;
  logic                  ws_found_s6;
  logic [3:0]            ws_shift_s6;

  logic [ROW_BITS-1:0]   old_row;
  logic [ROW_BITS-1:0]   new_row;
  logic [31:0]           own_tsr;
  logic                  own_tsv;
  logic [31:0]           own_low;
  logic [31:0]           own_high;
  logic                  own_bounds;
  logic [3:0]            own_scale;
  logic                  paws_fail;
  logic                  window_fail;
  logic                  accept;
  logic [3:0]            verdict_s6;
  logic [3:0]            syn_scale;
  logic [31:0]           syn_tsr;
  logic [31:0]           ack_low;
  logic [31:0]           ack_high;
  logic                  window_zero;
  logic [31:0]           scaled_low [MAX_SCALE+1];
  logic [31:0]           scaled_high [MAX_SCALE+1];
  logic [3:0]            ack_scale;

  logic [IDLE_TICK_BITS+STAMP_BITS-1:0] idle_clock;
  logic [STAMP_BITS-1:0] epoch;
  logic [STAMP_BITS-1:0] idle_age;
  logic                  idle;

  // gate the forwarded rows
  assign state_load_s8 = valid_s7 & ~pass_s7;
  assign state_load_s9 = valid_s8 & ~pass_s8;

  tcpnorm_clock_gate u_gate_state_s8 (
    .clk         (clk_core),
    .enable      (state_load_s8),
    .test_enable (test_mode),
    .gclk        (clock_state_s8)
  );

  tcpnorm_clock_gate u_gate_state_s9 (
    .clk         (clk_core),
    .enable      (state_load_s9),
    .test_enable (test_mode),
    .gclk        (clock_state_s9)
  );

  // bank the SRAMs by context bit 0
  assign write_word = {{SPARE_BITS{1'b0}}, row_s7};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    // verilator lint_off UNUSEDSIGNAL
    logic [255:0] read_word;
    // verilator lint_on UNUSEDSIGNAL

    assign read_enable[bank] = valid_s4 & ~pass_s4 & (context_s4[0] == 1'(bank));
    assign write_enable[bank] = valid_s7 & write_s7 & (context_s7[0] == 1'(bank));

    for (genvar word = 0; word < 4; word++) begin : g_word
      tcpnorm_sram u_sram (
        .clk_core      (clk_core),
        .read_enable   (read_enable[bank]),
        .read_address  (context_s4[7:1]),
        .read_data     (read_word[64*word +: 64]),
        .write_enable  (write_enable[bank]),
        .write_address (context_s7[7:1]),
        .write_data    (write_word[64*word +: 64])
      );
    end

    // drop the spare bits
    assign read_row[bank] = read_word[ROW_BITS-1:0];
  end

  // classify before the state is known
  assign new_s5 = ~pass_s5 & ~malformed_s5 & syn_s5 & ~ack_s5;
  assign checked_s5 = ~pass_s5 & ~malformed_s5 & ~new_s5 & context_valid_s5;

  // set and read the context valid bits
  // A SYN sets its bit at the end of its own s5, so the header behind it
  // already reads the new bit in its s5 and needs no forwarding.
  assign context_valid_s5 = context_valid[context_s5];
  assign set_context_valid = valid_s5 & new_s5;

  tcpnorm_clock_gate u_gate_context_valid (
    .clk         (clk_core),
    .enable      (~reset_n | set_context_valid),
    .test_enable (test_mode),
    .gclk        (clock_context_valid)
  );

  always_ff @(posedge clock_context_valid) begin
    if (!reset_n) begin
      context_valid <= '0;
    end else if (set_context_valid) begin
      context_valid[context_s5] <= 1'b1;
    end
  end

  // count the idle epochs
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      idle_clock <= '0;
    end else begin
      idle_clock <= idle_clock + 1'b1;
    end
  end

  assign epoch = idle_clock[IDLE_TICK_BITS +: STAMP_BITS];

  // match the headers ahead, youngest first
  assign match_s6 = valid_s6 & ~pass_s6 & (context_s6 == context_s5);
  assign match_s7 = valid_s7 & ~pass_s7 & (context_s7 == context_s5);
  assign match_s8 = valid_s8 & ~pass_s8 & (context_s8 == context_s5);

  // register s6
  always_ff @(posedge clock_s6) begin
    malformed_s6 <= malformed_s5;
    checked_s6 <= checked_s5;
    new_s6 <= new_s5;
  end

  always_ff @(posedge clock_state_s6) begin
    context_valid_s6 <= context_valid_s5;
    select_s7 <= match_s6;
    select_s8 <= ~match_s6 & match_s7;
    select_s9 <= ~match_s6 & ~match_s7 & match_s8;
    select_read <= ~match_s6 & ~match_s7 & ~match_s8;
    read_row_s6 <= read_row[context_s5[0]];
    segment_end_s6 <= sequence_s5 + {16'd0, length_s5} + {31'd0, fin_s5};
    ts_found_s6 <= ts_found_s5;
    tsval_s6 <= tsval_s5;
    ws_found_s6 <= ws_found_s5;
    ws_shift_s6 <= ws_shift_s5;
  end

  // pick the current state
  assign old_row = ({ROW_BITS{select_s7}} & row_s7)
                 | ({ROW_BITS{select_s8}} & row_s8)
                 | ({ROW_BITS{select_s9}} & row_s9)
                 | ({ROW_BITS{select_read}} & read_row_s6);

  assign own_tsr = direction_s6 ? old_row[TSR1 +: 32] : old_row[TSR0 +: 32];
  assign own_tsv = direction_s6 ? old_row[TSV1] : old_row[TSV0];
  assign own_low = direction_s6 ? old_row[LO1 +: 32] : old_row[LO0 +: 32];
  assign own_high = direction_s6 ? old_row[HI1 +: 32] : old_row[HI0 +: 32];
  assign own_bounds = direction_s6 ? old_row[BV1] : old_row[BV0];
  assign own_scale = direction_s6 ? old_row[SCALE1 +: 4] : old_row[SCALE0 +: 4];

  // find an idle context
  // A context idle for IDLE_LIMIT epochs or more has its TS.Recent values
  // invalidated, since the senders' timestamp clocks may have moved on by
  // more than half their range.
  assign idle_age = epoch - old_row[STAMP +: STAMP_BITS];
  assign idle = idle_age >= STAMP_BITS'(IDLE_LIMIT);

  // check PAWS
  assign paws_fail = ts_found_s6 & own_tsv & ~idle & (own_tsr != tsval_s6) & serial_at_most(tsval_s6, own_tsr);

  // check the window
  assign window_fail = ~syn_s6 & own_bounds
                     & ~(serial_at_most(own_low, segment_end_s6) & serial_at_most(segment_end_s6, own_high));

  assign accept = checked_s6 & ~paws_fail & ~window_fail;

  always_comb begin
    if (pass_s6) begin
      verdict_s6 = NO_STATE;
    end else if (malformed_s6) begin
      verdict_s6 = MALFORMED;
    end else if (new_s6) begin
      verdict_s6 = NEW;
    end else if (!checked_s6) begin
      verdict_s6 = NO_CONTEXT;
    end else if (paws_fail) begin
      verdict_s6 = PAWS;
    end else if (window_fail) begin
      verdict_s6 = WINDOW;
    end else begin
      verdict_s6 = ACCEPT;
    end
  end

  // prepare the SYN fields
  assign syn_scale = ws_found_s6 ? ws_shift_s6 : 4'd0;
  assign syn_tsr = ts_found_s6 ? tsval_s6 : 32'd0;

  // set the bounds at every scale
  // The sums are ready before the state arrives, so the state loop only
  // selects one of them. A zero window still leaves room for one probe octet.
  assign window_zero = window_s6 == 16'd0;

  for (genvar scale = 0; scale <= MAX_SCALE; scale++) begin : g_scaled_bounds
    assign scaled_low[scale] = acknowledge_s6 - 32'd1 - (32'h0000_FFFF << scale);
    assign scaled_high[scale] = acknowledge_s6 + ({16'd0, window_s6} << scale) + {31'd0, window_zero};
  end

  always_comb begin
    if (!syn_s6 && old_row[WSS0] && old_row[WSS1]) begin
      ack_scale = own_scale;
    end else begin
      ack_scale = 4'd0;
    end
  end

  always_comb begin
    ack_low = '0;
    ack_high = '0;
    for (int scale = 0; scale <= MAX_SCALE; scale++) begin
      if (ack_scale == 4'(scale)) begin
        ack_low = scaled_low[scale];
        ack_high = scaled_high[scale];
      end
    end
  end

  // build the new state
  always_comb begin
    new_row = old_row;
    if (new_s6) begin
      new_row = '0;
      new_row[STAMP +: STAMP_BITS] = epoch;
      if (context_valid_s6 && !old_row[EST]) begin
        new_row[OFFSET +: 32] = old_row[OFFSET +: 32];
      end else begin
        new_row[OFFSET +: 32] = new_offset_s6;
      end
      if (direction_s6) begin
        new_row[SCALE1 +: 4] = syn_scale;
        new_row[WSS1] = ws_found_s6;
        new_row[TSR1 +: 32] = syn_tsr;
        new_row[TSV1] = ts_found_s6;
      end else begin
        new_row[SCALE0 +: 4] = syn_scale;
        new_row[WSS0] = ws_found_s6;
        new_row[TSR0 +: 32] = syn_tsr;
        new_row[TSV0] = ts_found_s6;
      end
    end else if (accept) begin
      new_row[STAMP +: STAMP_BITS] = epoch;
      if (idle) begin
        new_row[TSV0] = 1'b0;
        new_row[TSV1] = 1'b0;
      end
      if (syn_s6) begin
        new_row[SYNACK] = 1'b1;
        if (direction_s6) begin
          new_row[SCALE1 +: 4] = syn_scale;
          new_row[WSS1] = ws_found_s6;
          new_row[TSR1 +: 32] = syn_tsr;
          new_row[TSV1] = ts_found_s6;
        end else begin
          new_row[SCALE0 +: 4] = syn_scale;
          new_row[WSS0] = ws_found_s6;
          new_row[TSR0 +: 32] = syn_tsr;
          new_row[TSV0] = ts_found_s6;
        end
      end else if (ts_found_s6) begin
        if (direction_s6) begin
          new_row[TSR1 +: 32] = tsval_s6;
          new_row[TSV1] = 1'b1;
        end else begin
          new_row[TSR0 +: 32] = tsval_s6;
          new_row[TSV0] = 1'b1;
        end
      end
      if (ack_s6) begin
        if (direction_s6) begin
          new_row[LO0 +: 32] = ack_low;
          new_row[HI0 +: 32] = ack_high;
          new_row[BV0] = 1'b1;
        end else begin
          new_row[LO1 +: 32] = ack_low;
          new_row[HI1 +: 32] = ack_high;
          new_row[BV1] = 1'b1;
        end
      end
      if (!syn_s6 && ack_s6 && !direction_s6 && old_row[SYNACK]) begin
        new_row[EST] = 1'b1;
      end
    end
  end

  // register s7
  always_ff @(posedge clock_s7) begin
    verdict_s7 <= verdict_s6;
    write_s7 <= new_s6 | accept;
    rewrite_s7 <= (new_s6 | accept) & ts_found_s6;
  end

  always_ff @(posedge clock_state_s7) begin
    row_s7 <= new_row;
  end

  assign offset_s7 = row_s7[OFFSET +: 32];

  // keep the results for forwarding
  always_ff @(posedge clock_state_s8) begin
    row_s8 <= row_s7;
  end

  always_ff @(posedge clock_state_s9) begin
    row_s9 <= row_s8;
  end

  // compare as serial numbers, a <= b
  function automatic logic serial_at_most(input logic [31:0] a, input logic [31:0] b);
    return b - a < 32'h8000_0000;
  endfunction

endmodule
