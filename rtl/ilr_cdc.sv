// Configuration handshake between hclk and core_clk

module ilr_cdc
  import ilr_pkg::*;
(
  input  logic       hclk,
  input  logic       hrst,
  input  logic       hrst_delayed,
  input  logic       core_rst_hclk,
  input  logic       scan_en,

  input  logic       commit_valid,
  input  logic [1:0] commit_flags,
  input  cfg_t       cfg,
  output logic       handshake_busy,
  output logic       status_busy,
  output logic [4:0] status_errors,

  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       hrst_core,

  output logic       cfg_pending_valid,
  output cfg_t       cfg_pending,
  input  logic       cfg_take,
  output logic       err_clear,
  input  logic [4:0] err_flags
);

  logic       shadow_clk;
  cfg_t       shadow_cfg;
  logic [1:0] shadow_flags;
  logic       request;
  logic       stored;
  logic       sent;
  logic       launch;
  logic       ack_sync;
  logic       pending_sync;

  logic       request_sync;
  logic       request_seen;
  logic       capture;
  logic       pending_clk;

  // hold the committed values until the core has taken them
  ilr_icg u_icg_shadow (
    .clk     (hclk),
    .en      (commit_valid),
    .test_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_cfg <= cfg;
    shadow_flags <= commit_flags;
  end

  // send a stored commit once both ends are out of reset
  assign launch = stored && !core_rst_hclk && !hrst;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      stored <= 1'b0;
    end else if (commit_valid) begin
      stored <= 1'b1;
    end else if (launch) begin
      stored <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst_delayed) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= !request;
    end
  end

  // acknowledge and status from the core domain
  // ERR_ZERO takes the synchronizer's top bit, so that the bits below keep
  // their places.
  ilr_sync #(.WIDTH(7)) u_sync_status (
    .clk (hclk),
    .d   ({err_flags[4], request_seen, cfg_pending_valid, err_flags[3:0]}),
    .q   ({status_errors[4], ack_sync, pending_sync, status_errors[3:0]})
  );

  always_ff @(posedge hclk) begin
    if (hrst) begin
      sent <= 1'b0;
    end else if (launch) begin
      sent <= 1'b1;
    end else if (ack_sync == request) begin
      sent <= 1'b0;
    end
  end

  // The pending flag leaves the core domain in the same cycle as the
  // acknowledge and arrives at most one cycle after it, when sent has just
  // fallen, so COMMIT_BUSY never drops between the two.
  assign handshake_busy = stored || sent;
  assign status_busy = stored || sent || pending_sync;

  // request toggle into the core domain
  ilr_sync #(.WIDTH(1)) u_sync_request (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // The seen copy follows the toggle in reset too, so that a toggle cleared
  // by either reset never looks like a new commit.
  always_ff @(posedge core_clk) begin
    request_seen <= request_sync;
  end

  assign capture = (request_sync != request_seen) && !core_rst && !hrst_core;

  // pending configuration
  ilr_icg u_icg_pending (
    .clk     (core_clk),
    .en      (capture && shadow_flags[0]),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    cfg_pending <= shadow_cfg;
  end

  // A capture at the edge of a take keeps the flag, because the picture
  // took the older configuration at that edge.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_pending_valid <= 1'b0;
    end else if (capture && shadow_flags[0]) begin
      cfg_pending_valid <= 1'b1;
    end else if (cfg_take) begin
      cfg_pending_valid <= 1'b0;
    end
  end

  // error clear pulse
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      err_clear <= 1'b0;
    end else begin
      err_clear <= capture && shadow_flags[1];
    end
  end

endmodule
