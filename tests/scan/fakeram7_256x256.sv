// Line buffer macro, stand-in for the scan shift test

// No bank lies on a scan chain, so the stand-in only drives its read port
// to a known value; writes are dropped.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  assign rd_out = '0;

endmodule
