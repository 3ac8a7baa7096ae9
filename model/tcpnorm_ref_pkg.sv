// TCP option normalizer reference model
`ifndef TCPNORM_REF_PKG
`define TCPNORM_REF_PKG
`timescale 1ns/1ps

package tcpnorm_ref_pkg;

  // Verdict codes
  localparam bit [7:0] VERDICT_ACCEPT     = 8'h01;
  localparam bit [7:0] VERDICT_NEW        = 8'h02;
  localparam bit [7:0] VERDICT_NO_STATE   = 8'h03;
  localparam bit [7:0] VERDICT_NO_CONTEXT = 8'h04;
  localparam bit [7:0] VERDICT_PAWS       = 8'h81;
  localparam bit [7:0] VERDICT_WINDOW     = 8'h82;
  localparam bit [7:0] VERDICT_MALFORMED  = 8'h83;

  // Register map
  localparam bit [15:0] ADDR_CTRL        = 16'h0000;
  localparam bit [15:0] ADDR_KEY_LO      = 16'h0001;
  localparam bit [15:0] ADDR_KEY_HI      = 16'h0002;
  localparam bit [15:0] ADDR_ID          = 16'h0003;
  localparam bit [15:0] ADDR_CNT_IN      = 16'h0010;
  localparam bit [15:0] ADDR_CNT_ACCEPT  = 16'h0011;
  localparam bit [15:0] ADDR_CNT_NEW     = 16'h0012;
  localparam bit [15:0] ADDR_CNT_NOSTATE = 16'h0013;
  localparam bit [15:0] ADDR_CNT_NOCTX   = 16'h0014;
  localparam bit [15:0] ADDR_CNT_PAWS    = 16'h0015;
  localparam bit [15:0] ADDR_CNT_WINDOW  = 16'h0016;
  localparam bit [15:0] ADDR_CNT_MALFORM = 16'h0017;

  // Counter slots from CNT_IN on
  localparam int COUNT_IN      = 0;
  localparam int COUNT_ACCEPT  = 1;
  localparam int COUNT_NEW     = 2;
  localparam int COUNT_NOSTATE = 3;
  localparam int COUNT_NOCTX   = 4;
  localparam int COUNT_PAWS    = 5;
  localparam int COUNT_WINDOW  = 6;
  localparam int COUNT_MALFORM = 7;

  localparam int NUM_CONTEXTS = 2048;

  typedef bit [511:0] header_t;

  localparam int IDLE_LIMIT = 400;

  typedef struct packed {
    bit [14:0] stamp;
    bit        established;
    bit        syn_ack;
    bit [1:0]  bounds_valid;
    bit [1:0]  ts_valid;
    bit [1:0]  ws_seen;
    bit [1:0][31:0] high;
    bit [1:0][31:0] low;
    bit [1:0][31:0] ts_recent;
    bit [1:0][3:0]  scale;
    bit [31:0] offset;
  } context_t;

  typedef struct packed {
    bit        malformed;
    bit        ts_found;
    bit [5:0]  ts_position;
    bit [31:0] ts_value;
    bit [31:0] ts_echo;
    bit        ws_found;
    bit [5:0]  ws_position;
    bit [3:0]  ws_shift;
  } options_t;

  typedef struct {
    header_t   data;
    bit [7:0]  verdict;
    int        index;
    bit        write_state;
    context_t  next_state;
    bit [31:0] offset;
    options_t  options;
  } result_t;

  function automatic bit [7:0] get_byte(header_t h, int k);
    return h[8*k +: 8];
  endfunction

  function automatic bit [15:0] get_be16(header_t h, int k);
    return {h[8*k +: 8], h[8*(k+1) +: 8]};
  endfunction

  function automatic bit [31:0] get_be32(header_t h, int k);
    return {h[8*k +: 8], h[8*(k+1) +: 8], h[8*(k+2) +: 8], h[8*(k+3) +: 8]};
  endfunction

  function automatic header_t put_be16(header_t h, int k, bit [15:0] v);
    h[8*k +: 8]     = v[15:8];
    h[8*(k+1) +: 8] = v[7:0];
    return h;
  endfunction

  function automatic header_t put_be32(header_t h, int k, bit [31:0] v);
    h[8*k +: 8]     = v[31:24];
    h[8*(k+1) +: 8] = v[23:16];
    h[8*(k+2) +: 8] = v[15:8];
    h[8*(k+3) +: 8] = v[7:0];
    return h;
  endfunction

  // Compare as serial numbers
  function automatic bit serial_le(bit [31:0] a, bit [31:0] b);
    bit [31:0] d = b - a;
    return d[31] == 1'b0;
  endfunction

  function automatic bit serial_lt(bit [31:0] a, bit [31:0] b);
    return serial_le(a, b) && a != b;
  endfunction

  function automatic bit [31:0] rotl32(bit [31:0] x, int r);
    return (x << r) | (x >> (32 - r));
  endfunction

  function automatic bit [31:0] offset_for(bit [63:0] key, bit [31:0] count);
    bit [31:0] a = count ^ key[31:0];
    bit [31:0] b = key[63:32];
    int rotation [4] = '{7, 9, 13, 18};
    for (int r = 0; r < 4; r++) begin
      a = a + b;
      b = rotl32(b, rotation[r]) ^ a;
    end
    return a ^ b;
  endfunction

  // Add with end-around carry
  function automatic bit [15:0] ones_add(bit [15:0] x, bit [15:0] y);
    bit [16:0] s = {1'b0, x} + {1'b0, y};
    return s[15:0] + {15'd0, s[16]};
  endfunction

  function automatic options_t parse_options(header_t h);
    options_t o;
    int doff = get_byte(h, 12) >> 4;
    int last = 4 * doff;
    int p = 20;
    int kind;
    int length;
    o = '0;
    if (doff < 5) begin
      o.malformed = 1'b1;
      return o;
    end
    while (p < last) begin
      kind = get_byte(h, p);
      if (kind == 0) break;
      if (kind == 1) begin
        p = p + 1;
        continue;
      end
      if (p + 1 >= last) begin
        o.malformed = 1'b1;
        return o;
      end
      length = get_byte(h, p + 1);
      if (length < 2 || p + length > last || (kind == 8 && length != 10) ||
          (kind == 3 && length != 3)) begin
        o.malformed = 1'b1;
        return o;
      end
      if (kind == 8 && !o.ts_found) begin
        o.ts_found    = 1'b1;
        o.ts_position = p[5:0];
        o.ts_value    = get_be32(h, p + 2);
        o.ts_echo     = get_be32(h, p + 6);
      end
      if (kind == 3 && !o.ws_found) begin
        o.ws_found    = 1'b1;
        o.ws_position = p[5:0];
        o.ws_shift    = (get_byte(h, p + 2) > 14) ? 4'd14 : get_byte(h, p + 2);
      end
      p = p + length;
    end
    return o;
  endfunction

  // Patch the checksum for a 4-byte field rewritten at byte q
  function automatic bit [15:0] patch_checksum(header_t original, header_t changed, int q);
    bit [15:0] sum = ~get_be16(original, 16);
    int first = q & ~1;
    int words = (q % 2 == 0) ? 2 : 3;
    for (int w = 0; w < words; w++) begin
      sum = ones_add(sum, ~get_be16(original, first + 2*w));
      sum = ones_add(sum, get_be16(changed, first + 2*w));
    end
    return ~sum;
  endfunction

  function automatic header_t rewrite_timestamp(header_t h, options_t o, bit direction,
                                                bit [31:0] offset);
    header_t r;
    int q;
    if (direction == 1'b0) begin
      q = o.ts_position + 2;
      r = put_be32(h, q, o.ts_value + offset);
    end else begin
      q = o.ts_position + 6;
      r = put_be32(h, q, o.ts_echo - offset);
    end
    return put_be16(r, 16, patch_checksum(h, r, q));
  endfunction

  class tcpnorm_ref;

    int        num_slices;
    bit        context_valid [NUM_CONTEXTS];
    context_t  state [NUM_CONTEXTS];

    // Registers
    bit        enable;
    bit [31:0] key_lo;
    bit [63:0] key;
    bit [31:0] header_count;
    bit [31:0] counter [8];

    // Idle epoch of each slice, clk_core cycles since the core reset over 2^42
    bit [14:0] epoch [8];
    int        idle_limit = IDLE_LIMIT;

    function new(int slices = 8);
      num_slices = slices;
      foreach (state[i]) state[i] = '0;
      core_reset();
    endfunction

    // Clear what the core reset clears. The state rows stay, as in the SRAMs.
    function void core_reset();
      foreach (context_valid[i]) context_valid[i] = 1'b0;
      enable       = 1'b0;
      key_lo       = '0;
      key          = '0;
      header_count = '0;
      foreach (counter[i]) counter[i] = '0;
      foreach (epoch[i]) epoch[i] = '0;
    endfunction

    function bit is_pass(bit [63:0] meta, bit enabled);
      return !enabled || int'(meta[10:8]) >= num_slices;
    endfunction

    function bit [31:0] id_value();
      return {16'h544E, 4'h0, 4'(num_slices), 8'h00};
    endfunction

    function bit [3:0] effective_scale(context_t c, bit direction);
      return (c.ws_seen[0] && c.ws_seen[1]) ? c.scale[direction] : 4'd0;
    endfunction

    // Predict one header under the configuration it was decoded with. The state
    // changes only on commit, so a caller can try two configurations.
    function result_t predict(header_t h, bit [63:0] meta, bit enabled, bit [63:0] use_key,
                              bit [31:0] count);
      result_t   r;
      options_t  o;
      context_t  c;
      context_t  n;
      bit        d = meta[11];
      bit [7:0]  flags = get_byte(h, 13);
      bit        syn = flags[1];
      bit        ack = flags[4];
      bit        fin = flags[0];
      bit [31:0] seq = get_be32(h, 4);
      bit [31:0] ack_number = get_be32(h, 8);
      bit [15:0] window = get_be16(h, 14);
      bit [15:0] length;
      bit [31:0] seq_end;
      bit [3:0]  shift;
      bit [14:0] now;
      bit        idle;
      bit [31:0] max_window;

      r.data        = h;
      r.index       = int'(meta[10:0]);
      r.write_state = 1'b0;
      r.next_state  = '0;
      r.offset      = '0;
      r.options     = '0;

      if (is_pass(meta, enabled)) begin
        r.verdict = VERDICT_NO_STATE;
        return r;
      end

      o = parse_options(h);
      r.options = o;
      if (o.malformed) begin
        r.verdict = VERDICT_MALFORMED;
        return r;
      end

      length  = meta[39:24] - 16'(meta[23:16]) - 16'(4 * (get_byte(h, 12) >> 4));
      seq_end = seq + {16'd0, length} + {31'd0, fin};
      c = state[r.index];
      now = epoch[meta[10:8]];
      idle = 15'(now - c.stamp) >= 15'(idle_limit);

      // Open or reopen the context on a SYN
      if (syn && !ack) begin
        n = '0;
        n.stamp = now;
        n.offset = (!context_valid[r.index] || c.established) ? offset_for(use_key, count)
                                                               : c.offset;
        n.scale[d]     = o.ws_found ? o.ws_shift : 4'd0;
        n.ws_seen[d]   = o.ws_found;
        n.ts_recent[d] = o.ts_found ? o.ts_value : 32'd0;
        n.ts_valid[d]  = o.ts_found;
        r.verdict     = VERDICT_NEW;
        r.write_state = 1'b1;
        r.next_state  = n;
        r.offset      = n.offset;
        if (o.ts_found) r.data = rewrite_timestamp(h, o, d, n.offset);
        return r;
      end

      if (!context_valid[r.index]) begin
        r.verdict = VERDICT_NO_CONTEXT;
        return r;
      end

      if (o.ts_found && c.ts_valid[d] && !idle && serial_lt(o.ts_value, c.ts_recent[d])) begin
        r.verdict = VERDICT_PAWS;
        return r;
      end

      if (!syn && c.bounds_valid[d] &&
          !(serial_le(c.low[d], seq_end) && serial_le(seq_end, c.high[d]))) begin
        r.verdict = VERDICT_WINDOW;
        return r;
      end

      // Update the state of an accepted segment
      n = c;
      n.stamp = now;
      if (idle) n.ts_valid = '0;
      if (syn) begin
        n.scale[d]     = o.ws_found ? o.ws_shift : 4'd0;
        n.ws_seen[d]   = o.ws_found;
        n.ts_recent[d] = o.ts_found ? o.ts_value : 32'd0;
        n.ts_valid[d]  = o.ts_found;
        n.syn_ack      = 1'b1;
      end else if (o.ts_found) begin
        n.ts_recent[d] = o.ts_value;
        n.ts_valid[d]  = 1'b1;
      end
      if (ack) begin
        shift = syn ? 4'd0 : effective_scale(c, d);
        max_window         = 32'h0000_FFFF << shift;
        n.low[!d]          = ack_number - 1 - max_window;
        n.high[!d]         = ack_number + (window == 16'd0 ? 32'd1 : {16'd0, window} << shift);
        n.bounds_valid[!d] = 1'b1;
      end
      if (!syn && ack && d == 1'b0 && c.syn_ack) n.established = 1'b1;

      r.verdict     = VERDICT_ACCEPT;
      r.write_state = 1'b1;
      r.next_state  = n;
      r.offset      = c.offset;
      if (o.ts_found) r.data = rewrite_timestamp(h, o, d, c.offset);
      return r;
    endfunction

    function void commit(result_t r);
      if (r.write_state) begin
        context_valid[r.index] = 1'b1;
        state[r.index]         = r.next_state;
      end
    endfunction

    // Count a header taken at the input port
    function void count_input();
      counter[COUNT_IN] = counter[COUNT_IN] + 1;
      header_count      = header_count + 1;
    endfunction

    // Count a header returned with its verdict
    function void count_verdict(bit [7:0] verdict);
      case (verdict)
        VERDICT_ACCEPT:     counter[COUNT_ACCEPT]  = counter[COUNT_ACCEPT] + 1;
        VERDICT_NEW:        counter[COUNT_NEW]     = counter[COUNT_NEW] + 1;
        VERDICT_NO_STATE:   counter[COUNT_NOSTATE] = counter[COUNT_NOSTATE] + 1;
        VERDICT_NO_CONTEXT: counter[COUNT_NOCTX]   = counter[COUNT_NOCTX] + 1;
        VERDICT_PAWS:       counter[COUNT_PAWS]    = counter[COUNT_PAWS] + 1;
        VERDICT_WINDOW:     counter[COUNT_WINDOW]  = counter[COUNT_WINDOW] + 1;
        VERDICT_MALFORMED:  counter[COUNT_MALFORM] = counter[COUNT_MALFORM] + 1;
        default: ;
      endcase
    endfunction

    function bit register_exists(bit [15:0] address);
      return address <= ADDR_ID || (address >= ADDR_CNT_IN && address <= ADDR_CNT_MALFORM);
    endfunction

    function bit register_writable(bit [15:0] address);
      return register_exists(address) && address != ADDR_ID;
    endfunction

    function bit [31:0] read_register(bit [15:0] address);
      case (address)
        ADDR_CTRL:   return {31'd0, enable};
        ADDR_KEY_LO: return key_lo;
        ADDR_KEY_HI: return key[63:32];
        ADDR_ID:     return id_value();
        default:     return register_exists(address) ? counter[address - ADDR_CNT_IN] : 32'd0;
      endcase
    endfunction

    function void write_register(bit [15:0] address, bit [31:0] value);
      case (address)
        ADDR_CTRL:   enable = value[0];
        ADDR_KEY_LO: key_lo = value;
        ADDR_KEY_HI: key    = {value, key_lo};
        ADDR_ID:     ;
        default:     if (register_exists(address)) counter[address - ADDR_CNT_IN] = value;
      endcase
    endfunction

  endclass

endpackage

`endif
