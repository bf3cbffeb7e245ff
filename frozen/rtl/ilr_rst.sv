// Reset synchronizers

module ilr_rst #(
  parameter int COPIES = 4
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              hclk,
  input  logic              hresetn,

  output logic [COPIES-1:0] core_rst,
  output logic              hrst,
  output logic              hrst_delayed,
  output logic              core_rst_hclk,
  output logic              hrst_core
);

  logic core_rst_n_sync;
  logic [COPIES-1:0] core_rst_q;
  logic hrst_q;

  // synchronize the core reset
  ilr_sync #(.WIDTH(1)) u_sync_core (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  // distribute it, one register per group of units
  always_ff @(posedge core_clk) begin
    core_rst_q <= {COPIES{!core_rst_n_sync}};
  end

  assign core_rst = core_rst_q;

  // fabric reset, used directly
  assign hrst = !hresetn;

  // The fabric end of the handshake is cleared from this registered copy, one
  // cycle after the registers, so that the core domain sees the fabric reset
  // before the request toggle can fall and until after it has fallen.
  always_ff @(posedge hclk) begin
    hrst_q <= hrst;
  end

  assign hrst_delayed = hrst_q;

  // each reset as seen in the other domain
  ilr_sync #(.WIDTH(1)) u_sync_core_hclk (
    .clk (hclk),
    .d   (core_rst_q[0]),
    .q   (core_rst_hclk)
  );

  ilr_sync #(.WIDTH(1)) u_sync_hrst_core (
    .clk (core_clk),
    .d   (hrst_q),
    .q   (hrst_core)
  );

endmodule
