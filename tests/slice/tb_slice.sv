// Slice unit bench

`timescale 1ns/1ps

module tb_slice #(
  parameter int IDLE_TICK_BITS = 42,
  parameter int IDLE_LIMIT = 400
);

  localparam int LATENCY = 11;

  // idle time of a context in cycles, and whether a run can reach it. The
  // bench does not know on which cycle the slice's epoch advances, so within
  // reach it keeps its own cases clear of the boundaries and sends no random
  // traffic.
  localparam longint IDLE_CYCLES = longint'(IDLE_LIMIT) << IDLE_TICK_BITS;
  localparam longint IDLE_TICK = longint'(1) << IDLE_TICK_BITS;
  localparam bit IDLE_IN_REACH = IDLE_CYCLES + 2 * IDLE_TICK <= 100000;

  localparam logic [7:0] ACCEPT = 8'h01;
  localparam logic [7:0] NEW = 8'h02;
  localparam logic [7:0] NO_STATE = 8'h03;
  localparam logic [7:0] NO_CONTEXT = 8'h04;
  localparam logic [7:0] PAWS = 8'h81;
  localparam logic [7:0] WINDOW = 8'h82;
  localparam logic [7:0] MALFORMED = 8'h83;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         hdr_in_valid = 1'b0;
  logic         hdr_in_pass = 1'b0;
  logic [511:0] hdr_in_data = '0;
  logic [63:0]  hdr_in_meta = '0;
  logic [31:0]  hdr_in_offset = '0;
  logic         hdr_out_valid;
  logic [511:0] hdr_out_data;
  logic [7:0]   hdr_out_verdict;
  logic [3:0]   scan_out;

  // give the slice short idle figures only when asked, and otherwise keep its own
`ifdef SLICE_IDLE_FIGURES
  tcpnorm_slice #(
    .IDLE_TICK_BITS (IDLE_TICK_BITS),
    .IDLE_LIMIT     (IDLE_LIMIT)
  ) dut (
`else
  tcpnorm_slice dut (
`endif
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .hdr_in_valid    (hdr_in_valid),
    .hdr_in_pass     (hdr_in_pass),
    .hdr_in_data     (hdr_in_data),
    .hdr_in_meta     (hdr_in_meta),
    .hdr_in_offset   (hdr_in_offset),
    .hdr_out_valid   (hdr_out_valid),
    .hdr_out_data    (hdr_out_data),
    .hdr_out_verdict (hdr_out_verdict),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  always #0.588 clk_core = ~clk_core;

  // random numbers
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  // reference state of every context
  bit          model_valid [256];
  logic [31:0] model_offset [256];
  logic [3:0]  model_scale [256][2];
  logic [31:0] model_recent [256][2];
  logic [31:0] model_low [256][2];
  logic [31:0] model_high [256][2];
  bit          model_scale_sent [256][2];
  bit          model_recent_valid [256][2];
  bit          model_bounds_valid [256][2];
  bit          model_synack [256];
  bit          model_established [256];
  logic [14:0] model_stamp [256];
  int          reset_edge = 0;

  // expected outputs, by the edge that loads them
  int           expected_edge [$];
  logic [511:0] expected_data [$];
  logic [7:0]   expected_verdict [$];
  logic [7:0]   expected_want [$];
  string        expected_label [$];

  // coverage counters
  int verdict_count [256];
  int distance_count [6];
  int pass_near_live;
  int rewrite_count [2];
  int odd_position_count;
  int all_ones_checksum;
  int kept_offset_count;
  int scaled_bounds_count;
  int established_count;
  int clamped_scale_count;
  int nop_walk_count;
  int idle_accept_count;
  int directed_sent;
  int directed_checked;
  int last_edge [256];

  int edge_count = 0;
  bit reset_driven [int];
  int headers_taken = 0;
  int headers_checked = 0;
  int errors = 0;

  function automatic logic [7:0] get_byte(input logic [511:0] word, input int index);
    return word[8*index +: 8];
  endfunction

  function automatic logic [31:0] get_word32(input logic [511:0] word, input int index);
    return {word[8*index +: 8], word[8*(index+1) +: 8], word[8*(index+2) +: 8], word[8*(index+3) +: 8]};
  endfunction

  function automatic bit serial_at_most(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = b - a;
    return difference < 32'h8000_0000;
  endfunction

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] total;
    total = {1'b0, a} + {1'b0, b};
    return total[15:0] + {15'd0, total[16]};
  endfunction

  function automatic string verdict_name(input logic [7:0] verdict);
    case (verdict)
      ACCEPT:     return "ACCEPT";
      NEW:        return "NEW";
      NO_STATE:   return "NO_STATE";
      NO_CONTEXT: return "NO_CONTEXT";
      PAWS:       return "PAWS";
      WINDOW:     return "WINDOW";
      MALFORMED:  return "MALFORMED";
      default:    return $sformatf("%02h", verdict);
    endcase
  endfunction

  // option walk as the specification gives it
  bit          parse_malformed;
  bit          parse_ts_found;
  int          parse_ts_position;
  bit          parse_ws_found;
  logic [3:0]  parse_ws_shift;
  bit          parse_ws_clamped;

  function automatic void parse(input logic [511:0] data);
    int list_end;
    int position;
    int kind;
    int option_length;
    logic [7:0] shift;
    bit done;
    list_end = 4 * int'(data[8*12+4 +: 4]);
    parse_malformed = list_end < 20;
    parse_ts_found = 0;
    parse_ws_found = 0;
    parse_ts_position = 0;
    parse_ws_shift = 0;
    parse_ws_clamped = 0;
    done = parse_malformed;
    position = 20;
    while (!done) begin
      if (position == list_end) begin
        done = 1;
      end else begin
        kind = int'(get_byte(data, position));
        if (kind == 0) begin
          done = 1;
        end else if (kind == 1) begin
          position++;
        end else if (position + 1 == list_end) begin
          parse_malformed = 1;
          done = 1;
        end else begin
          option_length = int'(get_byte(data, position + 1));
          if (option_length < 2 || position + option_length > list_end) begin
            parse_malformed = 1;
            done = 1;
          end else if (kind == 8 && option_length != 10) begin
            parse_malformed = 1;
            done = 1;
          end else if (kind == 3 && option_length != 3) begin
            parse_malformed = 1;
            done = 1;
          end else begin
            if (kind == 8 && !parse_ts_found) begin
              parse_ts_found = 1;
              parse_ts_position = position;
            end
            if (kind == 3 && !parse_ws_found) begin
              parse_ws_found = 1;
              shift = get_byte(data, position + 2);
              parse_ws_clamped = shift > 14;
              parse_ws_shift = parse_ws_clamped ? 4'd14 : shift[3:0];
            end
            position += option_length;
          end
        end
      end
    end
  endfunction

  // reference result of one header, in input order
  logic [511:0] model_data;
  logic [7:0]   model_verdict;

  function automatic void model_header(input logic [511:0] data, input logic [63:0] meta, input bit pass,
                                       input logic [31:0] new_offset, input int taken_edge);
    int          context_index;
    int          own;
    int          other;
    bit          syn;
    bit          ack;
    bit          fin;
    logic [31:0] tsval;
    logic [15:0] length;
    logic [31:0] segment_end;
    logic [31:0] acknowledge;
    logic [31:0] window;
    int          scale;
    bit          paws;
    bit          outside;
    int          position;
    logic [31:0] field;
    logic [31:0] new_field;
    logic [15:0] checksum;
    logic [15:0] old_word;
    logic [15:0] new_word;
    logic [14:0] epoch;
    bit          idle;

    model_data = data;
    context_index = int'(meta[7:0]);
    own = int'(meta[11]);
    other = 1 - own;
    if (pass) begin
      model_verdict = NO_STATE;
      return;
    end
    parse(data);
    if (parse_malformed) begin
      model_verdict = MALFORMED;
      return;
    end
    syn = data[8*13+1];
    ack = data[8*13+4];
    fin = data[8*13];
    tsval = get_word32(data, parse_ts_position + 2);
    epoch = 15'((longint'(taken_edge) - longint'(reset_edge)) >> IDLE_TICK_BITS);
    idle = int'(15'(epoch - model_stamp[context_index])) >= IDLE_LIMIT;
    if (syn && !ack) begin
      if (!model_valid[context_index] || model_established[context_index]) begin
        model_offset[context_index] = new_offset;
      end else begin
        kept_offset_count++;
      end
      for (int direction = 0; direction < 2; direction++) begin
        model_scale[context_index][direction] = 0;
        model_recent[context_index][direction] = 0;
        model_low[context_index][direction] = 0;
        model_high[context_index][direction] = 0;
        model_scale_sent[context_index][direction] = 0;
        model_recent_valid[context_index][direction] = 0;
        model_bounds_valid[context_index][direction] = 0;
      end
      model_synack[context_index] = 0;
      model_established[context_index] = 0;
      model_scale[context_index][own] = parse_ws_found ? parse_ws_shift : 4'd0;
      model_scale_sent[context_index][own] = parse_ws_found;
      model_recent[context_index][own] = parse_ts_found ? tsval : 32'd0;
      model_recent_valid[context_index][own] = parse_ts_found;
      model_valid[context_index] = 1;
      model_stamp[context_index] = epoch;
      model_verdict = NEW;
    end else if (!model_valid[context_index]) begin
      model_verdict = NO_CONTEXT;
      return;
    end else begin
      length = meta[39:24] - {8'd0, meta[23:16]} - {10'd0, data[8*12+4 +: 4], 2'd0};
      segment_end = get_word32(data, 4) + {16'd0, length} + {31'd0, fin};
      paws = parse_ts_found && model_recent_valid[context_index][own] && !idle
             && tsval != model_recent[context_index][own] && serial_at_most(tsval, model_recent[context_index][own]);
      outside = !syn && model_bounds_valid[context_index][own]
                && !(serial_at_most(model_low[context_index][own], segment_end)
                     && serial_at_most(segment_end, model_high[context_index][own]));
      if (paws) begin
        model_verdict = PAWS;
        return;
      end
      if (outside) begin
        model_verdict = WINDOW;
        return;
      end
      model_verdict = ACCEPT;
      model_stamp[context_index] = epoch;
      if (idle) begin
        idle_accept_count++;
        model_recent_valid[context_index][0] = 0;
        model_recent_valid[context_index][1] = 0;
      end
      scale = 0;
      if (!syn && model_scale_sent[context_index][0] && model_scale_sent[context_index][1]) begin
        scale = int'(model_scale[context_index][own]);
      end
      if (syn) begin
        model_scale[context_index][own] = parse_ws_found ? parse_ws_shift : 4'd0;
        model_scale_sent[context_index][own] = parse_ws_found;
        model_recent[context_index][own] = parse_ts_found ? tsval : 32'd0;
        model_recent_valid[context_index][own] = parse_ts_found;
      end else if (parse_ts_found) begin
        model_recent[context_index][own] = tsval;
        model_recent_valid[context_index][own] = 1;
      end
      if (ack) begin
        acknowledge = get_word32(data, 8);
        window = {16'd0, get_byte(data, 14), get_byte(data, 15)};
        model_low[context_index][other] = acknowledge - 1 - (32'hFFFF << scale);
        model_high[context_index][other] = (window == 0) ? acknowledge + 1 : acknowledge + (window << scale);
        model_bounds_valid[context_index][other] = 1;
        if (scale != 0) begin
          scaled_bounds_count++;
        end
      end
      if (!syn && ack && own == 0 && model_synack[context_index]) begin
        if (!model_established[context_index]) begin
          established_count++;
        end
        model_established[context_index] = 1;
      end
      if (syn) begin
        model_synack[context_index] = 1;
      end
    end

    // rewrite and checksum update
    if (!parse_ts_found) begin
      return;
    end
    rewrite_count[own]++;
    position = parse_ts_position + (own == 0 ? 2 : 6);
    if (position % 2 == 1) begin
      odd_position_count++;
    end
    field = get_word32(data, position);
    new_field = own == 0 ? field + model_offset[context_index] : field - model_offset[context_index];
    for (int index = 0; index < 4; index++) begin
      model_data[8*(position+index) +: 8] = new_field[8*(3-index) +: 8];
    end
    checksum = ~{get_byte(data, 16), get_byte(data, 17)};
    for (int word = position - position % 2; word <= position + 3; word += 2) begin
      old_word = {get_byte(data, word), get_byte(data, word + 1)};
      new_word = {get_byte(model_data, word), get_byte(model_data, word + 1)};
      checksum = ones_add(checksum, ~old_word);
      checksum = ones_add(checksum, new_word);
    end
    checksum = ~checksum;
    if (checksum == 16'hFFFF) begin
      all_ones_checksum++;
    end
    model_data[8*16 +: 8] = checksum[15:8];
    model_data[8*17 +: 8] = checksum[7:0];
  endfunction

  // stimulus
  logic [511:0] next_data;
  logic [63:0]  next_meta;
  bit           next_pass;
  logic [31:0]  next_offset;
  logic [7:0]   next_want = '0;
  string        next_label = "";
  int           pool [8] = '{8'h10, 8'h11, 8'h12, 8'h13, 8'h24, 8'h25, 8'hFE, 8'hFF};
  int           burst_context = 8'h10;

  function automatic void put_byte(input int index, input logic [7:0] value);
    next_data[8*index +: 8] = value;
  endfunction

  function automatic void put_word32(input int index, input logic [31:0] value);
    for (int part = 0; part < 4; part++) begin
      put_byte(index + part, value[8*(3-part) +: 8]);
    end
  endfunction

  function automatic logic [31:0] pick_tsval(input int context_index, input int own);
    logic [31:0] recent;
    if (!model_valid[context_index] || !model_recent_valid[context_index][own] || chance(5)) begin
      return random32();
    end
    recent = model_recent[context_index][own];
    if (chance(70)) begin
      return recent + 32'(below(200));
    end else if (chance(50)) begin
      return recent - 32'(1 + below(200));
    end
    return recent ^ 32'h8000_0000;
  endfunction

  // option list from byte 20; returns the data offset
  function automatic int make_options(input int context_index, input int own);
    int list [$];
    int list_end;
    int kind;
    int doff;
    logic [31:0] value;
    bit malform;
    int fault;
    list = {};
    if (chance(3)) begin
      nop_walk_count++;
      for (int index = 0; index < 40; index++) begin
        list.push_back(1);
      end
    end else begin
      for (int count = below(7); count > 0; count--) begin
        kind = below(100);
        if (kind < 25) begin
          list.push_back(1);
        end else if (kind < 50) begin
          value = pick_tsval(context_index, own);
          list.push_back(8);
          list.push_back(chance(97) ? 10 : 2);
          for (int part = 3; part >= 0; part--) begin
            list.push_back(int'(value[8*part +: 8]));
          end
          value = random32();
          for (int part = 3; part >= 0; part--) begin
            list.push_back(int'(value[8*part +: 8]));
          end
        end else if (kind < 62) begin
          list.push_back(3);
          list.push_back(chance(97) ? 3 : 4);
          list.push_back(chance(80) ? below(15) : 15 + below(241));
        end else if (kind < 75) begin
          list.push_back(2);
          list.push_back(4);
          list.push_back(below(256));
          list.push_back(below(256));
        end else if (kind < 85) begin
          list.push_back(4);
          list.push_back(2);
        end else if (kind < 95) begin
          list.push_back(20 + below(200));
          list.push_back(2 + below(5));
          for (int part = list[list.size()-1] - 2; part > 0; part--) begin
            list.push_back(below(256));
          end
        end else begin
          list.push_back(0);
        end
      end
    end
    while (list.size() > 40) begin
      void'(list.pop_back());
    end
    doff = 5 + (list.size() + 3) / 4;
    list_end = 4 * doff;

    // fill past the list with bytes that would confuse a walk
    for (int index = 20; index < 64; index++) begin
      put_byte(index, 8'(below(256)));
    end
    if (chance(75)) begin
      for (int index = 20 + list.size(); index < list_end; index++) begin
        put_byte(index, 8'(chance(50) ? 0 : 1));
      end
    end
    for (int index = 0; index < list.size(); index++) begin
      put_byte(20 + index, 8'(list[index]));
    end

    // break the list now and then
    malform = chance(8);
    if (malform) begin
      fault = below(5);
      if (fault == 0) begin
        doff = below(5);
      end else if (fault == 1 && doff > 5) begin
        doff = doff - 1;
      end else if (fault == 2) begin
        put_byte(20, 8'(2 + below(40)));
        put_byte(21, 8'(below(2)));
      end else if (fault == 3) begin
        put_byte(20, 8'd8);
        put_byte(21, 8'(chance(50) ? 8 : 12));
      end else begin
        put_byte(20, 8'd3);
        put_byte(21, 8'(chance(50) ? 2 : 4));
      end
    end
    return doff;
  endfunction

  function automatic void make_header();
    int          context_index;
    int          own;
    int          doff;
    int          flags;
    int          choice;
    logic [15:0] payload;
    logic [7:0]  header_offset;
    logic [15:0] segment_offset;
    logic [15:0] length;
    logic [31:0] target;
    logic [31:0] span;

    next_data = {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32(),
                 random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
    if (chance(70)) begin
      context_index = burst_context;
    end else if (chance(85)) begin
      context_index = pool[below(8)];
    end else begin
      context_index = below(256);
    end
    if (chance(20)) begin
      burst_context = pool[below(8)];
    end
    next_pass = chance(8);
    choice = below(100);
    if (choice < 12) begin
      flags = 8'h02;
      own = chance(80) ? 0 : 1;
    end else if (choice < 24) begin
      flags = 8'h12;
      own = chance(80) ? 1 : 0;
    end else if (choice < 90) begin
      flags = 8'h10;
      own = below(2);
    end else begin
      flags = 8'h00;
      own = below(2);
    end
    if (chance(10)) begin
      flags = flags | 8'h01;
    end
    flags = flags | (below(256) & 8'hEC);
    put_byte(13, 8'(flags));
    doff = make_options(context_index, own);
    put_byte(12, {4'(doff), 4'(below(16))});

    // segment length and end
    header_offset = 8'(below(256));
    payload = chance(30) ? 16'd0 : 16'(below(1500));
    segment_offset = 16'(header_offset) + 16'(4 * doff) + payload;
    if (chance(5)) begin
      segment_offset = 16'(random32());
    end
    length = segment_offset - {8'd0, header_offset} - 16'(4 * doff);
    next_meta = {random32(), random32()};
    next_meta[7:0] = 8'(context_index);
    next_meta[11] = 1'(own);
    next_meta[23:16] = header_offset;
    next_meta[39:24] = segment_offset;

    // aim the segment end at the window
    if (model_valid[context_index] && model_bounds_valid[context_index][own] && chance(85)) begin
      choice = below(100);
      span = model_high[context_index][own] - model_low[context_index][own];
      if (choice < 70) begin
        target = model_low[context_index][own] + (span == '1 ? random32() : random32() % (span + 1));
      end else if (choice < 80) begin
        target = model_low[context_index][own];
      end else if (choice < 85) begin
        target = model_high[context_index][own];
      end else if (choice < 93) begin
        target = model_low[context_index][own] - 32'(1 + below(3));
      end else begin
        target = model_high[context_index][own] + 32'(1 + below(3));
      end
      put_word32(4, target - {16'd0, length} - {31'd0, next_data[8*13]});
    end

    if (chance(5)) begin
      put_byte(16, 8'hFF);
      put_byte(17, 8'hFF);
    end else if (chance(5)) begin
      put_byte(16, 8'h00);
      put_byte(17, 8'h00);
    end
    choice = below(100);
    if (choice < 5) begin
      next_offset = 32'd0;
    end else if (choice < 10) begin
      next_offset = 32'hFFFF_FFFF;
    end else begin
      next_offset = random32();
    end
  endfunction

  // all operands zero: TSval 0xFFFFFFFF, offset 1, checksum 0xFFFF, even position
  function automatic void make_all_ones_case(input int context_index);
    next_data = '0;
    put_byte(12, 8'h80);
    put_byte(13, 8'h02);
    put_byte(16, 8'hFF);
    put_byte(17, 8'hFF);
    put_byte(20, 8'd8);
    put_byte(21, 8'd10);
    put_word32(22, 32'hFFFF_FFFF);
    for (int index = 30; index < 32; index++) begin
      put_byte(index, 8'd1);
    end
    next_meta = '0;
    next_meta[7:0] = 8'(context_index);
    next_pass = 0;
    next_offset = 32'd1;
  endfunction

  // one cycle: check what the last edge loaded, then drive the next edge
  task automatic check_outputs();
    logic [511:0] want_data;
    logic [7:0]   want_verdict;
    bit           want_valid;
    logic [7:0]   case_verdict;
    string        case_label;
    want_valid = 0;
    want_data = '0;
    want_verdict = '0;
    case_verdict = '0;
    if (expected_edge.size() > 0 && expected_edge[0] == edge_count) begin
      want_valid = 1;
      want_data = expected_data[0];
      want_verdict = expected_verdict[0];
      case_verdict = expected_want[0];
      case_label = expected_label[0];
      void'(expected_edge.pop_front());
      void'(expected_data.pop_front());
      void'(expected_verdict.pop_front());
      void'(expected_want.pop_front());
      void'(expected_label.pop_front());
      headers_checked++;
    end
    // hold a directed header to its own verdict as well as to the model's
    if (case_verdict != 0) begin
      directed_checked++;
      if (hdr_out_verdict !== case_verdict) begin
        errors++;
        $display("CASE FAIL at edge %0d: %s gave %s, expected %s", edge_count, case_label,
                 verdict_name(hdr_out_verdict), verdict_name(case_verdict));
      end
    end
    if (hdr_out_valid !== want_valid || hdr_out_data !== want_data || hdr_out_verdict !== want_verdict
        || scan_out !== 4'd0) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH at edge %0d: valid %b/%b verdict %02h/%02h", edge_count, hdr_out_valid, want_valid,
                 hdr_out_verdict, want_verdict);
        for (int index = 0; index < 64; index++) begin
          if (hdr_out_data[8*index +: 8] !== want_data[8*index +: 8]) begin
            $display("  byte %0d: got %02h want %02h", index, hdr_out_data[8*index +: 8], want_data[8*index +: 8]);
          end
        end
      end
    end
  endtask

  task automatic drive(input bit valid, input bit reset);
    bit taken;
    int context_index;
    int distance;
    rst_core_n <= !reset;
    reset_driven[edge_count + 1] = reset;
    taken = valid && !reset_driven[edge_count];
    hdr_in_valid <= valid;
    hdr_in_data <= valid ? next_data : {16{random32()}};
    hdr_in_meta <= {random32(), random32()};
    hdr_in_pass <= valid ? next_pass : 1'(below(2));
    hdr_in_offset <= random32();
    if (valid) begin
      hdr_in_meta <= next_meta;
      hdr_in_offset <= next_offset;
    end
    if (taken) begin
      headers_taken++;
      context_index = int'(next_meta[7:0]);
      if (!next_pass) begin
        distance = edge_count + 1 - last_edge[context_index];
        distance_count[distance > 5 ? 5 : distance]++;
        last_edge[context_index] = edge_count + 1;
      end else if (edge_count + 1 - last_edge[context_index] <= 4) begin
        pass_near_live++;
      end
      model_header(next_data, next_meta, next_pass, next_offset, edge_count + 1);
      verdict_count[model_verdict]++;
      if (next_want != 0 && model_verdict != next_want) begin
        errors++;
        $display("CASE FAIL at edge %0d: the model gives %s for %s, the case meant %s", edge_count + 1,
                 verdict_name(model_verdict), next_label, verdict_name(next_want));
      end
      if (parse_ws_clamped && model_verdict == NEW) begin
        clamped_scale_count++;
      end
      expected_edge.push_back(edge_count + 1 + LATENCY);
      expected_data.push_back(model_data);
      expected_verdict.push_back(model_verdict);
      expected_want.push_back(next_want);
      expected_label.push_back(next_label);
    end
    // the registered reset clears the pipeline one edge later
    if (reset) begin
      reset_edge = edge_count + 1;
      while (expected_edge.size() > 0 && expected_edge[expected_edge.size()-1] >= edge_count + 2) begin
        void'(expected_edge.pop_back());
        void'(expected_data.pop_back());
        void'(expected_verdict.pop_back());
        void'(expected_want.pop_back());
        void'(expected_label.pop_back());
      end
      for (int index = 0; index < 256; index++) begin
        model_valid[index] = 0;
      end
    end
  endtask

  task automatic step(input bit valid, input bit reset);
    @(negedge clk_core);
    if (edge_count > 2) begin
      check_outputs();
    end
    drive(valid, reset);
  endtask

  // next sequence number and TS clock of each side of the directed connections
  logic [31:0] flow_seq [256][2];
  logic [31:0] flow_clock [256][2];

  // build a header with MSS on a SYN, then WS and TS when asked
  function automatic void make_directed(input int context_index, input int own, input logic [7:0] flags,
                                        input logic [31:0] seq, input logic [31:0] acknowledge,
                                        input logic [15:0] window, input int length, input int shift,
                                        input bit stamps, input logic [31:0] tsval, input logic [31:0] tsecr);
    int          list [$];
    int          doff;
    logic [7:0]  header_offset;

    list = {};
    if (flags[1]) begin
      list = {2, 4, 8'h05, 8'hB4};
    end
    if (shift >= 0) begin
      list = {list, 1, 3, 3, shift};
    end
    if (stamps) begin
      list = {list, 1, 1, 8, 10};
      for (int part = 3; part >= 0; part--) list.push_back(int'(tsval[8*part +: 8]));
      for (int part = 3; part >= 0; part--) list.push_back(int'(tsecr[8*part +: 8]));
    end
    while (list.size() % 4 != 0) begin
      list.push_back(0);
    end
    doff = 5 + list.size() / 4;

    next_data = {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32(),
                 random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
    put_word32(4, seq);
    put_word32(8, acknowledge);
    put_byte(12, {4'(doff), 4'd0});
    put_byte(13, flags);
    put_byte(14, window[15:8]);
    put_byte(15, window[7:0]);
    for (int index = 0; index < list.size(); index++) begin
      put_byte(20 + index, 8'(list[index]));
    end

    header_offset = 8'(below(200));
    next_meta = {random32(), random32()};
    next_meta[7:0] = 8'(context_index);
    next_meta[11] = 1'(own);
    next_meta[23:16] = header_offset;
    next_meta[39:24] = 16'(header_offset) + 16'(4 * doff) + 16'(length);
    next_pass = 0;
    next_offset = random32();
  endfunction

  // send the header built last, with the verdict that the case expects
  task automatic send_directed(input logic [7:0] want, input string label, input int gap);
    next_want = want;
    next_label = $sformatf("%s on context %02h", label, next_meta[7:0]);
    directed_sent++;
    step(1, 0);
    next_want = '0;
    for (int cycle = 1; cycle < gap; cycle++) begin
      step(0, 0);
    end
  endtask

  // open a connection from one side, each side announcing its shift if given
  task automatic open_connection(input int context_index, input int opener, input int opener_shift,
                                 input int peer_shift, input bit stamps, input int gap);
    logic [31:0] first [2];
    int peer = 1 - opener;
    first[0] = random32();
    first[1] = random32();
    flow_clock[context_index][opener] = 1000;
    flow_clock[context_index][peer] = 5000;
    make_directed(context_index, opener, 8'h02, first[opener], 0, 16'hFFFF, 0, opener_shift, stamps, 1000, 0);
    send_directed(NEW, "SYN", gap);
    make_directed(context_index, peer, 8'h12, first[peer], first[opener] + 1, 16'hFFFF, 0, peer_shift, stamps,
                  5000, 1000);
    send_directed(ACCEPT, "SYN-ACK", gap);
    make_directed(context_index, opener, 8'h10, first[opener] + 1, first[peer] + 1, 16'hFFFF, 0, -1, stamps,
                  1001, 5000);
    send_directed(ACCEPT, "handshake ACK", gap);
    flow_clock[context_index][opener] = 1001;
    flow_seq[context_index][opener] = first[opener] + 1;
    flow_seq[context_index][peer] = first[peer] + 1;
  endtask

  // send a pure ACK from one side with TS
  task automatic send_ack(input int context_index, input int own, input logic [31:0] tsval, input logic [7:0] want,
                          input string label, input int gap);
    make_directed(context_index, own, 8'h10, flow_seq[context_index][own], flow_seq[context_index][1-own],
                  16'hFFFF, 0, -1, 1, tsval, flow_clock[context_index][1-own]);
    send_directed(want, label, gap);
  endtask

  // send two segments, acknowledge both and send the first again
  task automatic retransmit_case(input int context_index, input int opener, input int sender, input int gap);
    int          receiver = 1 - sender;
    logic [31:0] start;
    logic [31:0] stamp;

    open_connection(context_index, opener, -1, -1, 1, gap);
    start = flow_seq[context_index][sender];
    for (int part = 0; part < 2; part++) begin
      flow_clock[context_index][sender]++;
      make_directed(context_index, sender, 8'h18, start + 32'(1000 * part), flow_seq[context_index][receiver],
                    16'hFFFF, 1000, -1, 1, flow_clock[context_index][sender], flow_clock[context_index][receiver]);
      send_directed(ACCEPT, "data", gap);
    end
    flow_seq[context_index][sender] = start + 2000;
    flow_clock[context_index][receiver]++;
    send_ack(context_index, receiver, flow_clock[context_index][receiver], ACCEPT, "ACK of both segments", gap);

    stamp = flow_clock[context_index][sender] + 497;
    make_directed(context_index, sender, 8'h18, start, flow_seq[context_index][receiver], 16'hFFFF, 1000, -1, 1,
                  stamp, flow_clock[context_index][receiver]);
    send_directed(ACCEPT, "retransmission of acknowledged data", gap);
    flow_clock[context_index][sender] = stamp;

    // refuse data that ends one octet below the maximum window
    make_directed(context_index, sender, 8'h18, flow_seq[context_index][sender] - 32'd65537 - 32'd100,
                  flow_seq[context_index][receiver], 16'hFFFF, 100, -1, 1, stamp, flow_clock[context_index][receiver]);
    send_directed(WINDOW, "data below the window", gap);
  endtask

  // close the window after data, then probe it with one octet and with two
  task automatic probe_case(input int context_index, input int opener, input int sender, input int gap);
    int          receiver = 1 - sender;
    logic [31:0] edge_seq;

    open_connection(context_index, opener, -1, -1, 0, gap);
    make_directed(context_index, sender, 8'h18, flow_seq[context_index][sender], flow_seq[context_index][receiver],
                  16'hFFFF, 1000, -1, 0, 0, 0);
    send_directed(ACCEPT, "data", gap);
    edge_seq = flow_seq[context_index][sender] + 1000;
    make_directed(context_index, receiver, 8'h10, flow_seq[context_index][receiver], edge_seq, 16'h0000, 0, -1, 0,
                  0, 0);
    send_directed(ACCEPT, "ACK closing the window", gap);
    make_directed(context_index, sender, 8'h18, edge_seq, flow_seq[context_index][receiver], 16'hFFFF, 1, -1, 0, 0, 0);
    send_directed(ACCEPT, "zero-window probe", gap);
    make_directed(context_index, sender, 8'h18, edge_seq, flow_seq[context_index][receiver], 16'hFFFF, 2, -1, 0, 0, 0);
    send_directed(WINDOW, "two octets into a zero window", gap);
    make_directed(context_index, receiver, 8'h10, flow_seq[context_index][receiver], edge_seq + 1, 16'hFFFF, 0, -1, 0,
                  0, 0);
    send_directed(ACCEPT, "ACK reopening the window", gap);
    make_directed(context_index, sender, 8'h18, edge_seq + 1, flow_seq[context_index][receiver], 16'hFFFF, 1000, -1,
                  0, 0, 0);
    send_directed(ACCEPT, "data after the probe", gap);
    flow_seq[context_index][sender] = edge_seq + 1001;
  endtask

  // send a segment from side 1 without ACK that ends at the given place
  task automatic end_probe(input int context_index, input logic [31:0] segment_end, input logic [7:0] want,
                           input string label);
    int length = below(200);
    make_directed(context_index, 1, 8'h08, segment_end - 32'(length), flow_seq[context_index][0], 16'hFFFF, length,
                  -1, 0, 0, 0);
    send_directed(want, label, 1);
  endtask

  // probe both bounds of side 1 at a scale, and again with its window closed.
  // The sides announce different shifts, and the ACK from side 0 takes side 0's.
  task automatic edge_case(input int context_index, input int shift);
    logic [31:0] acknowledge;
    logic [31:0] low;
    logic [31:0] high;
    int          scale = (shift < 0) ? 0 : shift;

    open_connection(context_index, 0, shift, (shift < 0) ? -1 : (shift + 5) % 15, 0, 1);
    acknowledge = flow_seq[context_index][1];
    low = acknowledge - 1 - (32'hFFFF << scale);
    high = acknowledge + (32'hFFFF << scale);
    end_probe(context_index, low, ACCEPT, $sformatf("segment ending at the lower bound, scale %0d", scale));
    end_probe(context_index, low - 1, WINDOW, $sformatf("segment ending below the lower bound, scale %0d", scale));
    end_probe(context_index, high, ACCEPT, $sformatf("segment ending at the upper bound, scale %0d", scale));
    end_probe(context_index, high + 1, WINDOW, $sformatf("segment ending above the upper bound, scale %0d", scale));

    make_directed(context_index, 0, 8'h10, flow_seq[context_index][0], acknowledge, 16'h0000, 0, -1, 0, 0, 0);
    send_directed(ACCEPT, "ACK closing the window", 1);
    end_probe(context_index, acknowledge + 1, ACCEPT, $sformatf("one octet into a zero window, scale %0d", scale));
    end_probe(context_index, acknowledge + 2, WINDOW, $sformatf("two octets into a zero window, scale %0d", scale));
    end_probe(context_index, low, ACCEPT, $sformatf("lower bound under a zero window, scale %0d", scale));
    end_probe(context_index, low - 1, WINDOW, $sformatf("below the lower bound under a zero window, scale %0d", scale));
  endtask

  // let a connection stand idle past the limit while a neighbour stays busy,
  // then send from side 1 a TSval that PAWS refused before
  task automatic idle_case(input int context_index, input int neighbour);
    int          wait_cycles = IDLE_IN_REACH ? int'(IDLE_CYCLES + 2 * IDLE_TICK) : 200;
    bit          idle = wait_cycles >= IDLE_CYCLES + IDLE_TICK;
    int          last_write;
    int          side;
    logic [31:0] late;

    open_connection(context_index, 0, -1, -1, 1, 1);
    open_connection(neighbour, 0, -1, -1, 1, 1);
    make_directed(context_index, 1, 8'h18, flow_seq[context_index][1], flow_seq[context_index][0], 16'hFFFF, 100,
                  -1, 1, 5001, 1001);
    send_directed(ACCEPT, "data from side 1", 1);
    flow_clock[context_index][1] = 5001;
    flow_seq[context_index][1] += 100;
    send_ack(context_index, 0, 1002, ACCEPT, "ACK from side 0", 1);
    flow_clock[context_index][0] = 1002;
    last_write = edge_count;

    // refuse the old TSvals while the context is live
    late = 32'd5001 + 32'd2_160_000_000;
    send_ack(context_index, 1, late, PAWS, "TSval below TS.Recent before the idle limit", 2);
    send_ack(context_index, 0, 900, PAWS, "old TSval from side 0 before the idle limit", 2);

    // keep the neighbour busy
    side = 0;
    while (edge_count - last_write < wait_cycles) begin
      flow_clock[neighbour][side]++;
      send_ack(neighbour, side, flow_clock[neighbour][side], ACCEPT, "neighbour ACK", 10);
      side = 1 - side;
    end
    if (idle) begin
      $display("  context %02h idle for %0d cycles, past the limit", context_index, edge_count - last_write);
    end else begin
      $display("  context %02h idle for %0d cycles, short of the limit", context_index, edge_count - last_write);
    end

    send_ack(context_index, 1, late, idle ? ACCEPT : PAWS, "TSval below TS.Recent after the idle time", 1);
    send_ack(context_index, 1, late + 1, idle ? ACCEPT : PAWS, "TSval just above the one taken after idle", 1);
    send_ack(context_index, 1, late - 1, PAWS, "TSval just below the one taken after idle", 1);
    send_ack(context_index, 0, 900, idle ? ACCEPT : PAWS, "old TSval from side 0 after the idle acceptance", 1);
    send_ack(context_index, 0, 899, PAWS, "TSval from side 0 below the one taken after idle", 1);
    send_ack(neighbour, 1, flow_clock[neighbour][1] - 100, PAWS, "old TSval on the busy neighbour", 1);
  endtask

  // run every directed case, each on contexts of its own
  task automatic directed_cases();
    $display("slice bench: directed cases, idle figures %0d and %0d", IDLE_TICK_BITS, IDLE_LIMIT);
    for (int sender = 0; sender < 2; sender++) begin
      for (int opener = 0; opener < 2; opener++) begin
        retransmit_case(8'h30 + 2 * sender + opener, opener, sender, 1 + 2 * sender + opener);
        probe_case(8'h34 + 2 * sender + opener, opener, sender, 5 - 2 * sender - opener);
      end
    end
    $display("  retransmission and zero-window probe done");
    edge_case(8'h38, -1);
    edge_case(8'h39, 0);
    edge_case(8'h3A, 7);
    edge_case(8'h3B, 14);
    $display("  window bounds done");
    idle_case(8'h3C, 8'h3D);
    $display("  idle case done");
    for (int cycle = 0; cycle < LATENCY + 4; cycle++) begin
      step(0, 0);
    end
    $display("  %0d directed headers sent, %0d verdicts checked, %0d errors", directed_sent, directed_checked, errors);
  endtask

  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
  end

  int total_headers = 20000;
  int seed = 1;
  int gap;
  int reset_at;

  initial begin
    void'($value$plusargs("headers=%d", total_headers));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int index = 0; index < 256; index++) begin
      last_edge[index] = -100;
      model_stamp[index] = '0;
    end
    if (IDLE_IN_REACH) begin
      total_headers = 0;
    end
    reset_at = total_headers / 2;
    $display("slice bench: seed %0d, %0d headers", seed, total_headers);
`ifdef SLICE_IDLE_FIGURES
    if (!IDLE_IN_REACH || ((IDLE_LIMIT - 1) << IDLE_TICK_BITS) < 32) begin
      $display("slice bench: idle figures %0d and %0d do not suit the idle case", IDLE_TICK_BITS, IDLE_LIMIT);
      errors++;
    end
`endif

    for (int cycle = 0; cycle < 6; cycle++) begin
      step(0, 1);
    end
    step(0, 0);

    // directed: the all-ones checksum case on a fresh context
    make_all_ones_case(8'h42);
    step(1, 0);

    directed_cases();
    if (IDLE_IN_REACH) begin
      $display("slice bench: no random traffic, since the idle limit is within reach");
    end

    for (int count = 0; count < total_headers; count++) begin
      make_header();
      step(1, 0);
      if (count % 5000 == 4999) begin
        $display("  %0d headers sent, %0d checked, %0d errors", count + 1, headers_checked, errors);
      end
      if (count == reset_at) begin
        $display("  core reset in mid-traffic at edge %0d", edge_count + 1);
        gap = 1 + below(4);
        for (int cycle = 0; cycle < gap; cycle++) begin
          make_header();
          step(1, 1);
        end
      end
      gap = chance(70) ? 0 : (chance(70) ? 1 + below(3) : 4 + below(5));
      for (int cycle = 0; cycle < gap; cycle++) begin
        step(0, 0);
      end
    end
    for (int cycle = 0; cycle < LATENCY + 4; cycle++) begin
      step(0, 0);
    end

    $display("verdicts: accept %0d, new %0d, no_state %0d, no_context %0d, paws %0d, window %0d, malformed %0d",
             verdict_count[ACCEPT], verdict_count[NEW], verdict_count[NO_STATE], verdict_count[NO_CONTEXT],
             verdict_count[PAWS], verdict_count[WINDOW], verdict_count[MALFORMED]);
    $display("same context 1 to 4 cycles apart: %0d %0d %0d %0d, farther %0d, pass near a live header %0d",
             distance_count[1], distance_count[2], distance_count[3], distance_count[4], distance_count[5],
             pass_near_live);
    $display("rewrites: direction 0 %0d, direction 1 %0d, odd position %0d, all-ones checksum %0d",
             rewrite_count[0], rewrite_count[1], odd_position_count, all_ones_checksum);
    $display("kept offsets %0d, scaled bounds %0d, established %0d, clamped scales %0d, 40-NOP lists %0d",
             kept_offset_count, scaled_bounds_count, established_count, clamped_scale_count, nop_walk_count);
    $display("directed headers %0d, their verdicts checked %0d, accepted on an idle context %0d", directed_sent,
             directed_checked, idle_accept_count);
    if (expected_edge.size() != 0) begin
      $display("%0d expected headers never came out", expected_edge.size());
      errors++;
    end
    if (directed_checked != directed_sent) begin
      $display("%0d of %0d directed headers came out", directed_checked, directed_sent);
      errors++;
    end
    if (IDLE_IN_REACH && idle_accept_count == 0) begin
      $display("no segment was accepted on an idle context");
      errors++;
    end

    // judge coverage only where random traffic ran
    if (total_headers > 0) begin
      for (int code = 0; code < 256; code++) begin
        if ((code == 1 || code == 2 || code == 3 || code == 4 || code == 'h81 || code == 'h82 || code == 'h83)
            && verdict_count[code] == 0) begin
          $display("verdict %02h never seen", code);
          errors++;
        end
      end
      for (int distance = 1; distance <= 5; distance++) begin
        if (distance_count[distance] == 0) begin
          $display("no headers %0d cycles apart on one context", distance);
          errors++;
        end
      end
      if (all_ones_checksum == 0 || odd_position_count == 0 || kept_offset_count == 0 || established_count == 0
          || scaled_bounds_count == 0 || pass_near_live == 0) begin
        $display("a coverage point was not reached");
        errors++;
      end
    end
    $display("%0d headers taken, %0d checked, %0d errors", headers_taken, headers_checked, errors);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", headers_checked);
      $display("SLICE BENCH PASS");
    end else begin
      $display("%0d passed, %0d failed", headers_checked - errors, errors);
      $display("SLICE BENCH FAIL");
    end
    $finish;
  end

endmodule
