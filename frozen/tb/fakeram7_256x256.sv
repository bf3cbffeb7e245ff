// Line buffer macro, simulation model

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [256];

  // write replaces the word, read registers it, the output holds otherwise
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

  // Flag unknown controls once the controls have been known, since they
  // would corrupt the macro
  logic controls_known;

  initial begin
    controls_known = 1'b0;
  end

  always @(posedge clk) begin
    if (controls_known && ($isunknown(ce_in) || (ce_in === 1'b1 && $isunknown({we_in, addr_in})))) begin
      $error("fakeram7_256x256: unknown control, ce_in %b we_in %b addr_in %h", ce_in, we_in, addr_in);
    end
    if (!$isunknown(ce_in)) begin
      controls_known <= 1'b1;
    end
  end

endmodule
