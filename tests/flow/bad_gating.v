module tiny (clk, en, scan_en, d, q);
  input clk;
  input en;
  input scan_en;
  input [3:0] d;
  output [3:0] q;
  wire gated;
  wire tree;
  wire floating;
  wire mixed;

  ICGx1_ASAP7_75t_L \u_unit.u_gate.u_cell  (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gated));
  BUFx2_ASAP7_75t_L \u_unit.clkbuf_0  (.A(gated), .Y(tree));
  DFFHQNx1_ASAP7_75t_L \u_unit.value[0]$_DFF_P_  (.CLK(tree), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L \u_unit.value[1]$_DFF_P_  (.CLK(clk), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L \u_other.value[0]$_DFF_P_  (.CLK(floating), .D(d[2]), .QN(q[2]));
  AND2x2_ASAP7_75t_L \u_other._01_  (.A(clk), .B(en), .Y(mixed));
  DFFHQNx1_ASAP7_75t_L \u_other.value[1]$_DFF_P_  (.CLK(mixed), .D(d[3]), .QN(q[3]));
endmodule
