module rdr_lane (clk, d, q);
 input clk;
 input d;
 output q;

 wire n1;
 wire n2;
 wire n3;

 INVx1_ASAP7_75t_SL u_inverter0 (.A(d),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_inverter1 (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_R u_buffer (.A(n2),
    .Y(n3));
 DFFHQNx1_ASAP7_75t_L \u_register$_DFF_P_  (.CLK(clk),
    .D(n3),
    .QN(q));
 TAPCELL_ASAP7_75t_L TAP_0 ();
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
