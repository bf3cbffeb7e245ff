// Request intake of one core

module ilr_req
  import ilr_pkg::*;
#(
  parameter bit CORE = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic [11:0] req_x,
  input  logic [11:0] req_y,
  input  logic [4:0]  req_w,
  input  logic [4:0]  req_h,
  input  logic [1:0]  req_plane,
  input  logic        req_last,
  output logic        req_ready,

  // picture state from the row tracker
  input  logic [1:0]  core_pic,
  input  logic        core_started,
  input  cfg_t        ctx_cfg [2],
  input  logic [10:0] ctx_luma_rows [2],
  input  logic [9:0]  ctx_chroma_rows [2],
  input  logic        ctx_closed [2],
  input  logic        busy,
  input  logic [10:0] held_luma [2],
  input  logic [9:0]  held_chroma [2],

  // presented request
  output logic        present,
  output logic        startable,
  output logic [11:0] head_x,
  output logic [11:0] head_y,
  output logic [4:0]  head_w,
  output logic [4:0]  head_rows,
  output logic [1:0]  head_plane,
  output logic        head_last,
  output logic        head_ctx,
  output logic [8:0]  head_band,
  output logic        head_zero,
  input  logic        accept,

  // error pulses, one per accepted request
  output logic        err_request,
  output logic        err_chroma_height,
  output logic        err_band
);

  logic        port_valid;
  logic [11:0] port_x;
  logic [11:0] port_y;
  logic [4:0]  port_w;
  logic [4:0]  port_h;
  logic [1:0]  port_plane;
  logic        port_last;
  logic        stale;
  logic [1:0]  pic_seen;
  logic        steady;
  cfg_t        cfg;
  logic        enabled;

  logic        luma;
  logic [4:0]  served_w;
  logic [4:0]  served_h;
  logic [12:0] last_line;

  logic        s1_valid;
  logic        s1_luma;
  logic [12:0] s1_line;
  logic [15:0] s1_scale;
  logic signed [9:0] s1_offset;
  logic [10:0] s1_height;
  logic        s1_cross;
  logic        s1_err_request;
  logic        s1_err_chroma;

  logic        s2_valid;
  logic        s2_luma;
  logic        s2_ctx;
  logic [22:0] s2_low;
  logic [21:0] s2_high;
  logic signed [9:0] s2_offset;
  logic [10:0] s2_height;

  logic        s3_valid;
  logic        s3_luma;
  logic        s3_ctx;
  logic signed [14:0] s3_row;
  logic [10:0] s3_height;

  logic signed [31:0] position;
  logic [10:0] written;
  logic        rows_written;

  logic [8:0]  band_high;
  logic        band_seen;

  localparam logic [3:0] SETTLE_CYCLES = 4'd10;

  logic [3:0]  settle;
  logic [11:0] luma_end;
  logic [11:0] chroma_end;
  logic [11:0] luma_by_chroma;
  logic [11:0] chroma_by_luma;
  logic [11:0] row_end;
  logic        unservable;

  logic        port_clk;
  logic        head_clk;
  logic        product_clk;
  logic        row_clk;
  logic        band_clk;

  // capture the port
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= req_valid;
    end
  end

  // Stage 1 reads the port registers only in a cycle of port_valid or
  // startable, which req_valid and s3_valid give one cycle ahead. req_valid
  // comes straight from its port, and its 340 ps budget leaves the gate
  // about 400 ps.
  ilr_icg u_gate_port (
    .clk     (clk),
    .en      (req_valid || s3_valid),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_x <= req_x;
    port_y <= req_y;
    port_w <= req_w;
    port_h <= req_h;
    port_plane <= req_plane;
    port_last <= req_last;
  end

  // The port register still holds the accepted request in the cycle after
  // the accept, so that cycle is skipped.
  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready <= 1'b0;
      stale <= 1'b0;
      pic_seen <= '0;
    end else begin
      req_ready <= accept;
      stale <= req_ready;
      pic_seen <= core_pic;
    end
  end

  // select the picture context
  assign cfg = ctx_cfg[core_pic[0]];
  assign enabled = CORE ? cfg.el1_en : cfg.el0_en;
  assign steady = port_valid && !stale && !req_ready && core_started && enabled &&
                  (core_pic == pic_seen);

  // apply the served-size rules
  assign luma = (port_plane == PLANE_Y) || (port_plane == 2'd3);

  always_comb begin
    if (port_w == 5'd0) begin
      served_w = 5'd1;
    end else if (port_w > 5'd16) begin
      served_w = 5'd16;
    end else begin
      served_w = port_w;
    end

    if (port_h == 5'd0) begin
      served_h = 5'd1;
    end else if (!luma && port_h > 5'd8) begin
      served_h = 5'd8;
    end else if (port_h > 5'd16) begin
      served_h = 5'd16;
    end else begin
      served_h = port_h;
    end
  end

  assign last_line = {1'b0, port_y} + 13'(served_h) - 13'd1;

  // stage 1: served block, band and row parameters
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= steady;
    end
  end

  // Stage 1 is read only in the cycle after a steady port or after an
  // accept, and both need port_valid or startable in the cycle before.
  ilr_icg u_gate_head (
    .clk     (clk),
    .en      (port_valid || startable),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_x <= port_x;
    head_y <= port_y;
    head_w <= served_w;
    head_rows <= served_h;
    head_plane <= luma ? PLANE_Y : port_plane;
    head_last <= port_last;
    head_ctx <= core_pic[0];
    head_band <= luma ? {1'b0, port_y[11:4]} : port_y[11:3];
    s1_luma <= luma;
    s1_line <= last_line;
    s1_scale <= cfg.scale_y;
    s1_offset <= luma ? 10'($signed(cfg.off_ly)) + 10'sd64 : 10'($signed(cfg.off_cy)) + 10'sd32;
    s1_height <= luma ? cfg.height : {1'b0, cfg.height[10:1]};
    s1_cross <= luma ? (last_line[12:4] != {1'b0, port_y[11:4]}) :
                       (last_line[12:3] != {1'b0, port_y[11:3]});
    s1_err_request <= (port_w == 5'd0) || (port_w > 5'd16) || (port_h == 5'd0) ||
                      (port_h > 5'd16) || (port_plane == 2'd3);
    s1_err_chroma <= !luma && (port_h > 5'd8);
  end

  assign present = s1_valid;

  // stage 2: product of the last line and the row scale, in two halves
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && steady;
    end
  end

  ilr_icg u_gate_product (
    .clk     (clk),
    .en      (s1_valid),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    s2_luma <= s1_luma;
    s2_ctx <= head_ctx;
    s2_low <= s1_line[6:0] * s1_scale;
    s2_high <= s1_line[12:7] * s1_scale;
    s2_offset <= s1_offset;
    s2_height <= s1_height;
  end

  // stage 3: last window row, before clamping
  // With P the product, ref + 4 = floor((P + 2048 + 4096 * O) / 65536), where
  // the offset O already carries the +4 (luma) or +2 (chroma) rows below the
  // reference row, in 1/16 sample.
  assign position = $signed({3'b000, s2_high, 7'b0000000}) + $signed({9'b000000000, s2_low}) +
                    (32'(s2_offset) <<< 12) + 32'sd2048;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && steady;
    end
  end

  ilr_icg u_gate_row (
    .clk     (clk),
    .en      (s2_valid),
    .test_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    s3_luma <= s2_luma;
    s3_ctx <= s2_ctx;
    s3_row <= 15'(position >>> 16);
    s3_height <= s2_height;
  end

  // stage 4: compare the clamped row with the rows written
  assign written = s3_luma ? ctx_luma_rows[s3_ctx] : {1'b0, ctx_chroma_rows[s3_ctx]};

  always_comb begin
    if (s3_row < 0) begin
      rows_written = (written != 11'd0);
    end else if (s3_row >= $signed({4'b0000, s3_height})) begin
      rows_written = (written == s3_height);
    end else begin
      rows_written = (s3_row[10:0] < written);
    end
  end

  // Count the cycles in which the request is presented with no block of this
  // core reading, up to ten. The port gate runs in each of them, and in the
  // cycle before a request is presented, which clears the count.
  always_ff @(posedge port_clk) begin
    if (present && !busy) begin
      if (settle != SETTLE_CYCLES) begin
        settle <= settle + 4'd1;
      end
    end else begin
      settle <= '0;
    end
  end

  // First rows that the base cannot write while this core holds its band:
  // a whole buffer below the core's first held row of the plane, or, in the
  // base order of two luma rows and then one Cb and one Cr row, a row that
  // follows the other plane's first such row (luma row 2c + 2 follows chroma
  // row c, chroma row c follows luma row 2c + 1).
  assign luma_end = {1'b0, held_luma[s3_ctx]} + 12'(LUMA_ROWS);
  assign chroma_end = {2'b00, held_chroma[s3_ctx]} + 12'(CHROMA_ROWS);
  assign luma_by_chroma = {chroma_end[10:0], 1'b0} + 12'd2;
  assign chroma_by_luma = {1'b0, luma_end[11:1]};

  always_comb begin
    if (s3_luma) begin
      row_end = (luma_end < luma_by_chroma) ? luma_end : luma_by_chroma;
    end else begin
      row_end = (chroma_end < chroma_by_luma) ? chroma_end : chroma_by_luma;
    end
  end

  // Answer with zeros a crossing request whose clamped last window row is
  // such a row, since it could never be written. The held rows follow the
  // core's band up to nine cycles late, so the rule waits for ten quiet
  // cycles.
  assign unservable = s1_cross && (settle == SETTLE_CYCLES) && (s3_row >= $signed({3'b000, row_end})) &&
                      ({1'b0, s3_height} > row_end);

  // keep the zero decision beside the head
  always_ff @(posedge head_clk) begin
    head_zero <= unservable;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      startable <= 1'b0;
    end else begin
      startable <= s3_valid && steady && (rows_written || ctx_closed[s3_ctx] || head_zero);
    end
  end

  // flag errors at the accept
  always_ff @(posedge clk) begin
    if (rst) begin
      err_request <= 1'b0;
      err_chroma_height <= 1'b0;
      err_band <= 1'b0;
      band_seen <= 1'b0;
    end else begin
      err_request <= req_ready && s1_err_request;
      err_chroma_height <= req_ready && s1_err_chroma;
      err_band <= req_ready && (s1_cross || (band_seen && head_band < band_high));
      if (core_pic != pic_seen) begin
        band_seen <= 1'b0;
      end else if (req_ready) begin
        band_seen <= !head_last;
      end
    end
  end

  // keep the highest band of the picture
  ilr_icg u_gate_band (
    .clk     (clk),
    .en      (rst || req_ready),
    .test_en (scan_en),
    .gclk    (band_clk)
  );

  always_ff @(posedge band_clk) begin
    if (rst) begin
      band_high <= '0;
    end else if (core_pic == pic_seen && req_ready && (!band_seen || head_band > band_high)) begin
      band_high <= head_band;
    end
  end

endmodule
