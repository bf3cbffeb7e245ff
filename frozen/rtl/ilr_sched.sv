// Walk scheduler

module ilr_sched
  import ilr_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // presented requests
  input  logic        startable [2],
  input  logic [11:0] head_x [2],
  input  logic [11:0] head_y [2],
  input  logic [4:0]  head_w [2],
  input  logic [4:0]  head_rows [2],
  input  logic [1:0]  head_plane [2],
  input  logic        head_ctx [2],
  input  logic [8:0]  head_band [2],
  output logic        accept [2],

  // output FIFO room
  input  logic [5:0]  free_beats [2],
  output logic        reserve [2],
  output logic [4:0]  reserve_rows,

  // picture contexts
  input  cfg_t        ctx_cfg [2],
  input  logic [4:0]  ctx_luma_base [2],
  input  logic [3:0]  ctx_chroma_base [2],

  // blocks still reading, for the row tracker
  output logic        tail_busy [2],
  output logic        tail_ctx [2],
  output logic [8:0]  tail_band [2],
  output logic        block_busy [2],
  output logic        block_ctx [2],
  output logic [8:0]  block_band [2],

  output logic        walk_start,
  output walk_t       walk
);

  // The last bank address of a walk is registered 26 cycles after the walk.
  localparam logic [4:0] READ_CYCLES = 5'd26;
  localparam logic [4:0] SLOT_GAP = 5'(WALK_CYCLES - 1);

  logic [4:0]  gap;
  logic        owner;
  logic        need_rows_ok [2];
  logic        eligible [2];
  logic        choice;
  logic        grant;
  logic        grant_new;
  logic        grant_last;

  logic        pick_valid;
  logic        pick_core;
  logic        pick_new;
  logic        form_valid;
  logic        form_core;

  logic [11:0] block_x [2];
  logic [11:0] block_y [2];
  logic [4:0]  block_left [2];
  logic [4:0]  block_rows [2];
  logic [1:0]  block_plane [2];
  logic [4:0]  tail_count [2];

  cfg_t        cfg;
  logic        luma;
  logic        walk_last;
  logic        walk_clk;

  // pick the core for the next walk slot
  always_comb begin
    for (int core = 0; core < 2; core++) begin
      need_rows_ok[core] = block_busy[core] ? (free_beats[core] >= 6'(block_rows[core])) :
                                              (free_beats[core] >= 6'(head_rows[core]));
      eligible[core] = (block_busy[core] || startable[core]) && need_rows_ok[core];
    end
    choice = eligible[owner] ? owner : !owner;
    grant = (gap == 5'd0) && (eligible[0] || eligible[1]);
    grant_new = !block_busy[choice];
    grant_last = grant_new ? (head_w[choice] <= 5'(LANES)) : (block_left[choice] <= 5'(LANES));
    for (int core = 0; core < 2; core++) begin
      accept[core] = grant && grant_new && (choice == 1'(core));
    end
  end

  // register the pick and reserve its beats
  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= '0;
      owner <= 1'b0;
      pick_valid <= 1'b0;
      form_valid <= 1'b0;
      reserve[0] <= 1'b0;
      reserve[1] <= 1'b0;
    end else begin
      pick_valid <= grant;
      form_valid <= pick_valid;
      reserve[0] <= grant && !choice;
      reserve[1] <= grant && choice;
      if (grant) begin
        gap <= SLOT_GAP;
      end else if (gap != 5'd0) begin
        gap <= gap - 5'd1;
      end

      // A block that holds the turn keeps it while it waits for room, so
      // the other core fills only the slots that it cannot use.
      if (grant) begin
        if (grant_last) begin
          owner <= !choice;
        end else if (choice != owner && !block_busy[owner]) begin
          owner <= choice;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      pick_core <= choice;
      pick_new <= grant_new;
      reserve_rows <= grant_new ? head_rows[choice] : block_rows[choice];
    end
    if (pick_valid) begin
      form_core <= pick_core;
    end
  end

  // load a new block at its accept, advance it at each walk
  assign walk_last = block_left[form_core] <= 5'(LANES);

  for (genvar core = 0; core < 2; core++) begin : g_block
    logic        load;
    logic        step;
    logic        load_clk;
    logic        step_clk;
    logic [11:0] x_q;
    logic [11:0] y_q;
    logic [4:0]  left_q;
    logic [4:0]  rows_q;
    logic [1:0]  plane_q;
    logic        ctx_q;
    logic [8:0]  band_q;
    logic        tail_ctx_q;
    logic [8:0]  tail_band_q;

    assign load = pick_valid && pick_new && pick_core == 1'(core);
    assign step = form_valid && form_core == 1'(core);

    always_ff @(posedge clk) begin
      if (rst) begin
        block_busy[core] <= 1'b0;
        tail_count[core] <= '0;
      end else begin
        if (load) begin
          block_busy[core] <= 1'b1;
        end else if (step && walk_last) begin
          block_busy[core] <= 1'b0;
        end

        if (step && walk_last) begin
          tail_count[core] <= READ_CYCLES;
        end else if (tail_count[core] != 5'd0) begin
          tail_count[core] <= tail_count[core] - 5'd1;
        end
      end
    end

    // fixed fields of the block, clocked at its load
    ilr_icg u_gate_load (
      .clk     (clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (load_clk)
    );

    always_ff @(posedge load_clk) begin
      y_q <= head_y[core];
      rows_q <= head_rows[core];
      plane_q <= head_plane[core];
      ctx_q <= head_ctx[core];
      band_q <= head_band[core];
    end

    // column, columns left and tail, clocked at the load and at each walk
    ilr_icg u_gate_step (
      .clk     (clk),
      .en      (load || step),
      .test_en (scan_en),
      .gclk    (step_clk)
    );

    always_ff @(posedge step_clk) begin
      if (load) begin
        x_q <= head_x[core];
        left_q <= head_w[core];
      end else begin
        x_q <= x_q + 12'(LANES);
        left_q <= left_q - 5'(LANES);
      end

      if (step && walk_last) begin
        tail_ctx_q <= ctx_q;
        tail_band_q <= band_q;
      end
    end

    assign block_x[core] = x_q;
    assign block_y[core] = y_q;
    assign block_left[core] = left_q;
    assign block_rows[core] = rows_q;
    assign block_plane[core] = plane_q;
    assign block_ctx[core] = ctx_q;
    assign block_band[core] = band_q;
    assign tail_ctx[core] = tail_ctx_q;
    assign tail_band[core] = tail_band_q;
    assign tail_busy[core] = tail_count[core] != 5'd0;
  end

  // form the walk
  assign cfg = ctx_cfg[block_ctx[form_core]];
  assign luma = block_plane[form_core] == PLANE_Y;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_start <= 1'b0;
    end else begin
      walk_start <= form_valid;
    end
  end

  ilr_icg u_gate_walk (
    .clk     (clk),
    .en      (form_valid),
    .test_en (scan_en),
    .gclk    (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk.core <= form_core;
    walk.plane <= block_plane[form_core];
    walk.x <= block_x[form_core];
    walk.y <= block_y[form_core];
    walk.rows <= block_rows[form_core];
    walk.lanes <= walk_last ? block_left[form_core][2:0] : 3'(LANES);
    walk.last <= walk_last;
    walk.plane_width <= luma ? cfg.width : {1'b0, cfg.width[10:1]};
    walk.plane_height <= luma ? cfg.height : {1'b0, cfg.height[10:1]};
    walk.scale_x <= cfg.scale_x;
    walk.scale_y <= cfg.scale_y;
    walk.off_x <= luma ? cfg.off_lx : cfg.off_cx;
    walk.off_y <= luma ? cfg.off_ly : cfg.off_cy;
    walk.row_base <= luma ? ctx_luma_base[block_ctx[form_core]] :
                            {1'b0, ctx_chroma_base[block_ctx[form_core]]};
  end

endmodule
