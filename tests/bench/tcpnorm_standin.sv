// Behavioural stand-in of the normalizer for bench bring-up
`timescale 1ns/1ps

`include "model/tcpnorm_ref_pkg.sv"

module tcpnorm
  import tcpnorm_ref_pkg::*;
#(
  parameter int NUM_SLICES = 8
) (
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      clk_ring,
  input  logic                      rst_ring_n,
  input  logic                      hdr_in_valid,
  input  logic [511:0]              hdr_in_data,
  input  logic [63:0]               hdr_in_meta,
  output logic                      hdr_out_valid,
  output logic [511:0]              hdr_out_data,
  output logic [7:0]                hdr_out_verdict,
  input  logic                      ring_in_valid,
  input  logic [31:0]               ring_in_data,
  output logic                      ring_out_valid,
  output logic [31:0]               ring_out_data,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [4*NUM_SLICES+4:0]   scan_in,
  output logic [4*NUM_SLICES+4:0]   scan_out
);

  tcpnorm_ref model = new(NUM_SLICES);

  // Pick a fault for the bench to catch with +standin_fault=NAME
  string fault;
  initial if (!$value$plusargs("standin_fault=%s", fault)) fault = "";

  assign scan_out = '0;

  // Core reset synchronizer and its registered copies
  logic [3:0] core_chain;
  logic       core_reset_q1, core_reset_q2;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) core_chain <= '0;
    else             core_chain <= {core_chain[2:0], 1'b1};

  always_ff @(posedge clk_core) begin
    core_reset_q1 <= (fault == "edge6") ? !core_chain[2] : !core_chain[3];
    core_reset_q2 <= core_reset_q1;
  end

  // Header pipeline, evaluated at T0
  logic [15:0]       stage_valid;
  logic [511:0]      stage_data [16];
  logic [7:0]        stage_verdict [16];

  // Ring handshake, core side
  logic       request_sync1, request_sync2;
  logic       acknowledge;
  logic       flag;
  logic       flag_ack_sync1, flag_ack_sync2;
  logic [31:0] read_value;
  logic       request;
  logic       request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic       flag_sync1, flag_sync2;

  always_ff @(posedge clk_core) begin
    result_t r;
    if (core_reset_q2) begin
      stage_valid <= '0;
      if (fault != "leak") begin
        for (int k = 0; k < 16; k++) begin
          stage_data[k]    <= '0;
          stage_verdict[k] <= '0;
        end
      end
      if (fault == "keep") begin
        model.enable = 1'b0; model.key = '0; model.key_lo = '0; model.header_count = '0;
        foreach (model.counter[i]) model.counter[i] = '0;
      end else begin
        model.core_reset();
      end
      acknowledge <= 1'b0;
      flag <= 1'b1;
      request_sync1 <= 1'b0;
      request_sync2 <= 1'b0;
      flag_ack_sync1 <= 1'b0;
      flag_ack_sync2 <= 1'b0;
    end else begin
      request_sync1 <= request;
      request_sync2 <= request_sync1;
      flag_ack_sync1 <= flag_sync2;
      flag_ack_sync2 <= flag_ack_sync1;

      stage_valid <= {stage_valid[14:0], hdr_in_valid};
      for (int k = 15; k > 0; k--) begin
        stage_data[k]    <= stage_valid[k-1] ? stage_data[k-1] : '0;
        stage_verdict[k] <= stage_valid[k-1] ? stage_verdict[k-1] : '0;
      end
      if (stage_valid[14]) model.count_verdict(stage_verdict[14]);
      if (hdr_in_valid) begin
        if (fault == "pass") model.num_slices = 8;
        r = model.predict(hdr_in_data, hdr_in_meta, model.enable, model.key, model.header_count);
        model.num_slices = NUM_SLICES;
        model.commit(r);
        model.count_input();
        if (fault == "count" && r.verdict == VERDICT_PAWS) model.counter[COUNT_IN]++;
        stage_data[0]    <= r.data;
        stage_verdict[0] <= r.verdict;
      end else begin
        stage_data[0]    <= '0;
        stage_verdict[0] <= '0;
      end

      // Access registers after the header, so that it sees the old value
      if (request_sync2 && !acknowledge && !flag) begin
        read_value <= model.read_register(request_address);
        if (request_write) model.write_register(request_address, request_data);
        if (fault == "keylo" && request_write && request_address == ADDR_KEY_LO)
          model.key[31:0] = request_data;
        acknowledge <= 1'b1;
      end else if (!request_sync2) begin
        acknowledge <= 1'b0;
      end
      if (flag && flag_ack_sync2 && !request_sync2) flag <= 1'b0;
    end
  end

  logic         late_valid;
  logic [511:0] late_data;
  logic [7:0]   late_verdict;

  always_ff @(posedge clk_core) begin
    late_valid   <= stage_valid[15];
    late_data    <= stage_data[15];
    late_verdict <= stage_verdict[15];
  end

  assign hdr_out_valid   = (fault == "late") ? late_valid : stage_valid[15];
  assign hdr_out_data    = (fault == "late") ? late_data : stage_data[15];
  assign hdr_out_verdict = (fault == "late") ? late_verdict : stage_verdict[15];

  // Ring reset synchronizer and the node's registered copy
  logic [1:0] ring_chain;
  logic       ring_reset_q;

  always_ff @(posedge clk_ring or negedge rst_ring_n)
    if (!rst_ring_n) ring_chain <= '0;
    else             ring_chain <= {ring_chain[0], 1'b1};

  always_ff @(posedge clk_ring) ring_reset_q <= !ring_chain[1];

  // Ring node
  logic        beat_valid [8];
  logic [31:0] beat_data [8];
  logic        beat_own_command [8];
  logic        beat_own_data [8];
  logic [2:0]  beat_status [8];
  logic        expect_data;
  logic [31:0] own_command;
  logic        open;
  logic        answered;
  logic [2:0]  answer_status;
  logic [31:0] answer_data;
  logic        ack_sync1, ack_sync2;
  logic        refuse;

  function automatic bit address_ok(bit write, bit [15:0] address);
    return write ? model.register_writable(address) : model.register_exists(address);
  endfunction

  always_ff @(posedge clk_ring) begin
    if (ring_reset_q) begin
      for (int k = 0; k < 8; k++) beat_valid[k] <= 1'b0;
      for (int k = 0; k < 8; k++) beat_own_command[k] <= 1'b0;
      for (int k = 0; k < 8; k++) beat_own_data[k] <= 1'b0;
      expect_data <= 1'b0;
      request <= 1'b0;
      open <= 1'b0;
      ack_sync1 <= 1'b0;
      ack_sync2 <= 1'b0;
      flag_sync1 <= 1'b0;
      flag_sync2 <= 1'b0;
      refuse <= 1'b0;
    end else begin
      ack_sync1 <= acknowledge;
      ack_sync2 <= ack_sync1;
      flag_sync1 <= flag;
      flag_sync2 <= flag_sync1;

      for (int k = 7; k > 0; k--) begin
        beat_valid[k]       <= beat_valid[k-1];
        beat_data[k]        <= beat_data[k-1];
        beat_own_command[k] <= beat_own_command[k-1];
        beat_own_data[k]    <= beat_own_data[k-1];
        beat_status[k]      <= beat_status[k-1];
      end
      beat_valid[0]       <= ring_in_valid;
      beat_data[0]        <= ring_in_data;
      beat_own_command[0] <= 1'b0;
      beat_own_data[0]    <= 1'b0;
      beat_status[0]      <= 3'd0;

      if (ring_in_valid) begin
        if (!expect_data) begin
          expect_data <= 1'b1;
          if (ring_in_data[26:24] == 3'd0 && ring_in_data[31:28] == 4'd0) begin
            beat_own_command[0] <= 1'b1;
            own_command <= ring_in_data;
          end else if (ring_in_data[26:24] == 3'd0) begin
            if (fault != "hops") beat_data[0] <= {ring_in_data[31:28] - 4'd1, ring_in_data[27:0]};
          end
        end else begin
          expect_data <= 1'b0;
          if (beat_own_command[0]) begin
            beat_own_data[0] <= 1'b1;
            if (open && fault != "busy") beat_status[1] <= 3'd3;
            else if (flag_sync2) beat_status[1] <= 3'd2;
            else if (!address_ok(own_command[27], own_command[15:0])) beat_status[1] <= 3'd4;
            else begin
              beat_status[1]  <= 3'd0;
              request         <= 1'b1;
              request_write   <= own_command[27];
              request_address <= own_command[15:0];
              request_data    <= ring_in_data;
              open            <= 1'b1;
              answered        <= 1'b0;
              refuse          <= 1'b0;
            end
          end
        end
      end

      // Refuse an access when a core reset comes before the answer
      if (flag_sync2) refuse <= 1'b1;

      // Handshake, ring side
      if (flag_sync2 && request) begin
        request <= 1'b0;
        answered <= 1'b1;
        answer_status <= 3'd2;
      end else if (request && ack_sync2) begin
        request <= 1'b0;
        answered <= 1'b1;
        answer_status <= 3'd1;
        answer_data <= read_value;
      end
      if (open && !request && !ack_sync2) open <= 1'b0;

      // Answer in the frame's own slot
      if (beat_own_command[6]) begin
        logic [2:0] s;
        s = (beat_status[6] != 3'd0) ? beat_status[6] : (answered ? answer_status : 3'd5);
        if ((flag_sync2 || (refuse && fault != "refuse")) && s == 3'd1) s = 3'd2;
        beat_data[7]   <= {beat_data[6][31:27], s, beat_data[6][23:0]};
        beat_status[7] <= s;
      end
      if (beat_own_data[6] && !beat_data[7][27])
        beat_data[7] <= (beat_status[7] == 3'd1) ? answer_data : 32'd0;
    end
  end

  assign ring_out_valid = beat_valid[7];
  assign ring_out_data  = beat_data[7];

endmodule
