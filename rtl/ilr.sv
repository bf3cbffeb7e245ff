// Inter-layer reference resampler

module ilr
  import ilr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // base layer stream and credits
  input  logic [63:0] bl_tdata,
  input  logic [3:0]  bl_tuser,
  input  logic        bl_tlast,
  input  logic        bl_tvalid,
  output logic        bl_tready,
  output logic        bl_credit_luma,
  output logic        bl_credit_chroma,

  // enhancement core 0
  input  logic        el0_req_valid,
  output logic        el0_req_ready,
  input  logic [11:0] el0_req_x,
  input  logic [11:0] el0_req_y,
  input  logic [4:0]  el0_req_w,
  input  logic [4:0]  el0_req_h,
  input  logic [1:0]  el0_req_plane,
  input  logic        el0_req_last,
  output logic [63:0] el0_tdata,
  output logic        el0_tlast,
  output logic        el0_tvalid,
  input  logic        el0_tready,

  // enhancement core 1
  input  logic        el1_req_valid,
  output logic        el1_req_ready,
  input  logic [11:0] el1_req_x,
  input  logic [11:0] el1_req_y,
  input  logic [4:0]  el1_req_w,
  input  logic [4:0]  el1_req_h,
  input  logic [1:0]  el1_req_plane,
  input  logic        el1_req_last,
  output logic [63:0] el1_tdata,
  output logic        el1_tlast,
  output logic        el1_tvalid,
  input  logic        el1_tready,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // scan, stitched in layout
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic [3:0]  core_rst;
  logic        hrst;
  logic        hrst_delayed;
  logic        core_rst_hclk;
  logic        hrst_core;

  // configuration
  cfg_t        cfg;
  logic        commit_valid;
  logic [1:0]  commit_flags;
  logic        handshake_busy;
  logic        status_busy;
  logic [4:0]  status_errors;
  logic        cfg_pending_valid;
  cfg_t        cfg_pending;
  logic        cfg_take;
  logic        err_clear;
  logic [4:0]  err_flags;

  // base side
  logic        pic_request;
  logic [4:0]  pic_luma_base;
  logic [3:0]  pic_chroma_base;
  logic        pic_grant;
  logic        base_ctx;
  logic        release_luma;
  logic        release_chroma;
  logic        return_luma;
  logic        return_chroma;
  logic        row_written;
  logic [1:0]  row_plane;
  logic        row_ctx;
  logic        wr_valid;
  logic [3:0]  wr_bank;
  logic [7:0]  wr_addr;
  logic [WORD_BITS-1:0] wr_data;
  logic        wr_ready;
  logic        err_base_row;

  // picture contexts
  cfg_t        ctx_cfg [2];
  logic [4:0]  ctx_luma_base [2];
  logic [3:0]  ctx_chroma_base [2];
  logic [10:0] ctx_luma_rows [2];
  logic [9:0]  ctx_chroma_rows [2];
  logic        ctx_closed [2];
  logic [10:0] held_luma [2][2];
  logic [9:0]  held_chroma [2][2];

  // requests, one entry per core
  logic        req_valid [2];
  logic [11:0] req_x [2];
  logic [11:0] req_y [2];
  logic [4:0]  req_w [2];
  logic [4:0]  req_h [2];
  logic [1:0]  req_plane [2];
  logic        req_last [2];
  logic        req_ready [2];
  logic [1:0]  core_pic [2];
  logic        core_started [2];
  logic        present [2];
  logic        startable [2];
  logic [11:0] head_x [2];
  logic [11:0] head_y [2];
  logic [4:0]  head_w [2];
  logic [4:0]  head_rows [2];
  logic [1:0]  head_plane [2];
  logic        head_last [2];
  logic        head_ctx [2];
  logic [8:0]  head_band [2];
  logic        head_zero [2];
  logic        block_zero [2];
  logic        accept [2];
  logic        err_request [2];
  logic        err_chroma_height [2];
  logic        err_band [2];

  // scheduler and output streams
  logic [5:0]  free_beats [2];
  logic        reserve [2];
  logic [4:0]  reserve_rows;
  logic        tail_busy [2];
  logic        tail_ctx [2];
  logic [8:0]  tail_band [2];
  logic        block_busy [2];
  logic        block_ctx [2];
  logic [8:0]  block_band [2];
  logic        busy [2];
  logic        walk_start;
  walk_t       walk;
  logic        walk_zero;
  logic        beat_valid;
  beat_t       beat;
  logic [63:0] out_tdata [2];
  logic        out_tlast [2];
  logic        out_tvalid [2];
  logic        out_tready [2];

  // walk datapath
  logic [BANKS-1:0]         rd_first_sel;
  logic [RAM_ADDR_BITS-1:0] rd_first_addr;
  logic [BANKS-1:0]         rd_second_sel;
  logic [RAM_ADDR_BITS-1:0] rd_second_addr;
  logic [WORD_BITS-1:0]     rd_north_first;
  logic [WORD_BITS-1:0]     rd_south_first;
  logic [(LANES+6)*SAMPLE_BITS-1:0] rd_north_second;
  logic [(LANES+6)*SAMPLE_BITS-1:0] rd_south_second;
  logic                     align_read;
  logic [4:0]               align_shift;
  logic [LANES-1:0][7:0][3:0] align_index;
  logic [LANES-1:0][7:0][SAMPLE_BITS-1:0] window;
  logic                     lane_hload;
  logic [LANES-1:0][3:0]    lane_hphase;
  logic                     lane_hchroma;
  logic                     lane_hvalid;
  logic                     lane_hcopy;
  logic                     lane_rvalid;
  logic [3:0]               lane_rphase;
  logic                     lane_rchroma;
  logic [2:0]               lane_rlanes;
  logic [LANES-1:0][SAMPLE_BITS-1:0] lane_sample;

  // Lane vectors at the largest lane count, so that every lane instance
  // keeps its fixed name; at three lanes the fourth has no reader and
  // synthesis drops it.
  logic [MAX_LANES-1:0][7:0][SAMPLE_BITS-1:0] lane_window;
  logic [MAX_LANES-1:0][3:0]                  lane_phase;
  logic [MAX_LANES-1:0][SAMPLE_BITS-1:0]      lane_out;

  // ------------------------------------------------------------------
  // resets, configuration and crossing
  // ------------------------------------------------------------------
  ilr_rst #(.COPIES(4)) u_rst (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .core_rst      (core_rst),
    .hrst          (hrst),
    .hrst_delayed  (hrst_delayed),
    .core_rst_hclk (core_rst_hclk),
    .hrst_core     (hrst_core)
  );

  ilr_ahb #(.LANES(LANES)) u_ahb (
    .hclk           (hclk),
    .hrst           (hrst),
    .scan_en        (scan_en),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .cfg            (cfg),
    .commit_valid   (commit_valid),
    .commit_flags   (commit_flags),
    .handshake_busy (handshake_busy),
    .status_busy    (status_busy),
    .status_errors  (status_errors)
  );

  ilr_cdc u_cdc (
    .hclk              (hclk),
    .hrst              (hrst),
    .hrst_delayed      (hrst_delayed),
    .core_rst_hclk     (core_rst_hclk),
    .scan_en           (scan_en),
    .commit_valid      (commit_valid),
    .commit_flags      (commit_flags),
    .cfg               (cfg),
    .handshake_busy    (handshake_busy),
    .status_busy       (status_busy),
    .status_errors     (status_errors),
    .core_clk          (core_clk),
    .core_rst          (core_rst[0]),
    .hrst_core         (hrst_core),
    .cfg_pending_valid (cfg_pending_valid),
    .cfg_pending       (cfg_pending),
    .cfg_take          (cfg_take),
    .err_clear         (err_clear),
    .err_flags         (err_flags)
  );

  // collect sticky errors
  // A rule break in the cycle of a clear is kept, so that no error is lost.
  // The ERR_BAND pulse of an accepted request comes two cycles after the
  // accept, when the scheduler already holds the zero flag of its block.
  always_ff @(posedge core_clk) begin
    if (core_rst[0]) begin
      err_flags <= '0;
    end else begin
      err_flags <= (err_clear ? 5'd0 : err_flags) |
                   ((5'(err_chroma_height[0] || err_chroma_height[1])) << ERR_CHROMA_HEIGHT) |
                   ((5'(err_band[0] || err_band[1])) << ERR_BAND) |
                   ((5'(err_base_row)) << ERR_BASE_ROW) |
                   ((5'(err_request[0] || err_request[1])) << ERR_REQUEST) |
                   ((5'((err_band[0] && block_zero[0]) || (err_band[1] && block_zero[1]))) << ERR_ZERO);
    end
  end

  // ------------------------------------------------------------------
  // base side
  // ------------------------------------------------------------------
  ilr_packer u_packer (
    .clk             (core_clk),
    .rst             (core_rst[1]),
    .scan_en         (scan_en),
    .bl_tdata        (bl_tdata),
    .bl_tuser        (bl_tuser),
    .bl_tlast        (bl_tlast),
    .bl_tvalid       (bl_tvalid),
    .bl_tready       (bl_tready),
    .pic_request     (pic_request),
    .pic_luma_base   (pic_luma_base),
    .pic_chroma_base (pic_chroma_base),
    .pic_grant       (pic_grant),
    .base_ctx        (base_ctx),
    .ctx_cfg         (ctx_cfg),
    .release_luma    (release_luma),
    .release_chroma  (release_chroma),
    .return_luma     (return_luma),
    .return_chroma   (return_chroma),
    .row_written     (row_written),
    .row_plane       (row_plane),
    .row_ctx         (row_ctx),
    .wr_valid        (wr_valid),
    .wr_bank         (wr_bank),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_ready        (wr_ready),
    .err_base_row    (err_base_row)
  );

  ilr_rowtrack u_rowtrack (
    .clk               (core_clk),
    .rst               (core_rst[0]),
    .scan_en           (scan_en),
    .cfg_pending_valid (cfg_pending_valid),
    .cfg_pending       (cfg_pending),
    .cfg_take          (cfg_take),
    .pic_request       (pic_request),
    .pic_luma_base     (pic_luma_base),
    .pic_chroma_base   (pic_chroma_base),
    .pic_grant         (pic_grant),
    .base_ctx          (base_ctx),
    .row_written       (row_written),
    .row_plane         (row_plane),
    .row_ctx           (row_ctx),
    .release_luma      (release_luma),
    .release_chroma    (release_chroma),
    .return_luma       (return_luma),
    .return_chroma     (return_chroma),
    .credit_luma       (bl_credit_luma),
    .credit_chroma     (bl_credit_chroma),
    .present           (present),
    .head_band         (head_band),
    .head_last         (head_last),
    .req_ready         (req_ready),
    .tail_busy         (tail_busy),
    .tail_ctx          (tail_ctx),
    .tail_band         (tail_band),
    .block_busy        (block_busy),
    .block_ctx         (block_ctx),
    .block_band        (block_band),
    .core_pic          (core_pic),
    .core_started      (core_started),
    .ctx_cfg           (ctx_cfg),
    .ctx_luma_base     (ctx_luma_base),
    .ctx_chroma_base   (ctx_chroma_base),
    .ctx_luma_rows     (ctx_luma_rows),
    .ctx_chroma_rows   (ctx_chroma_rows),
    .ctx_closed        (ctx_closed),
    .held_luma         (held_luma),
    .held_chroma       (held_chroma)
  );

  // ------------------------------------------------------------------
  // enhancement side
  // ------------------------------------------------------------------
  assign req_valid[0] = el0_req_valid;
  assign req_x[0] = el0_req_x;
  assign req_y[0] = el0_req_y;
  assign req_w[0] = el0_req_w;
  assign req_h[0] = el0_req_h;
  assign req_plane[0] = el0_req_plane;
  assign req_last[0] = el0_req_last;
  assign el0_req_ready = req_ready[0];

  assign req_valid[1] = el1_req_valid;
  assign req_x[1] = el1_req_x;
  assign req_y[1] = el1_req_y;
  assign req_w[1] = el1_req_w;
  assign req_h[1] = el1_req_h;
  assign req_plane[1] = el1_req_plane;
  assign req_last[1] = el1_req_last;
  assign el1_req_ready = req_ready[1];

  assign busy[0] = tail_busy[0] || block_busy[0];
  assign busy[1] = tail_busy[1] || block_busy[1];

  ilr_req #(.CORE(1'b0)) u_req_0 (
    .clk               (core_clk),
    .rst               (core_rst[3]),
    .scan_en           (scan_en),
    .req_valid         (req_valid[0]),
    .req_x             (req_x[0]),
    .req_y             (req_y[0]),
    .req_w             (req_w[0]),
    .req_h             (req_h[0]),
    .req_plane         (req_plane[0]),
    .req_last          (req_last[0]),
    .req_ready         (req_ready[0]),
    .core_pic          (core_pic[0]),
    .core_started      (core_started[0]),
    .ctx_cfg           (ctx_cfg),
    .ctx_luma_rows     (ctx_luma_rows),
    .ctx_chroma_rows   (ctx_chroma_rows),
    .ctx_closed        (ctx_closed),
    .busy              (busy[0]),
    .held_luma         ('{held_luma[0][0], held_luma[1][0]}),
    .held_chroma       ('{held_chroma[0][0], held_chroma[1][0]}),
    .present           (present[0]),
    .startable         (startable[0]),
    .head_x            (head_x[0]),
    .head_y            (head_y[0]),
    .head_w            (head_w[0]),
    .head_rows         (head_rows[0]),
    .head_plane        (head_plane[0]),
    .head_last         (head_last[0]),
    .head_ctx          (head_ctx[0]),
    .head_band         (head_band[0]),
    .head_zero         (head_zero[0]),
    .accept            (accept[0]),
    .err_request       (err_request[0]),
    .err_chroma_height (err_chroma_height[0]),
    .err_band          (err_band[0])
  );

  ilr_req #(.CORE(1'b1)) u_req_1 (
    .clk               (core_clk),
    .rst               (core_rst[3]),
    .scan_en           (scan_en),
    .req_valid         (req_valid[1]),
    .req_x             (req_x[1]),
    .req_y             (req_y[1]),
    .req_w             (req_w[1]),
    .req_h             (req_h[1]),
    .req_plane         (req_plane[1]),
    .req_last          (req_last[1]),
    .req_ready         (req_ready[1]),
    .core_pic          (core_pic[1]),
    .core_started      (core_started[1]),
    .ctx_cfg           (ctx_cfg),
    .ctx_luma_rows     (ctx_luma_rows),
    .ctx_chroma_rows   (ctx_chroma_rows),
    .ctx_closed        (ctx_closed),
    .busy              (busy[1]),
    .held_luma         ('{held_luma[0][1], held_luma[1][1]}),
    .held_chroma       ('{held_chroma[0][1], held_chroma[1][1]}),
    .present           (present[1]),
    .startable         (startable[1]),
    .head_x            (head_x[1]),
    .head_y            (head_y[1]),
    .head_w            (head_w[1]),
    .head_rows         (head_rows[1]),
    .head_plane        (head_plane[1]),
    .head_last         (head_last[1]),
    .head_ctx          (head_ctx[1]),
    .head_band         (head_band[1]),
    .head_zero         (head_zero[1]),
    .accept            (accept[1]),
    .err_request       (err_request[1]),
    .err_chroma_height (err_chroma_height[1]),
    .err_band          (err_band[1])
  );

  ilr_sched #(.LANES(LANES)) u_sched (
    .clk             (core_clk),
    .rst             (core_rst[0]),
    .scan_en         (scan_en),
    .startable       (startable),
    .head_x          (head_x),
    .head_y          (head_y),
    .head_w          (head_w),
    .head_rows       (head_rows),
    .head_plane      (head_plane),
    .head_ctx        (head_ctx),
    .head_band       (head_band),
    .head_zero       (head_zero),
    .accept          (accept),
    .free_beats      (free_beats),
    .reserve         (reserve),
    .reserve_rows    (reserve_rows),
    .ctx_cfg         (ctx_cfg),
    .ctx_luma_base   (ctx_luma_base),
    .ctx_chroma_base (ctx_chroma_base),
    .tail_busy       (tail_busy),
    .tail_ctx        (tail_ctx),
    .tail_band       (tail_band),
    .block_busy      (block_busy),
    .block_ctx       (block_ctx),
    .block_band      (block_band),
    .block_zero      (block_zero),
    .walk_start      (walk_start),
    .walk            (walk),
    .walk_zero       (walk_zero)
  );

  assign out_tready[0] = el0_tready;
  assign el0_tdata = out_tdata[0];
  assign el0_tlast = out_tlast[0];
  assign el0_tvalid = out_tvalid[0];

  assign out_tready[1] = el1_tready;
  assign el1_tdata = out_tdata[1];
  assign el1_tlast = out_tlast[1];
  assign el1_tvalid = out_tvalid[1];

  ilr_out #(.LANES(LANES), .CORE(1'b0)) u_out_0 (
    .clk          (core_clk),
    .rst          (core_rst[3]),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat         (beat),
    .reserve      (reserve[0]),
    .reserve_rows (reserve_rows),
    .free_beats   (free_beats[0]),
    .tdata        (out_tdata[0]),
    .tlast        (out_tlast[0]),
    .tvalid       (out_tvalid[0]),
    .tready       (out_tready[0])
  );

  ilr_out #(.LANES(LANES), .CORE(1'b1)) u_out_1 (
    .clk          (core_clk),
    .rst          (core_rst[3]),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat         (beat),
    .reserve      (reserve[1]),
    .reserve_rows (reserve_rows),
    .free_beats   (free_beats[1]),
    .tdata        (out_tdata[1]),
    .tlast        (out_tlast[1]),
    .tvalid       (out_tvalid[1]),
    .tready       (out_tready[1])
  );

  // ------------------------------------------------------------------
  // walk datapath
  // ------------------------------------------------------------------
  ilr_posgen #(.LANES(LANES)) u_posgen (
    .clk            (core_clk),
    .rst            (core_rst[2]),
    .scan_en        (scan_en),
    .walk_start     (walk_start),
    .walk           (walk),
    .walk_zero      (walk_zero),
    .rd_first_sel   (rd_first_sel),
    .rd_first_addr  (rd_first_addr),
    .rd_second_sel  (rd_second_sel),
    .rd_second_addr (rd_second_addr),
    .align_read     (align_read),
    .align_shift    (align_shift),
    .align_index    (align_index),
    .lane_hload     (lane_hload),
    .lane_hphase    (lane_hphase),
    .lane_hchroma   (lane_hchroma),
    .lane_hvalid    (lane_hvalid),
    .lane_hcopy     (lane_hcopy),
    .lane_rvalid    (lane_rvalid),
    .lane_rphase    (lane_rphase),
    .lane_rchroma   (lane_rchroma),
    .lane_rlanes    (lane_rlanes),
    .lane_sample    (lane_sample),
    .beat_valid     (beat_valid),
    .beat           (beat)
  );

  ilr_linebuf #(.LANES(LANES)) u_linebuf (
    .clk             (core_clk),
    .rst             (core_rst[1]),
    .scan_en         (scan_en),
    .rd_first_sel    (rd_first_sel),
    .rd_first_addr   (rd_first_addr),
    .rd_second_sel   (rd_second_sel),
    .rd_second_addr  (rd_second_addr),
    .wr_valid        (wr_valid),
    .wr_bank         (wr_bank),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_ready        (wr_ready),
    .rd_north_first  (rd_north_first),
    .rd_north_second (rd_north_second),
    .rd_south_first  (rd_south_first),
    .rd_south_second (rd_south_second)
  );

  ilr_aligner #(.LANES(LANES)) u_aligner (
    .clk             (core_clk),
    .rst             (core_rst[2]),
    .scan_en         (scan_en),
    .rd_north_first  (rd_north_first),
    .rd_south_first  (rd_south_first),
    .rd_north_second (rd_north_second),
    .rd_south_second (rd_south_second),
    .align_read      (align_read),
    .align_shift     (align_shift),
    .align_index     (align_index),
    .window          (window)
  );

  // widen the lane vectors
  always_comb begin
    lane_window = '0;
    lane_phase = '0;
    lane_window[LANES-1:0] = window;
    lane_phase[LANES-1:0] = lane_hphase;
  end

  assign lane_sample = lane_out[LANES-1:0];

  ilr_lane #(.LANE(0)) u_lane_0 (
    .clk     (core_clk),
    .rst     (core_rst[2]),
    .scan_en (scan_en),
    .window  (lane_window[0]),
    .hload   (lane_hload),
    .hphase  (lane_phase[0]),
    .hchroma (lane_hchroma),
    .hvalid  (lane_hvalid),
    .hcopy   (lane_hcopy),
    .rvalid  (lane_rvalid),
    .rphase  (lane_rphase),
    .rchroma (lane_rchroma),
    .rlanes  (lane_rlanes),
    .sample  (lane_out[0])
  );

  ilr_lane #(.LANE(1)) u_lane_1 (
    .clk     (core_clk),
    .rst     (core_rst[2]),
    .scan_en (scan_en),
    .window  (lane_window[1]),
    .hload   (lane_hload),
    .hphase  (lane_phase[1]),
    .hchroma (lane_hchroma),
    .hvalid  (lane_hvalid),
    .hcopy   (lane_hcopy),
    .rvalid  (lane_rvalid),
    .rphase  (lane_rphase),
    .rchroma (lane_rchroma),
    .rlanes  (lane_rlanes),
    .sample  (lane_out[1])
  );

  ilr_lane #(.LANE(2)) u_lane_2 (
    .clk     (core_clk),
    .rst     (core_rst[2]),
    .scan_en (scan_en),
    .window  (lane_window[2]),
    .hload   (lane_hload),
    .hphase  (lane_phase[2]),
    .hchroma (lane_hchroma),
    .hvalid  (lane_hvalid),
    .hcopy   (lane_hcopy),
    .rvalid  (lane_rvalid),
    .rphase  (lane_rphase),
    .rchroma (lane_rchroma),
    .rlanes  (lane_rlanes),
    .sample  (lane_out[2])
  );

  ilr_lane #(.LANE(3)) u_lane_3 (
    .clk     (core_clk),
    .rst     (core_rst[2]),
    .scan_en (scan_en),
    .window  (lane_window[3]),
    .hload   (lane_hload),
    .hphase  (lane_phase[3]),
    .hchroma (lane_hchroma),
    .hvalid  (lane_hvalid),
    .hcopy   (lane_hcopy),
    .rvalid  (lane_rvalid),
    .rphase  (lane_rphase),
    .rchroma (lane_rchroma),
    .rlanes  (lane_rlanes),
    .sample  (lane_out[3])
  );

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
