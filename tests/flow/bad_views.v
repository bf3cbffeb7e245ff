module tiny (clk, d, en, q, rdy, test_en);
  input clk;
  input d;
  input [1:0] en;
  output q;
  output rdy;
  input test_en;
endmodule
