module rdr_lane (clk, d, q);
 input clk;
 input d;
 output q;

 wire n1;

 INVx1_ASAP7_75t_R u_inverter (.A(d),
    .Y(n1));
 always @(posedge clk) q <= n1;
endmodule
