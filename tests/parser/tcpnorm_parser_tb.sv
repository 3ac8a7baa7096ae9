// Option parser testbench

module tcpnorm_parser_tb;

  localparam int HALF_PERIOD = 588;
  localparam int RANDOM_LISTS = 4000;
  localparam int RANDOM_WORDS = 1000;
  localparam int REPORT_LIMIT = 20;

  typedef byte unsigned byte_list[$];

  typedef struct {
    bit          malformed;
    bit          ts_found;
    int          ts_pos;
    bit [31:0]   tsval;
    bit [31:0]   tsecr;
    bit          ws_found;
    int          ws_shift;
  } parse_result;

  typedef struct {
    string        name;
    logic [511:0] header;
    parse_result  expected;
  } parse_case;

  // Clock and the slice's delay line
  logic               clk_core = 1'b0;
  logic [4:0][511:0]  header_stage;
  logic [4:0]         valid_stage = '0;
  logic               valid_output = 1'b0;
  logic               sending = 1'b0;

  logic               s5_malformed;
  logic               s5_ts_found;
  logic [5:0]         s5_ts_pos;
  logic [31:0]        s5_tsval;
  logic [31:0]        s5_tsecr;
  logic               s5_ws_found;
  logic [3:0]         s5_ws_shift;

  always #HALF_PERIOD clk_core = ~clk_core;

  tcpnorm_parser dut (
    .clk_core     (clk_core),
    .stage_load   (valid_stage[3:0]),
    .s5_load      (valid_stage[4]),
    .hdr_s0       (header_stage[0]),
    .hdr_s1       (header_stage[1]),
    .hdr_s2       (header_stage[2]),
    .hdr_s3       (header_stage[3]),
    .hdr_s4       (header_stage[4]),
    .s5_malformed (s5_malformed),
    .s5_ts_found  (s5_ts_found),
    .s5_ts_pos    (s5_ts_pos),
    .s5_tsval     (s5_tsval),
    .s5_tsecr     (s5_tsecr),
    .s5_ws_found  (s5_ws_found),
    .s5_ws_shift  (s5_ws_shift)
  );

  // Case builders and the reference walk. A class keeps them out of line, which keeps the Verilator build short.
  class parse_cases;

    // Random source. A xorshift of its own gives the same cases in every simulator.
    static bit [31:0] seed = 32'd20;

    static function automatic bit [31:0] random_bits();
      seed = seed ^ (seed << 13);
      seed = seed ^ (seed >> 17);
      seed = seed ^ (seed << 5);
      return seed;
    endfunction

    static function automatic int random_below(int limit);
      return int'(random_bits() % 32'(limit));
    endfunction

    static function automatic logic [511:0] random_word();
      logic [511:0] word;
      for (int index = 0; index < 16; index++)
        word[32 * index +: 32] = random_bits();
      return word;
    endfunction

    // Reference walk, written from the option rules
    static function automatic parse_result reference_walk(logic [511:0] word);
      parse_result result;
      int last;
      int position;
      int kind;
      int length;
      result = '{default: 0};
      last = 4 * int'(word[103:100]);
      position = 20;
      if (last < 20)
        result.malformed = 1'b1;
      while (!result.malformed && position < last) begin
        kind = int'(word[8 * position +: 8]);
        if (kind == 0)
          break;
        if (kind == 1) begin
          position = position + 1;
          continue;
        end
        if (position + 1 == last) begin
          result.malformed = 1'b1;
          break;
        end
        length = int'(word[8 * (position + 1) +: 8]);
        if (length < 2 || position + length > last) begin
          result.malformed = 1'b1;
          break;
        end
        if (kind == 8) begin
          if (length != 10)
            result.malformed = 1'b1;
          else if (!result.ts_found) begin
            result.ts_found = 1'b1;
            result.ts_pos = position;
            result.tsval = {word[8 * (position + 2) +: 8], word[8 * (position + 3) +: 8],
                            word[8 * (position + 4) +: 8], word[8 * (position + 5) +: 8]};
            result.tsecr = {word[8 * (position + 6) +: 8], word[8 * (position + 7) +: 8],
                            word[8 * (position + 8) +: 8], word[8 * (position + 9) +: 8]};
          end
        end
        if (kind == 3) begin
          if (length != 3)
            result.malformed = 1'b1;
          else if (!result.ws_found) begin
            result.ws_found = 1'b1;
            result.ws_shift = int'(word[8 * (position + 2) +: 8]);
            if (result.ws_shift > 14)
              result.ws_shift = 14;
          end
        end
        position = position + length;
      end

      // A malformed list reports no option.
      if (result.malformed) begin
        result.ts_found = 1'b0;
        result.ws_found = 1'b0;
      end
      return result;
    endfunction

    static function automatic bit same_result(parse_result left, parse_result right);
      if (left.malformed != right.malformed || left.ts_found != right.ts_found || left.ws_found != right.ws_found)
        return 1'b0;
      if (left.ts_found && (left.ts_pos != right.ts_pos || left.tsval != right.tsval || left.tsecr != right.tsecr))
        return 1'b0;
      if (left.ws_found && left.ws_shift != right.ws_shift)
        return 1'b0;
      return 1'b1;
    endfunction

    static function automatic string show_result(parse_result result);
      return $sformatf("malformed %0d ts %0d at %0d (%08h %08h) ws %0d shift %0d", result.malformed,
                       result.ts_found, result.ts_pos, result.tsval, result.tsecr, result.ws_found, result.ws_shift);
    endfunction

    // Option builders
    static function automatic byte_list option_ts(bit [31:0] value, bit [31:0] echo);
      return '{8, 10, value[31:24], value[23:16], value[15:8], value[7:0],
               echo[31:24], echo[23:16], echo[15:8], echo[7:0]};
    endfunction

    static function automatic byte_list option_ws(byte unsigned shift);
      return '{3, 3, shift};
    endfunction

    static function automatic byte_list option_mss(bit [15:0] size);
      return '{2, 4, size[15:8], size[7:0]};
    endfunction

    static function automatic byte_list option_sack_permitted();
      return '{4, 2};
    endfunction

    static function automatic byte_list option_other(byte unsigned kind, int length);
      byte_list bytes;
      bytes = '{kind, byte'(length)};
      for (int index = 2; index < length; index++)
        bytes.push_back(byte'(random_below(256)));
      return bytes;
    endfunction

    static function automatic byte_list repeat_byte(byte unsigned value, int count);
      byte_list bytes;
      for (int index = 0; index < count; index++)
        bytes.push_back(value);
      return bytes;
    endfunction

    // Place the list at byte 20 and pad with EOL to the end of the list. Bytes past the list are random.
    static function automatic logic [511:0] list_header(int data_offset, byte_list options);
      logic [511:0] word;
      word = random_word();
      word[103:100] = 4'(data_offset);
      for (int position = 20; position < 64; position++)
        if (position - 20 < options.size())
          word[8 * position +: 8] = options[position - 20];
        else if (position < 4 * data_offset)
          word[8 * position +: 8] = 8'd0;
      return word;
    endfunction

    static function automatic int offset_for(int list_length);
      return 5 + (list_length + 3) / 4;
    endfunction

    static function automatic parse_result result_of(bit malformed, bit ts_found, int ts_pos, bit [31:0] tsval,
                                              bit [31:0] tsecr, bit ws_found, int ws_shift);
      return '{malformed, ts_found, ts_pos, tsval, tsecr, ws_found, ws_shift};
    endfunction

    // Random lists of real and unknown options, some of them damaged
    static function automatic byte_list random_options(int budget);
      byte_list options;
      bit [31:0] value;
      bit [31:0] echo;
      byte unsigned kind;
      while (options.size() < budget) begin
        case (random_below(10))
          0, 1: options.push_back(8'd1);
          2: begin
            value = random_bits();
            echo = random_bits();
            options = {options, option_ts(value, echo)};
          end
          3: options = {options, option_ws(byte'(random_below(4) == 0 ? random_below(256) : random_below(16)))};
          4: options = {options, option_mss(16'(random_below(65536)))};
          5: options = {options, option_sack_permitted()};
          6: options = {options, option_other(5, 2 + 8 * (1 + random_below(4)))};
          7: begin
            kind = byte'(9 + random_below(200));
            options = {options, option_other(kind, 2 + random_below(12))};
          end
          8: options = {options, repeat_byte(1, 1 + random_below(12))};
          default: begin
            if (random_below(4) == 0)
              options.push_back(8'd0);
            else
              options.push_back(8'd1);
          end
        endcase
      end
      return options;
    endfunction

    // Case queue
    static parse_case pending[$];
    static int        failures = 0;
    static int        count_malformed = 0;
    static int        count_ts = 0;
    static int        count_ws = 0;

    static task automatic push_case(string name, logic [511:0] word, parse_result expected);
      parse_case entry;
      entry.name = name;
      entry.header = word;
      entry.expected = expected;
      count_malformed += int'(expected.malformed);
      count_ts += int'(expected.ts_found);
      count_ws += int'(expected.ws_found);
      pending.push_back(entry);
    endtask

    static task automatic add_case(string name, logic [511:0] word);
      push_case(name, word, reference_walk(word));
    endtask

    // Check the parser against a result worked out by hand, and the reference walk too
    static task automatic add_expected(string name, logic [511:0] word, parse_result expected);
      parse_result walked;
      walked = reference_walk(word);
      if (!same_result(walked, expected)) begin
        failures++;
        $display("ERROR %s: reference gives %s, expected %s", name, show_result(walked), show_result(expected));
      end
      push_case(name, word, expected);
    endtask

    // Directed cases
    static task automatic add_directed();
      byte_list options;

      options = {repeat_byte(1, 2), option_ts(32'h11223344, 32'h55667788)};
      add_expected("NOP NOP TS", list_header(8, options),
                   result_of(0, 1, 22, 32'h11223344, 32'h55667788, 0, 0));

      options = {option_mss(1460), option_sack_permitted(), option_ts(32'hdeadbeef, 0), repeat_byte(1, 1),
                 option_ws(7)};
      add_expected("MSS SACK TS NOP WS", list_header(10, options),
                   result_of(0, 1, 26, 32'hdeadbeef, 0, 1, 7));

      options = {option_mss(1460), repeat_byte(1, 1), option_ws(8), repeat_byte(1, 2), option_sack_permitted(),
                 repeat_byte(1, 2), option_ts(32'h01020304, 32'h0a0b0c0d)};
      add_expected("MSS NOP WS NOP NOP SACK NOP NOP TS", list_header(offset_for(options.size()), options),
                   result_of(0, 1, 34, 32'h01020304, 32'h0a0b0c0d, 1, 8));

      // Every alignment, after NOPs and after one long option
      for (int position = 20; position <= 50; position++) begin
        options = {repeat_byte(1, position - 20), option_ts(32'(position) * 32'h01010101, ~32'(position))};
        add_expected($sformatf("TS at %0d after NOPs", position), list_header(offset_for(options.size()), options),
                     result_of(0, 1, position, 32'(position) * 32'h01010101, ~32'(position), 0, 0));
        if (position >= 22) begin
          options = {option_other(30, position - 20), option_ts(32'(position), 32'(position) << 8)};
          add_expected($sformatf("TS at %0d after a long option", position),
                       list_header(offset_for(options.size()), options),
                       result_of(0, 1, position, 32'(position), 32'(position) << 8, 0, 0));
        end
      end
      for (int position = 20; position <= 57; position++) begin
        options = {repeat_byte(1, position - 20), option_ws(byte'(position % 15))};
        add_expected($sformatf("WS at %0d after NOPs", position), list_header(offset_for(options.size()), options),
                     result_of(0, 0, 0, 0, 0, 1, position % 15));
        if (position >= 22) begin
          options = {option_other(254, position - 20), option_ws(byte'(position % 15))};
          add_expected($sformatf("WS at %0d after a long option", position),
                       list_header(offset_for(options.size()), options),
                       result_of(0, 0, 0, 0, 0, 1, position % 15));
        end
      end

      // Longest walks
      add_expected("40 NOPs", list_header(15, repeat_byte(1, 40)), result_of(0, 0, 0, 0, 0, 0, 0));
      options = {repeat_byte(1, 30), option_ts(32'hcafef00d, 32'h12345678)};
      add_expected("30 NOPs TS", list_header(15, options), result_of(0, 1, 50, 32'hcafef00d, 32'h12345678, 0, 0));
      options = {repeat_byte(1, 37), option_ws(3)};
      add_expected("37 NOPs WS", list_header(15, options), result_of(0, 0, 0, 0, 0, 1, 3));
      options = {repeat_byte(1, 39), 8'd0};
      add_expected("39 NOPs EOL", list_header(15, options), result_of(0, 0, 0, 0, 0, 0, 0));
      add_expected("one option of 40 bytes", list_header(15, option_other(99, 40)), result_of(0, 0, 0, 0, 0, 0, 0));
      add_expected("empty list", list_header(5, option_ts(1, 2)), result_of(0, 0, 0, 0, 0, 0, 0));

      // Early EOL
      options = {8'd0, option_ts(1, 2), option_ws(4)};
      add_expected("EOL TS WS", list_header(15, options), result_of(0, 0, 0, 0, 0, 0, 0));
      options = {option_ts(32'h0badf00d, 32'h1), 8'd0, option_ws(4), 8'd5, 8'd0};
      add_expected("TS EOL WS", list_header(15, options), result_of(0, 1, 20, 32'h0badf00d, 32'h1, 0, 0));
      options = {repeat_byte(1, 3), 8'd0, 8'd2, 8'd1};
      add_expected("EOL before a bad length", list_header(15, options), result_of(0, 0, 0, 0, 0, 0, 0));

      // Malformed lists
      for (int data_offset = 0; data_offset < 5; data_offset++)
        add_expected($sformatf("data offset %0d", data_offset), list_header(data_offset, option_ts(1, 2)),
                     result_of(1, 0, 0, 0, 0, 0, 0));
      add_expected("kind on the last byte", list_header(6, {repeat_byte(1, 3), 8'd2}),
                   result_of(1, 0, 0, 0, 0, 0, 0));
      add_expected("WS kind on the last byte", list_header(6, {repeat_byte(1, 3), 8'd3}),
                   result_of(1, 0, 0, 0, 0, 0, 0));
      add_expected("kind on byte 59", list_header(15, {repeat_byte(1, 39), 8'd8}),
                   result_of(1, 0, 0, 0, 0, 0, 0));
      add_expected("NOP on the last byte", list_header(6, repeat_byte(1, 4)), result_of(0, 0, 0, 0, 0, 0, 0));
      add_expected("EOL on the last byte", list_header(6, {repeat_byte(1, 3), 8'd0}),
                   result_of(0, 0, 0, 0, 0, 0, 0));
      for (int length = 0; length < 2; length++) begin
        options = {option_ts(5, 6), 8'd30, byte'(length), repeat_byte(1, 6)};
        add_expected($sformatf("length %0d", length), list_header(10, options), result_of(1, 0, 0, 0, 0, 0, 0));
        options = {repeat_byte(1, 29), 8'd30, byte'(length)};
        add_expected($sformatf("length %0d at byte 49", length), list_header(15, options),
                     result_of(1, 0, 0, 0, 0, 0, 0));
      end
      add_expected("option past the end", list_header(6, {8'd1, option_mss(536)}), result_of(1, 0, 0, 0, 0, 0, 0));
      add_expected("TS past the end", list_header(7, option_ts(1, 2)), result_of(1, 0, 0, 0, 0, 0, 0));
      add_expected("TS past byte 60", list_header(15, {repeat_byte(1, 31), option_ts(1, 2)}),
                   result_of(1, 0, 0, 0, 0, 0, 0));
      add_expected("length 255", list_header(15, {8'd1, 8'd30, 8'd255}), result_of(1, 0, 0, 0, 0, 0, 0));
      for (int length = 8; length <= 12; length += 2)
        if (length != 10) begin
          options = {8'd8, byte'(length), repeat_byte(8'h77, length - 2)};
          add_expected($sformatf("TS length %0d", length), list_header(15, options), result_of(1, 0, 0, 0, 0, 0, 0));
        end
      for (int length = 2; length <= 4; length += 2) begin
        options = {8'd1, 8'd3, byte'(length), repeat_byte(8'h02, length - 2)};
        add_expected($sformatf("WS length %0d", length), list_header(15, options), result_of(1, 0, 0, 0, 0, 0, 0));
      end
      options = {option_ts(9, 9), option_ws(2), 8'd8, 8'd9, repeat_byte(1, 7)};
      add_expected("second TS of length 9", list_header(15, options), result_of(1, 0, 0, 0, 0, 0, 0));

      // First TS and first WS only
      options = {option_ts(32'haaaa0001, 32'hbbbb0001), option_ts(32'haaaa0002, 32'hbbbb0002)};
      add_expected("TS TS", list_header(offset_for(options.size()), options),
                   result_of(0, 1, 20, 32'haaaa0001, 32'hbbbb0001, 0, 0));
      options = {option_ws(5), option_ws(9), repeat_byte(1, 2), option_ws(11)};
      add_expected("WS WS NOP NOP WS", list_header(offset_for(options.size()), options),
                   result_of(0, 0, 0, 0, 0, 1, 5));
      options = {repeat_byte(1, 7), option_ws(12), option_ws(1), option_ts(32'h1, 32'h2), option_ts(32'h3, 32'h4),
                 option_ws(2)};
      add_expected("WS WS TS TS WS across stages", list_header(offset_for(options.size()), options),
                   result_of(0, 1, 33, 32'h1, 32'h2, 1, 12));

      // Shift counts over 14
      for (int shift = 12; shift <= 17; shift++)
        add_expected($sformatf("WS shift %0d", shift), list_header(6, {8'd1, option_ws(byte'(shift))}),
                     result_of(0, 0, 0, 0, 0, 1, shift > 14 ? 14 : shift));
      add_expected("WS shift 255", list_header(6, {8'd1, option_ws(255)}), result_of(0, 0, 0, 0, 0, 1, 14));
      add_expected("WS shift 128", list_header(6, {8'd1, option_ws(128)}), result_of(0, 0, 0, 0, 0, 1, 14));
    endtask

    static task automatic add_random();
      byte_list options;
      logic [511:0] word;
      int data_offset;
      int position;
      for (int count = 0; count < RANDOM_LISTS; count++) begin
        options = random_options(random_below(42));
        data_offset = offset_for(options.size());
        if (data_offset > 15 || random_below(5) == 0)
          data_offset = random_below(16);
        word = list_header(data_offset, options);
        if (random_below(5) == 0) begin
          position = 20 + random_below(40);
          case (random_below(3))
            0: word[8 * position +: 8] = 8'(random_below(256));
            1: word[8 * position +: 8] = word[8 * position +: 8] + 8'd1;
            default: word[8 * position +: 8] = word[8 * position +: 8] - 8'd1;
          endcase
        end
        add_case($sformatf("random list %0d", count), word);
      end
      for (int count = 0; count < RANDOM_WORDS; count++)
        add_case($sformatf("random word %0d", count), random_word());
    endtask
  endclass

  // Results in flight
  parse_case in_flight[$];
  int        sent = 0;
  int        checked = 0;

  // Drive the delay line, with bubbles and garbage in empty stages
  always @(posedge clk_core) begin
    parse_case entry;
    valid_stage[0] <= 1'b0;
    header_stage[0] <= parse_cases::random_word();
    if (sending && parse_cases::pending.size() > 0 && parse_cases::random_below(4) != 0) begin
      entry = parse_cases::pending.pop_front();
      header_stage[0] <= entry.header;
      valid_stage[0] <= 1'b1;
      in_flight.push_back(entry);
      sent++;
    end
    for (int stage = 1; stage <= 4; stage++) begin
      valid_stage[stage] <= valid_stage[stage - 1];
      header_stage[stage] <= valid_stage[stage - 1] ? header_stage[stage - 1] : parse_cases::random_word();
    end
    valid_output <= valid_stage[4];
  end

  // Compare each result in the cycle after it is registered
  always @(negedge clk_core) begin
    parse_case entry;
    parse_result actual;
    if (valid_output) begin
      if (in_flight.size() == 0) begin
        parse_cases::failures++;
        $display("ERROR result without a header");
      end else begin
        entry = in_flight.pop_front();
        actual = parse_cases::result_of(s5_malformed, s5_ts_found, int'(s5_ts_pos), s5_tsval, s5_tsecr,
                                        s5_ws_found, int'(s5_ws_shift));
        checked++;
        if (!parse_cases::same_result(actual, entry.expected)) begin
          parse_cases::failures++;
          if (parse_cases::failures <= REPORT_LIMIT)
            $display("ERROR %s: parser gives %s, expected %s", entry.name, parse_cases::show_result(actual),
                     parse_cases::show_result(entry.expected));
        end
      end
    end
  end

  initial begin
    int directed;
    int total;
    int cycles;
    if ($value$plusargs("seed=%d", parse_cases::seed) && parse_cases::seed == 0)
      parse_cases::seed = 32'd20;
    $display("parser test: seed %0d", parse_cases::seed);
    parse_cases::add_directed();
    directed = parse_cases::pending.size();
    $display("parser test: %0d directed cases", directed);
    parse_cases::add_random();
    $display("parser test: %0d random cases", parse_cases::pending.size() - directed);
    total = parse_cases::pending.size();
    $display("parser test: of %0d cases, %0d expect a malformed list, %0d a TS and %0d a WS", total,
             parse_cases::count_malformed, parse_cases::count_ts, parse_cases::count_ws);

    // Send every case, and stop at a limit if results go missing
    repeat (3) @(posedge clk_core);
    sending = 1'b1;
    cycles = 0;
    while ((parse_cases::pending.size() > 0 || in_flight.size() > 0) && cycles < 4 * total + 100) begin
      @(posedge clk_core);
      cycles++;
      if (sent % 2000 == 0 && valid_stage[0])
        $display("parser test: %0d headers sent, %0d checked", sent, checked);
    end
    repeat (3) @(posedge clk_core);

    $display("parser test: %0d headers sent, %0d checked, %0d failures", sent, checked, parse_cases::failures);
    if (parse_cases::failures == 0 && checked == total && total == directed + RANDOM_LISTS + RANDOM_WORDS) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1, "parser test failed");
    end
  end

endmodule
