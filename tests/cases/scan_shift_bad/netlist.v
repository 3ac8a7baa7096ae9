module scan_case (clk_core,
    scan_en,
    test_mode,
    gate_enable,
    scan_in,
    scan_out);
 input clk_core;
 input scan_en;
 input test_mode;
 input gate_enable;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire gated_clock;
 wire tie_low;
 wire a0;
 wire a1;
 wire a2;
 wire a3;
 wire b0;
 wire b1;
 wire b2;
 wire b3;
 wire c0;
 wire c1;
 wire c2;
 wire c2_n;

 SDFHx1_ASAP7_75t_R \a[0]$_DFF_P_  (.CLK(clk_core), .QN(a0), .D(a3), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \a[1]$_DFF_P_  (.CLK(clk_core), .QN(a1), .D(a0), .SE(scan_en), .SI(a0));
 SDFHx1_ASAP7_75t_R \a[2]$_DFF_P_  (.CLK(clk_core), .QN(a2), .D(a1), .SE(scan_en), .SI(a1));
 SDFHx1_ASAP7_75t_R \a[3]$_DFF_P_  (.CLK(clk_core), .QN(a3), .D(a2), .SE(scan_en), .SI(a2));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(a3), .Y(scan_out[0]));

 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 ICGx1_ASAP7_75t_R gate (.CLK(clk_core), .ENA(gate_enable), .SE(tie_low), .GCLK(gated_clock));
 SDFHx1_ASAP7_75t_R \b[0]$_DFF_P_  (.CLK(clk_core), .QN(b0), .D(b3), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \b[1]$_DFF_P_  (.CLK(gated_clock), .QN(b1), .D(b0), .SE(scan_en), .SI(b0));
 SDFHx1_ASAP7_75t_R \b[2]$_DFF_P_  (.CLK(gated_clock), .QN(b2), .D(b1), .SE(scan_en), .SI(b1));
 SDFHx1_ASAP7_75t_R \b[3]$_DFF_P_  (.CLK(clk_core), .QN(b3), .D(b2), .SE(scan_en), .SI(b2));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(b3), .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_R \c[0]$_DFF_P_  (.CLK(clk_core), .QN(c0), .D(c2), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \c[1]$_DFF_P_  (.CLK(clk_core), .QN(c1), .D(c0), .SE(scan_en), .SI(c0));
 SDFHx1_ASAP7_75t_R \c[2]$_DFF_P_  (.CLK(clk_core), .QN(c2), .D(c1), .SE(scan_en), .SI(c1));
 INVx1_ASAP7_75t_R scan_out_inverter_2 (.A(c2), .Y(c2_n));
 BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(c2_n), .Y(scan_out[2]));
endmodule
