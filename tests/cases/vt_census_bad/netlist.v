module census_case (clk_core,
    data_in,
    data_out);
 input clk_core;
 input data_in;
 output data_out;

 wire data_n;
 wire data_q;

 DFFHQNx1_ASAP7_75t_R data_reg (.CLK(clk_core), .D(data_in), .QN(data_n));
 INVx2_ASAP7_75t_L data_inverter (.A(data_n), .Y(data_q));
 BUFx4_ASAP7_75t_SL data_buffer (.A(data_q), .Y(data_out));
endmodule
