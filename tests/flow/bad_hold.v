module tiny (clk, d, q);
 input clk;
 input d;
 output q;
 wire a;
 wire b;
 wire c;
 wire e;
 SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(a));
 BUFx2_ASAP7_75t_L hold1 (.A(a), .Y(b));
 SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(b), .SE(1'b0), .SI(c), .QN(q));
 BUFx2_ASAP7_75t_L hold2 (.A(e), .Y(c));
endmodule
