// TCP option parser

module tcpnorm_parser (
  input  logic         clk_core,
  input  logic [4:1]   stage_load,
  input  logic         s5_load,
  // The parser reads only the data offset and the option bytes of the header.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] hdr_s0,
  input  logic [511:0] hdr_s1,
  input  logic [511:0] hdr_s2,
  input  logic [511:0] hdr_s3,
  input  logic [511:0] hdr_s4,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s5_malformed,
  output logic         s5_ts_found,
  output logic [5:0]   s5_ts_pos,
  output logic [31:0]  s5_tsval,
  output logic [31:0]  s5_tsecr,
  output logic         s5_ws_found,
  output logic [3:0]   s5_ws_shift
);

  localparam int FIRST = 20;
  localparam int LAST = 59;
  localparam int SPAN = 10;
  localparam int STAGES = 4;
  localparam int PAIRS = SPAN * (SPAN - 1) / 2;
  localparam int KIND_NOP = 1;
  localparam int KIND_WS = 3;
  localparam int KIND_TS = 8;
  localparam int LENGTH_WS = 3;
  localparam int LENGTH_TS = 10;
  localparam int SHIFT_MAX = 14;

  // A timestamp must end by byte 60, so byte 50 is the only place for one in the last stage.
  localparam int LAST_TS = LAST + 1 - LENGTH_TS;

  // Where the walk goes from one position
  typedef struct packed {
    logic       nop;
    logic       jump;
    logic [5:0] length;
  } option_step;

  // What the walk learns at one position
  typedef struct packed {
    logic       malformed;
    logic       timestamp;
    logic       scale;
    logic [3:0] shift;
  } option_check;

  // Header word by stage, of which only the data offset and the option bytes are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STAGES:0][511:0] header;
  /* verilator lint_on UNUSEDSIGNAL */

  assign header[0] = hdr_s0;
  assign header[1] = hdr_s1;
  assign header[2] = hdr_s2;
  assign header[3] = hdr_s3;
  assign header[4] = hdr_s4;

  // Per-position decode, from the kind, the length and the room left in the list.
  // The room also keeps a TS at or before byte 50 and a WS at or before byte 57.
  function automatic logic option_fits(input int kind, input int length, input int room);
    return kind > KIND_NOP && length <= room
        && (kind == KIND_TS ? length == LENGTH_TS : kind == KIND_WS ? length == LENGTH_WS : length >= 2);
  endfunction

  function automatic option_step step_at(input int kind, input int length, input int room);
    return '{nop: room > 0 && kind == KIND_NOP, jump: option_fits(kind, length, room), length: 6'(length)};
  endfunction

  function automatic option_check check_at(input int kind, input int length, input int count, input int room);
    logic fits;
    fits = option_fits(kind, length, room);
    return '{malformed: room > 0 && kind > KIND_NOP && !fits,
             timestamp: kind == KIND_TS && fits,
             scale: kind == KIND_WS && fits,
             shift: count > SHIFT_MAX ? 4'(SHIFT_MAX) : 4'(count)};
  endfunction

  // Walk stages, ten positions each
  for (genvar stage = 1; stage <= STAGES; stage++) begin : walk
    localparam int BASE = FIRST + SPAN * (stage - 1);

    option_step [SPAN-2:0]  ahead;
    option_check [SPAN-1:0] check;
    logic [LAST:BASE]       entry;
    logic [PAIRS-1:0]       hop_next;
    logic [PAIRS-1:0]       hop;
    logic                   malformed_in;
    logic                   timestamp_in;
    logic [4:0]             timestamp_offset_in;
    logic                   scale_in;
    logic [3:0]             scale_shift_in;
    logic [SPAN-1:0]        live;
    logic                   malformed_out;
    logic                   timestamp_out;
    logic [4:0]             timestamp_offset_out;
    logic                   scale_out;
    logic [3:0]             scale_shift_out;

    // Decode the hops inside this stage one cycle ahead
    always_comb begin
      int pair;
      int last;
      int distance;
      last = 4 * int'(header[stage - 1][103:100]);
      for (int source = 0; source < SPAN - 1; source++)
        ahead[source] = step_at(int'(header[stage - 1][8 * (BASE + source) +: 8]),
                                int'(header[stage - 1][8 * (BASE + source + 1) +: 8]), last - BASE - source);
      pair = 0;
      for (int source = 0; source < SPAN - 1; source++)
        for (int target = source + 1; target < SPAN; target++) begin
          distance = target - source;
          hop_next[pair] = distance == 1 ? ahead[source].nop
                                         : ahead[source].jump && ahead[source].length == 6'(distance);
          pair++;
        end
    end

    always_ff @(posedge clk_core)
      if (stage_load[stage])
        hop <= hop_next;

    if (stage == 1) begin : head
      // Start the walk at byte 20
      always_comb begin
        entry = '0;
        entry[BASE] = 1'b1;
      end

      assign malformed_in = header[stage][103:100] < 4'(FIRST / 4);
      assign timestamp_in = 1'b0;
      assign timestamp_offset_in = '0;
      assign scale_in = 1'b0;
      assign scale_shift_in = '0;
    end else begin : tail
      option_step [SPAN-1:0] behind;
      logic [LAST:BASE]      entry_next;

      // Carry the walk into this stage
      always_comb begin
        int last;
        int distance;
        logic landed;
        last = 4 * int'(header[stage - 1][103:100]);
        for (int source = 0; source < SPAN; source++)
          behind[source] = step_at(int'(header[stage - 1][8 * (BASE - SPAN + source) +: 8]),
                                   int'(header[stage - 1][8 * (BASE - SPAN + source + 1) +: 8]),
                                   last - BASE + SPAN - source);
        entry_next = walk[stage - 1].entry[LAST:BASE];
        for (int source = 0; source < SPAN; source++)
          for (int target = BASE; target <= LAST; target++) begin
            distance = target - BASE + SPAN - source;
            landed = distance == 1 ? behind[source].nop
                                   : behind[source].jump && behind[source].length == 6'(distance);
            entry_next[target] = entry_next[target] | (walk[stage - 1].live[source] & landed);
          end
      end

      always_ff @(posedge clk_core)
        if (stage_load[stage]) begin
          entry <= entry_next;
          malformed_in <= walk[stage - 1].malformed_out;
          timestamp_in <= walk[stage - 1].timestamp_out;
          timestamp_offset_in <= walk[stage - 1].timestamp_offset_out;
          scale_in <= walk[stage - 1].scale_out;
          scale_shift_in <= walk[stage - 1].scale_shift_out;
        end
    end

    // Resolve the positions the walk visits
    always_comb begin
      int pair;
      pair = 0;
      live = entry[BASE +: SPAN];
      for (int source = 0; source < SPAN - 1; source++)
        for (int target = source + 1; target < SPAN; target++) begin
          live[target] = live[target] | (live[source] & hop[pair]);
          pair++;
        end
    end

    // Check the visited options and take the first TS and WS.
    // Only one timestamp fits in a stage, so its offset is an OR of the visited ones.
    always_comb begin
      logic scale_here;
      int last;
      int position;
      last = 4 * int'(header[stage][103:100]);
      for (int index = 0; index < SPAN; index++) begin
        position = BASE + index;
        check[index] = check_at(int'(header[stage][8 * position +: 8]),
                                position < LAST ? int'(header[stage][8 * position + 8 +: 8]) : 0,
                                position + 2 <= LAST ? int'(header[stage][8 * position + 16 +: 8]) : 0,
                                last - position);
      end
      malformed_out = malformed_in;
      timestamp_out = timestamp_in;
      timestamp_offset_out = timestamp_offset_in;
      scale_out = scale_in;
      scale_shift_out = scale_shift_in;
      for (int index = 0; index < SPAN; index++) begin
        malformed_out = malformed_out | (live[index] & check[index].malformed);
        if (!timestamp_in && live[index] && check[index].timestamp) begin
          timestamp_out = 1'b1;
          timestamp_offset_out = timestamp_offset_out | 5'(BASE + index - FIRST);
        end
        scale_here = live[index] & check[index].scale;
        if (scale_here && !scale_out)
          scale_shift_out = check[index].shift;
        scale_out = scale_out | scale_here;
      end
    end
  end

  // Select the timestamp fields from registered state, away from the walk
  logic [4:0]  timestamp_offset;
  logic [63:0] timestamp_bytes;

  assign timestamp_offset = walk[STAGES].timestamp_in ? walk[STAGES].timestamp_offset_in : 5'(LAST_TS - FIRST);
  assign timestamp_bytes = 64'(header[STAGES][8 * LAST + 7 : 8 * (FIRST + 2)] >> {timestamp_offset, 3'b000});

  // Output registers
  always_ff @(posedge clk_core)
    if (s5_load) begin
      s5_malformed <= walk[STAGES].malformed_out;
      s5_ts_found <= walk[STAGES].timestamp_out & !walk[STAGES].malformed_out;
      s5_ts_pos <= 6'(timestamp_offset) + 6'(FIRST);
      s5_tsval <= {timestamp_bytes[7:0], timestamp_bytes[15:8], timestamp_bytes[23:16], timestamp_bytes[31:24]};
      s5_tsecr <= {timestamp_bytes[39:32], timestamp_bytes[47:40], timestamp_bytes[55:48], timestamp_bytes[63:56]};
      s5_ws_found <= walk[STAGES].scale_out & !walk[STAGES].malformed_out;
      s5_ws_shift <= walk[STAGES].scale_shift_out;
    end

endmodule
