// Behavioural option parser for the slice unit bench

module tcpnorm_parser (
  input  logic         clk_core,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:1]   stage_load,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s5_load,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [511:0] hdr_s0,
  input  logic [511:0] hdr_s1,
  input  logic [511:0] hdr_s2,
  input  logic [511:0] hdr_s3,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [511:0] hdr_s4,
  output logic         s5_malformed,
  output logic         s5_ts_found,
  output logic [5:0]   s5_ts_pos,
  output logic [31:0]  s5_tsval,
  output logic [31:0]  s5_tsecr,
  output logic         s5_ws_found,
  output logic [3:0]   s5_ws_shift
);

  function automatic logic [7:0] header_byte(input logic [511:0] word, input int index);
    return word[8*index +: 8];
  endfunction

  // walk the whole list at once from the s4 word
  always_ff @(posedge clk_core) begin
    if (s5_load) begin
      int list_end;
      int position;
      int option_length;
      logic [7:0] kind;
      logic [7:0] shift;
      logic done;
      logic malformed;
      logic ts_found;
      logic ws_found;
      list_end = 4 * (int'(header_byte(hdr_s4, 12)) / 16);
      malformed = list_end < 20;
      done = malformed;
      ts_found = 1'b0;
      ws_found = 1'b0;
      s5_ts_pos <= '0;
      s5_tsval <= '0;
      s5_tsecr <= '0;
      s5_ws_shift <= '0;
      position = 20;
      while (!done) begin
        if (position >= list_end) begin
          done = 1'b1;
        end else begin
          kind = header_byte(hdr_s4, position);
          if (kind == 8'd0) begin
            done = 1'b1;
          end else if (kind == 8'd1) begin
            position = position + 1;
          end else if (position + 1 >= list_end) begin
            malformed = 1'b1;
            done = 1'b1;
          end else begin
            option_length = int'(header_byte(hdr_s4, position + 1));
            if (option_length < 2 || position + option_length > list_end) begin
              malformed = 1'b1;
              done = 1'b1;
            end else if ((kind == 8'd8 && option_length != 10) || (kind == 8'd3 && option_length != 3)) begin
              malformed = 1'b1;
              done = 1'b1;
            end else if (kind == 8'd8 && !ts_found) begin
              ts_found = 1'b1;
              s5_ts_pos <= 6'(position);
              s5_tsval <= {header_byte(hdr_s4, position + 2), header_byte(hdr_s4, position + 3),
                           header_byte(hdr_s4, position + 4), header_byte(hdr_s4, position + 5)};
              s5_tsecr <= {header_byte(hdr_s4, position + 6), header_byte(hdr_s4, position + 7),
                           header_byte(hdr_s4, position + 8), header_byte(hdr_s4, position + 9)};
            end else if (kind == 8'd3 && !ws_found) begin
              ws_found = 1'b1;
              shift = header_byte(hdr_s4, position + 2);
              s5_ws_shift <= shift > 8'd14 ? 4'd14 : shift[3:0];
            end
            position = position + option_length;
          end
        end
      end
      s5_malformed <= malformed;
      s5_ts_found <= ts_found & !malformed;
      s5_ws_found <= ws_found & !malformed;
    end
  end

endmodule
