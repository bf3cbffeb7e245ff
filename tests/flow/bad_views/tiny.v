module tiny (clk, d, en, q, rdy, test_en);
  input clk;
  input d;
  input [1:0] en;
  output q;
  output rdy;
  input test_en;
  wire d_buffered;
  wire enabled;
  wire q_inverted;
  wire rdy_inverted;
  BUFx2_ASAP7_75t_L u_d (.A(d), .Y(d_buffered));
  AND2x2_ASAP7_75t_L u_en (.A(en[0]), .B(en[1]), .Y(enabled));
  DFFHQNx1_ASAP7_75t_L r_d (.CLK(clk), .D(d_buffered), .QN(q_inverted));
  DFFHQNx1_ASAP7_75t_L r_en (.CLK(clk), .D(enabled), .QN(rdy_inverted));
  INVx1_ASAP7_75t_L u_q (.A(q_inverted), .Y(q));
  INVx1_ASAP7_75t_L u_rdy (.A(rdy_inverted), .Y(rdy));
endmodule
