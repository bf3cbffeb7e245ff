// Row tracker and picture contexts

module ilr_rowtrack
  import ilr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // configuration from the crossing
  input  logic        cfg_pending_valid,
  input  cfg_t        cfg_pending,
  output logic        cfg_take,

  // base side
  input  logic        pic_request,
  input  logic [4:0]  pic_luma_base,
  input  logic [3:0]  pic_chroma_base,
  output logic        pic_grant,
  output logic        base_ctx,
  input  logic        row_written,
  input  logic [1:0]  row_plane,
  input  logic        row_ctx,
  output logic        release_luma,
  output logic        release_chroma,
  input  logic        return_luma,
  input  logic        return_chroma,
  output logic        credit_luma,
  output logic        credit_chroma,

  // enhancement side
  input  logic        present [2],
  input  logic [8:0]  head_band [2],
  input  logic        head_last [2],
  input  logic        req_ready [2],
  input  logic        tail_busy [2],
  input  logic        tail_ctx [2],
  input  logic [8:0]  tail_band [2],
  input  logic        block_busy [2],
  input  logic        block_ctx [2],
  input  logic [8:0]  block_band [2],
  output logic [1:0]  core_pic [2],
  output logic        core_started [2],

  // picture contexts
  output cfg_t        ctx_cfg [2],
  output logic [4:0]  ctx_luma_base [2],
  output logic [3:0]  ctx_chroma_base [2],
  output logic [10:0] ctx_luma_rows [2],
  output logic [9:0]  ctx_chroma_rows [2],
  output logic        ctx_closed [2],

  // first held row of each core in each context
  output logic [10:0] held_luma [2][2],
  output logic [9:0]  held_chroma [2][2]
);

  localparam logic [4:0] LUMA_CREDITS = 5'(LUMA_ROWS);
  localparam logic [3:0] CHROMA_CREDITS = 4'(CHROMA_ROWS);

  // contexts
  logic        allocated [2];
  logic [1:0]  ctx_pic [2];
  logic [9:0]  cb_rows [2];
  logic [9:0]  cr_rows [2];
  logic [10:0] luma_released [2];
  logic [9:0]  chroma_released [2];
  logic [9:0]  chroma_units [2];
  logic        units_closed [2];
  logic        luma_go_ctx [2];
  logic        chroma_go_ctx [2];
  logic        luma_done [2];
  logic        chroma_done [2];
  logic        leaving [2];
  logic        complete [2];
  logic        allocate_ctx [2];
  logic [1:0]  base_pic;
  logic        cfg_seen;
  logic        new_ctx;
  logic        allocate;

  // cores
  logic [8:0]  band [2];
  logic [1:0]  next_pic [2];
  logic        next_started [2];
  logic        enabled_here [2];
  logic        move [2];

  // hold pipeline
  logic [1:0]  pair;
  logic        a_ctx;
  logic        a_core;
  logic        a_zero;
  logic        a_hold;
  logic [8:0]  a_band;
  logic [15:0] a_scale;
  logic signed [9:0] a_luma_offset;
  logic signed [9:0] a_chroma_offset;
  logic [10:0] a_luma_top;
  logic [9:0]  a_chroma_top;
  logic        b_ctx;
  logic        b_core;
  logic        b_zero;
  logic        b_hold;
  logic [20:0] b_low;
  logic [19:0] b_high;
  logic signed [27:0] luma_sum;
  logic signed [27:0] chroma_sum;
  logic signed [9:0] b_luma_offset;
  logic signed [9:0] b_chroma_offset;
  logic [10:0] b_luma_top;
  logic [9:0]  b_chroma_top;
  logic        c_ctx;
  logic        c_core;
  logic        c_zero;
  logic        c_hold;
  logic        c_clear;
  logic signed [14:0] c_luma_row;
  logic signed [14:0] c_chroma_row;
  logic [10:0] c_luma_top;
  logic [9:0]  c_chroma_top;
  logic        hold [2][2];
  logic [10:0] hold_luma [2][2];
  logic [9:0]  hold_chroma [2][2];
  logic [10:0] luma_first [2][2];
  logic [9:0]  chroma_first [2][2];
  logic [10:0] luma_limit [2];
  logic [9:0]  chroma_limit [2];
  logic        a_pick_hold;
  logic [8:0]  a_pick_band;
  logic [1:0]  distance;
  cfg_t        pair_cfg;

  // release
  logic        luma_ptr;
  logic        chroma_ptr;
  logic [4:0]  luma_init;
  logic [3:0]  chroma_init;
  logic        luma_go;
  logic        chroma_go;
  logic [5:0]  luma_owed;
  logic [5:0]  chroma_owed;
  logic        luma_repay;
  logic        chroma_repay;

  // allocate a context at a picture start
  // The take acts at the allocation edge itself, so that a commit captured
  // at that edge stays pending for the next picture.
  assign new_ctx = !base_ctx;
  assign allocate = pic_request && !pic_grant && !allocated[new_ctx] &&
                    (cfg_pending_valid || cfg_seen);
  assign cfg_take = allocate && cfg_pending_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      pic_grant <= 1'b0;
      cfg_seen <= 1'b0;
      base_ctx <= 1'b1;
      base_pic <= 2'd3;
    end else begin
      pic_grant <= allocate;
      if (allocate) begin
        cfg_seen <= 1'b1;
        base_ctx <= new_ctx;
        base_pic <= base_pic + 2'd1;
      end
    end
  end

  for (genvar ctx = 0; ctx < 2; ctx++) begin : g_ctx
    logic        row_here;
    logic        rows_clk;
    logic        picture_clk;
    logic [10:0] luma_rows_q;
    logic [9:0]  cb_rows_q;
    logic [9:0]  cr_rows_q;
    logic [1:0]  pic_q;
    cfg_t        cfg_q;
    logic [4:0]  luma_base_q;
    logic [3:0]  chroma_base_q;

    assign allocate_ctx[ctx] = allocate && new_ctx == 1'(ctx);
    assign row_here = row_written && row_ctx == 1'(ctx);

    // A picture closes when all its rows are written, or when the next
    // picture starts before that.
    assign complete[ctx] = allocated[ctx] &&
                           (ctx_luma_rows[ctx] == ctx_cfg[ctx].height) &&
                           (cb_rows[ctx] == ctx_cfg[ctx].height[10:1]) &&
                           (cr_rows[ctx] == ctx_cfg[ctx].height[10:1]);

    assign luma_go_ctx[ctx] = allocated[ctx] &&
                              (luma_released[ctx] < ctx_luma_rows[ctx]) &&
                              (luma_released[ctx] < luma_limit[ctx]);
    assign chroma_go_ctx[ctx] = allocated[ctx] &&
                                (chroma_released[ctx] < chroma_units[ctx]) &&
                                (chroma_released[ctx] < chroma_limit[ctx]);
    assign luma_done[ctx] = ctx_closed[ctx] && (luma_released[ctx] == ctx_luma_rows[ctx]);
    assign chroma_done[ctx] = units_closed[ctx] && (chroma_released[ctx] == chroma_units[ctx]);

    // free the context once both cores have left it and its rows are out
    assign leaving[ctx] = allocated[ctx] && luma_done[ctx] && chroma_done[ctx] &&
                          core_pic[0] != ctx_pic[ctx] && core_pic[0] != ctx_pic[ctx] - 2'd1 &&
                          core_pic[1] != ctx_pic[ctx] && core_pic[1] != ctx_pic[ctx] - 2'd1 &&
                          !(tail_busy[0] && tail_ctx[0] == 1'(ctx)) &&
                          !(tail_busy[1] && tail_ctx[1] == 1'(ctx)) &&
                          !(block_busy[0] && block_ctx[0] == 1'(ctx)) &&
                          !(block_busy[1] && block_ctx[1] == 1'(ctx));

    always_ff @(posedge clk) begin
      if (rst) begin
        allocated[ctx] <= 1'b0;
        ctx_closed[ctx] <= 1'b0;
        ctx_chroma_rows[ctx] <= '0;
        chroma_units[ctx] <= '0;
        units_closed[ctx] <= 1'b0;
        luma_released[ctx] <= '0;
        chroma_released[ctx] <= '0;
      end else if (allocate_ctx[ctx]) begin
        allocated[ctx] <= 1'b1;
        ctx_closed[ctx] <= 1'b0;
        ctx_chroma_rows[ctx] <= '0;
        chroma_units[ctx] <= '0;
        units_closed[ctx] <= 1'b0;
        luma_released[ctx] <= '0;
        chroma_released[ctx] <= '0;
      end else begin
        if (leaving[ctx]) begin
          allocated[ctx] <= 1'b0;
        end
        if ((allocate && base_ctx == 1'(ctx)) || complete[ctx]) begin
          ctx_closed[ctx] <= 1'b1;
        end
        ctx_chroma_rows[ctx] <= (cb_rows[ctx] < cr_rows[ctx]) ? cb_rows[ctx] : cr_rows[ctx];

        // A chroma row is released once both halves are written; a closed
        // picture releases every row that either half reached. The count
        // and its closed flag are one snapshot, so that no context is done
        // before its last rows count.
        if (ctx_closed[ctx]) begin
          chroma_units[ctx] <= (cb_rows[ctx] > cr_rows[ctx]) ? cb_rows[ctx] : cr_rows[ctx];
        end else begin
          chroma_units[ctx] <= (cb_rows[ctx] < cr_rows[ctx]) ? cb_rows[ctx] : cr_rows[ctx];
        end
        units_closed[ctx] <= ctx_closed[ctx];
        if (luma_go && luma_ptr == 1'(ctx)) begin
          luma_released[ctx] <= luma_released[ctx] + 11'd1;
        end
        if (chroma_go && chroma_ptr == 1'(ctx)) begin
          chroma_released[ctx] <= chroma_released[ctx] + 10'd1;
        end
      end
    end

    // count the rows written
    ilr_icg u_gate_rows (
      .clk     (clk),
      .en      (rst || allocate_ctx[ctx] || row_here),
      .test_en (scan_en),
      .gclk    (rows_clk)
    );

    always_ff @(posedge rows_clk) begin
      if (rst || allocate_ctx[ctx]) begin
        luma_rows_q <= '0;
        cb_rows_q <= '0;
        cr_rows_q <= '0;
      end else if (row_here) begin
        case (row_plane)
          PLANE_Y: luma_rows_q <= luma_rows_q + 11'd1;
          PLANE_CB: cb_rows_q <= cb_rows_q + 10'd1;
          default: cr_rows_q <= cr_rows_q + 10'd1;
        endcase
      end
    end

    assign ctx_luma_rows[ctx] = luma_rows_q;
    assign cb_rows[ctx] = cb_rows_q;
    assign cr_rows[ctx] = cr_rows_q;

    // load the picture context at its allocation
    ilr_icg u_gate_picture (
      .clk     (clk),
      .en      (allocate_ctx[ctx]),
      .test_en (scan_en),
      .gclk    (picture_clk)
    );

    always_ff @(posedge picture_clk) begin
      pic_q <= base_pic + 2'd1;
      cfg_q <= cfg_pending_valid ? cfg_pending : ctx_cfg[base_ctx];
      luma_base_q <= pic_luma_base;
      chroma_base_q <= pic_chroma_base;
    end

    assign ctx_pic[ctx] = pic_q;
    assign ctx_cfg[ctx] = cfg_q;
    assign ctx_luma_base[ctx] = luma_base_q;
    assign ctx_chroma_base[ctx] = chroma_base_q;
  end

  // follow each core from picture to picture
  for (genvar core = 0; core < 2; core++) begin : g_core
    assign core_started[core] = allocated[core_pic[core][0]] &&
                                ctx_pic[core_pic[core][0]] == core_pic[core];
    assign next_pic[core] = core_pic[core] + 2'd1;
    assign next_started[core] = allocated[next_pic[core][0]] &&
                                ctx_pic[next_pic[core][0]] == next_pic[core];
    assign enabled_here[core] = core ? ctx_cfg[core_pic[core][0]].el1_en :
                                       ctx_cfg[core_pic[core][0]].el0_en;

    // A core disabled in its picture moves on as soon as the next one exists.
    assign move[core] = (req_ready[core] && head_last[core]) ||
                        (core_started[core] && !enabled_here[core] && next_started[core]);

    // Progress follows the oldest block still reading, then the presented
    // request, and never goes back within a picture.
    always_ff @(posedge clk) begin
      if (rst) begin
        core_pic[core] <= '0;
        band[core] <= '0;
      end else if (move[core]) begin
        core_pic[core] <= next_pic[core];
        band[core] <= '0;
      end else if (core_started[core]) begin
        if (tail_busy[core]) begin
          if (tail_ctx[core] == core_pic[core][0] && tail_band[core] > band[core]) begin
            band[core] <= tail_band[core];
          end
        end else if (block_busy[core]) begin
          if (block_ctx[core] == core_pic[core][0] && block_band[core] > band[core]) begin
            band[core] <= block_band[core];
          end
        end else if (present[core] && head_band[core] > band[core]) begin
          band[core] <= head_band[core];
        end
      end
    end
  end

  // first held row of each core in each context, one pair a cycle
  // The four pairs share one multiplier; a held row appears at most nine
  // cycles late, which is safe because a context is held whole from its
  // allocation and progress only moves rows down.
  assign pair_cfg = ctx_cfg[pair[1]];
  assign distance = ctx_pic[pair[1]] - core_pic[pair[0]];

  always_comb begin
    a_pick_hold = 1'b0;
    a_pick_band = '0;
    if (!(pair[0] ? pair_cfg.el1_en : pair_cfg.el0_en)) begin
      a_pick_hold = 1'b0;
    end else if (distance == 2'd0) begin
      a_pick_hold = 1'b1;
      a_pick_band = band[pair[0]];
    end else if (distance == 2'd1) begin
      a_pick_hold = 1'b1;
    end else if (tail_busy[pair[0]] && tail_ctx[pair[0]] == pair[1]) begin
      a_pick_hold = 1'b1;
      a_pick_band = tail_band[pair[0]];
    end else if (block_busy[pair[0]] && block_ctx[pair[0]] == pair[1]) begin
      a_pick_hold = 1'b1;
      a_pick_band = block_band[pair[0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair <= '0;
    end else begin
      pair <= pair + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    a_ctx <= pair[1];
    a_core <= pair[0];
    a_zero <= !allocated[pair[1]];
    a_hold <= !allocated[pair[1]] || a_pick_hold;
    a_band <= a_pick_band;
    a_scale <= pair_cfg.scale_y;
    a_luma_offset <= 10'($signed(pair_cfg.off_ly)) - 10'sd48;
    a_chroma_offset <= 10'($signed(pair_cfg.off_cy)) - 10'sd16;
    a_luma_top <= pair_cfg.height - 11'd1;
    a_chroma_top <= pair_cfg.height[10:1] - 10'd1;

    b_ctx <= a_ctx;
    b_core <= a_core;
    b_zero <= a_zero || !allocated[a_ctx];
    b_hold <= a_hold;
    b_low <= a_band[4:0] * a_scale;
    b_high <= a_band[8:5] * a_scale;
    b_luma_offset <= a_luma_offset;
    b_chroma_offset <= a_chroma_offset;
    b_luma_top <= a_luma_top;
    b_chroma_top <= a_chroma_top;

    c_ctx <= b_ctx;
    c_core <= b_core;
    c_zero <= b_zero || !allocated[b_ctx];
    c_hold <= b_hold;
    c_luma_row <= 15'(luma_sum >>> 12);
    c_chroma_row <= 15'(chroma_sum >>> 13);
    c_luma_top <= b_luma_top;
    c_chroma_top <= b_chroma_top;
  end

  // ref(16b) - 3 and ref(8b) - 1 in one sum each
  // With P = band * SCALE_Y, ref(16b) - 3 = floor((P + 128 + 256 * (O - 48)) / 4096)
  // and ref(8b) - 1 = floor((P + 256 + 512 * (O - 16)) / 8192); the product
  // comes in two halves so that each stage stays short.
  assign luma_sum = $signed({3'b000, b_high, 5'b00000}) + $signed({7'b0000000, b_low}) +
                    (28'(b_luma_offset) <<< 8) + 28'sd128;
  assign chroma_sum = $signed({3'b000, b_high, 5'b00000}) + $signed({7'b0000000, b_low}) +
                      (28'(b_chroma_offset) <<< 9) + 28'sd256;

  // clamp and store
  // A context is held whole until its own pairs have passed the pipeline,
  // so entries computed for its previous picture are dropped at allocation.
  assign c_clear = c_zero || !allocated[c_ctx];

  for (genvar ctx = 0; ctx < 2; ctx++) begin : g_hold_ctx
    for (genvar core = 0; core < 2; core++) begin : g_hold_core
      logic        entry;
      logic        hold_clk;
      logic        hold_q;
      logic [10:0] luma_q;
      logic [9:0]  chroma_q;

      assign entry = c_ctx == 1'(ctx) && c_core == 1'(core);

      // clock the entry when the pipeline reaches it or its context opens
      ilr_icg u_gate_hold (
        .clk     (clk),
        .en      (rst || allocate_ctx[ctx] || entry),
        .test_en (scan_en),
        .gclk    (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        if (rst) begin
          hold_q <= 1'b1;
          luma_q <= '0;
          chroma_q <= '0;
        end else if (entry) begin
          hold_q <= c_hold || c_clear;
          if (c_clear || c_luma_row < 0) begin
            luma_q <= '0;
          end else if (c_luma_row > $signed({4'b0000, c_luma_top})) begin
            luma_q <= c_luma_top;
          end else begin
            luma_q <= c_luma_row[10:0];
          end
          if (c_clear || c_chroma_row < 0) begin
            chroma_q <= '0;
          end else if (c_chroma_row > $signed({5'b00000, c_chroma_top})) begin
            chroma_q <= c_chroma_top;
          end else begin
            chroma_q <= c_chroma_row[9:0];
          end
        end else if (allocate_ctx[ctx]) begin
          hold_q <= 1'b1;
          luma_q <= '0;
          chroma_q <= '0;
        end
      end

      assign hold[ctx][core] = hold_q;
      assign hold_luma[ctx][core] = luma_q;
      assign hold_chroma[ctx][core] = chroma_q;
    end
  end

  // lowest held row of each context
  always_comb begin
    for (int ctx = 0; ctx < 2; ctx++) begin
      for (int core = 0; core < 2; core++) begin
        luma_first[ctx][core] = hold[ctx][core] ? hold_luma[ctx][core] : '1;
        chroma_first[ctx][core] = hold[ctx][core] ? hold_chroma[ctx][core] : '1;
      end
    end
  end

  assign held_luma = luma_first;
  assign held_chroma = chroma_first;

  always_ff @(posedge clk) begin
    for (int ctx = 0; ctx < 2; ctx++) begin
      if (rst) begin
        luma_limit[ctx] <= '0;
        chroma_limit[ctx] <= '0;
      end else begin
        luma_limit[ctx] <= (luma_first[ctx][0] < luma_first[ctx][1]) ?
                           luma_first[ctx][0] : luma_first[ctx][1];
        chroma_limit[ctx] <= (chroma_first[ctx][0] < chroma_first[ctx][1]) ?
                             chroma_first[ctx][0] : chroma_first[ctx][1];
      end
    end
  end

  // release rows in ring order and return credits
  assign luma_go = (luma_init == 5'd0) && luma_go_ctx[luma_ptr];
  assign chroma_go = (chroma_init == 4'd0) && chroma_go_ctx[chroma_ptr];

  // Credits of dropped rows wait for a cycle with no other credit of their
  // plane, so that each plane sends at most one pulse a cycle.
  assign luma_repay = (luma_init == 5'd0) && !luma_go && (luma_owed != 6'd0);
  assign chroma_repay = (chroma_init == 4'd0) && !chroma_go && (chroma_owed != 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_ptr <= 1'b0;
      chroma_ptr <= 1'b0;
      luma_init <= LUMA_CREDITS;
      chroma_init <= CHROMA_CREDITS;
      luma_owed <= '0;
      chroma_owed <= '0;
      credit_luma <= 1'b0;
      credit_chroma <= 1'b0;
      release_luma <= 1'b0;
      release_chroma <= 1'b0;
    end else begin
      if (allocated[luma_ptr] && luma_done[luma_ptr]) begin
        luma_ptr <= !luma_ptr;
      end
      if (allocated[chroma_ptr] && chroma_done[chroma_ptr]) begin
        chroma_ptr <= !chroma_ptr;
      end
      if (luma_init != 5'd0) begin
        luma_init <= luma_init - 5'd1;
      end
      if (chroma_init != 4'd0) begin
        chroma_init <= chroma_init - 4'd1;
      end
      luma_owed <= luma_owed + 6'(return_luma) - 6'(luma_repay);
      chroma_owed <= chroma_owed + 6'(return_chroma) - 6'(chroma_repay);
      credit_luma <= (luma_init != 5'd0) || luma_go || luma_repay;
      credit_chroma <= (chroma_init != 4'd0) || chroma_go || chroma_repay;
      release_luma <= luma_go;
      release_chroma <= chroma_go;
    end
  end

endmodule
