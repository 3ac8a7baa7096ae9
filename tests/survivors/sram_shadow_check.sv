// State SRAM read-back checker
`timescale 1ns/1ps

package sram_shadow_pkg;

  localparam int BITS = 64;
  localparam int WORDS = 128;
  localparam int MAX_CHECKERS = 64;
  localparam int SHOWN_ERRORS = 10;

  // Row bits 255 to 240 are spare and always written as 0 (TCP option
  // normalizer: specification and plan, section Context state), so the top
  // 16 bits of word 3 can only be read back as 0.
  localparam int ROW_BITS = 240;

  int     checkers;
  string  names [MAX_CHECKERS];
  int     used_bits [MAX_CHECKERS];
  longint reads [MAX_CHECKERS];
  longint ones_read [MAX_CHECKERS][BITS];
  longint zeros_read [MAX_CHECKERS][BITS];
  int     errors;

  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path.getc(i) == 8'h2e) return path.substr(0, i - 1);
    return path;
  endfunction

  // Find the word of the bank from the instance path
  function automatic int word_of(string path);
    string mark = "g_word[";
    for (int i = 0; i + mark.len() < path.len(); i++)
      if (path.substr(i, i + mark.len() - 1) == mark) return path.getc(i + mark.len()) - 8'h30;
    return -1;
  endfunction

endpackage

module sram_shadow_check (
  input logic        clk_core,
  input logic        read_enable,
  input logic [6:0]  read_address,
  input logic [63:0] read_data,
  input logic        write_enable,
  input logic [6:0]  write_address,
  input logic [63:0] write_data
);

  import sram_shadow_pkg::*;

  logic [BITS-1:0] shadow [WORDS];
  bit              written [WORDS];
  bit              pending;
  logic [6:0]      pending_address;
  logic [BITS-1:0] pending_word;
  int              index;
  int              word;

  // register this instance under the SRAM's path
  initial begin
    index = checkers;
    checkers++;
    names[index] = parent($sformatf("%m"));
    word = word_of(names[index]);
    used_bits[index] = (word < 0) ? BITS : ROW_BITS - BITS * word;
    if (used_bits[index] > BITS) used_bits[index] = BITS;
    foreach (written[address]) written[address] = 1'b0;
    pending = 1'b0;
  end

  // take the read before this edge's write, then record the write
  // A read of the word being written on the same edge is not judged, because
  // the macro leaves it undefined and the design never uses it.
  always @(posedge clk_core) begin
    if (read_enable === 1'b1 && written[read_address] &&
        !(write_enable === 1'b1 && write_address == read_address)) begin
      pending = 1'b1;
      pending_address = read_address;
      pending_word = shadow[read_address];
    end
    if (write_enable === 1'b1) begin
      shadow[write_address] = write_data;
      written[write_address] = 1'b1;
    end
  end

  // compare the read data once the macro has registered it
  always @(negedge clk_core) begin
    if (pending) begin
      reads[index]++;
      for (int b = 0; b < BITS; b++) begin
        if (read_data[b] !== pending_word[b]) begin
          report(b, read_data);
          break;
        end
      end
      for (int b = 0; b < BITS; b++) begin
        if (read_data[b] === 1'b1 && pending_word[b] === 1'b1) ones_read[index][b]++;
        if (read_data[b] === 1'b0 && pending_word[b] === 1'b0) zeros_read[index][b]++;
      end
      pending = 1'b0;
    end
  end

  function automatic void report(int first_bit, logic [BITS-1:0] seen);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("[%0.3f ns] ERROR sram: bit %0d of %s read %b, written %b, at address %0d (read %016x, written %016x)",
               $realtime, first_bit, names[index], seen[first_bit], pending_word[first_bit], pending_address,
               seen, pending_word);
    if (errors == SHOWN_ERRORS)
      $display("[%0.3f ns] further SRAM errors are counted but not shown", $realtime);
  endfunction

endmodule

bind tcpnorm_sram sram_shadow_check u_shadow_check (
  .clk_core      (clk_core),
  .read_enable   (read_enable),
  .read_address  (read_address),
  .read_data     (read_data),
  .write_enable  (write_enable),
  .write_address (write_address),
  .write_data    (write_data)
);
