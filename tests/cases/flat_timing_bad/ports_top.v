module case_ports_top (clk_core,
    data_in,
    data_out);
 input clk_core;
 input data_in;
 output data_out;

 wire input_1;
 wire input_2;
 wire input_3;
 wire input_4;
 wire late_clock_1;
 wire late_clock_2;
 wire late_clock_3;
 wire late_clock_4;
 wire stage;

 BUFx2_ASAP7_75t_R late_clock_buffer_0 (.A(clk_core), .Y(late_clock_1));
 BUFx2_ASAP7_75t_R late_clock_buffer_1 (.A(late_clock_1), .Y(late_clock_2));
 BUFx2_ASAP7_75t_R late_clock_buffer_2 (.A(late_clock_2), .Y(late_clock_3));
 BUFx2_ASAP7_75t_R late_clock_buffer_3 (.A(late_clock_3), .Y(late_clock_4));
 BUFx2_ASAP7_75t_R input_buffer_0 (.A(data_in), .Y(input_1));
 BUFx2_ASAP7_75t_R input_buffer_1 (.A(input_1), .Y(input_2));
 BUFx2_ASAP7_75t_R input_buffer_2 (.A(input_2), .Y(input_3));
 BUFx2_ASAP7_75t_R input_buffer_3 (.A(input_3), .Y(input_4));
 DFFHQNx1_ASAP7_75t_R in_reg (.CLK(late_clock_4), .D(input_4), .QN(stage));
 DFFHQNx1_ASAP7_75t_R out_reg (.CLK(late_clock_4), .D(stage), .QN(data_out));
 case_block \u_block[0]  (.clk_core(clk_core), .d(stage), .q());
 case_block \u_block[1]  (.clk_core(clk_core), .d(stage), .q());
 case_block \u_block[2]  (.clk_core(clk_core), .d(stage), .q());
endmodule
