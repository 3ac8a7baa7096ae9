module xcheck_case (clk_core,
    rst_core_n,
    hdr_in_valid,
    hdr_in_data,
    hdr_out_valid,
    hdr_out_verdict,
    hdr_out_data);
 input clk_core;
 input rst_core_n;
 input hdr_in_valid;
 input [1:0] hdr_in_data;
 output hdr_out_valid;
 output [1:0] hdr_out_verdict;
 output [1:0] hdr_out_data;

 wire valid_next;
 wire valid_n;
 wire data_n_0;
 wire data_n_1;
 wire verdict_n;

 AND2x2_ASAP7_75t_R valid_and (.A(hdr_in_valid), .B(rst_core_n), .Y(valid_next));
 DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk_core), .D(valid_next), .QN(valid_n));
 INVx1_ASAP7_75t_R valid_inverter (.A(valid_n), .Y(hdr_out_valid));

 DFFHQNx1_ASAP7_75t_R data_reg_0 (.CLK(clk_core), .D(hdr_in_data[0]), .QN(data_n_0));
 INVx1_ASAP7_75t_R data_inverter_0 (.A(data_n_0), .Y(hdr_out_data[0]));
 DFFHQNx1_ASAP7_75t_R data_reg_1 (.CLK(clk_core), .D(hdr_in_data[1]), .QN(data_n_1));
 INVx1_ASAP7_75t_R data_inverter_1 (.A(data_n_1), .Y(hdr_out_data[1]));

 DFFHQNx1_ASAP7_75t_R verdict_reg (.CLK(clk_core), .D(hdr_out_verdict[0]), .QN(verdict_n));
 INVx1_ASAP7_75t_R verdict_inverter (.A(verdict_n), .Y(hdr_out_verdict[0]));
 TIELOx1_ASAP7_75t_R verdict_tie (.L(hdr_out_verdict[1]));
endmodule
