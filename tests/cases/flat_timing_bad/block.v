module case_block (clk_core,
    d,
    q);
 input clk_core;
 input d;
 output q;

 wire data_n;

 DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk_core), .D(d), .QN(data_n));
 INVx1_ASAP7_75t_R output_inverter (.A(data_n), .Y(q));
endmodule
