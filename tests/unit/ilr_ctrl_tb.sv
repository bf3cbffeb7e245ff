// Control units testbench

`timescale 1ns / 1ps

module ilr_ctrl_tb;
  import ilr_pkg::*;

  localparam int LANES = 4;
  localparam int MAX_PICS = 8;

  // ------------------------------------------------------------------
  // clock, reset, options
  // ------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst;
  always #0.5 clk = !clk;

  int unsigned seed;
  int cycle;
  int failures;
  int base_gap_pct;
  int out_stall_pct;
  int stall_core_pct [2];
  int write_stall_pct;
  int req_gap_pct;
  bit check_memory;

  // ------------------------------------------------------------------
  // units under test
  // ------------------------------------------------------------------
  logic [63:0] bl_tdata;
  logic [3:0]  bl_tuser;
  logic        bl_tlast;
  logic        bl_tvalid;
  logic        bl_tready;
  logic        pic_request;
  logic [4:0]  pic_luma_base;
  logic [3:0]  pic_chroma_base;
  logic        pic_grant;
  logic        base_ctx;
  cfg_t        ctx_cfg [2];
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
  logic        credit_luma;
  logic        credit_chroma;
  logic        cfg_pending_valid;
  cfg_t        cfg_pending;
  logic        cfg_take;

  logic        req_valid [2];
  logic [11:0] req_x [2];
  logic [11:0] req_y [2];
  logic [4:0]  req_w [2];
  logic [4:0]  req_h [2];
  logic [1:0]  req_plane [2];
  logic        req_last [2];
  logic        req_ready [2];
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
  logic        accept [2];
  logic        err_request [2];
  logic        err_chroma_height [2];
  logic        err_band [2];
  logic [1:0]  core_pic [2];
  logic        core_started [2];
  logic [10:0] ctx_luma_rows [2];
  logic [9:0]  ctx_chroma_rows [2];
  logic        ctx_closed [2];
  logic [4:0]  ctx_luma_base [2];
  logic [3:0]  ctx_chroma_base [2];

  logic [5:0]  free_beats [2];
  logic        reserve [2];
  logic [4:0]  reserve_rows;
  logic        tail_busy [2];
  logic        tail_ctx [2];
  logic [8:0]  tail_band [2];
  logic        block_busy [2];
  logic        block_ctx [2];
  logic [8:0]  block_band [2];
  logic        walk_start;
  walk_t       walk;
  logic        beat_valid;
  beat_t       beat;
  logic [63:0] tdata [2];
  logic        tlast [2];
  logic        tvalid [2];
  logic        tready [2];

  ilr_packer u_packer (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .bl_tdata (bl_tdata), .bl_tuser (bl_tuser), .bl_tlast (bl_tlast),
    .bl_tvalid (bl_tvalid), .bl_tready (bl_tready),
    .pic_request (pic_request), .pic_luma_base (pic_luma_base),
    .pic_chroma_base (pic_chroma_base), .pic_grant (pic_grant), .base_ctx (base_ctx),
    .ctx_cfg (ctx_cfg), .release_luma (release_luma), .release_chroma (release_chroma),
    .return_luma (return_luma), .return_chroma (return_chroma),
    .row_written (row_written), .row_plane (row_plane), .row_ctx (row_ctx),
    .wr_valid (wr_valid), .wr_bank (wr_bank), .wr_addr (wr_addr), .wr_data (wr_data),
    .wr_ready (wr_ready), .err_base_row (err_base_row)
  );

  ilr_rowtrack u_rowtrack (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .cfg_pending_valid (cfg_pending_valid), .cfg_pending (cfg_pending), .cfg_take (cfg_take),
    .pic_request (pic_request), .pic_luma_base (pic_luma_base),
    .pic_chroma_base (pic_chroma_base), .pic_grant (pic_grant), .base_ctx (base_ctx),
    .row_written (row_written), .row_plane (row_plane), .row_ctx (row_ctx),
    .release_luma (release_luma), .release_chroma (release_chroma),
    .return_luma (return_luma), .return_chroma (return_chroma),
    .credit_luma (credit_luma), .credit_chroma (credit_chroma),
    .present (present), .head_band (head_band), .head_last (head_last),
    .req_ready (req_ready), .tail_busy (tail_busy), .tail_ctx (tail_ctx),
    .tail_band (tail_band), .block_busy (block_busy), .block_ctx (block_ctx),
    .block_band (block_band), .core_pic (core_pic), .core_started (core_started),
    .ctx_cfg (ctx_cfg), .ctx_luma_base (ctx_luma_base), .ctx_chroma_base (ctx_chroma_base),
    .ctx_luma_rows (ctx_luma_rows), .ctx_chroma_rows (ctx_chroma_rows),
    .ctx_closed (ctx_closed)
  );

  for (genvar core = 0; core < 2; core++) begin : g_core
    ilr_req #(.CORE(core)) u_req (
      .clk (clk), .rst (rst), .scan_en (1'b0),
      .req_valid (req_valid[core]), .req_x (req_x[core]), .req_y (req_y[core]),
      .req_w (req_w[core]), .req_h (req_h[core]), .req_plane (req_plane[core]),
      .req_last (req_last[core]), .req_ready (req_ready[core]),
      .core_pic (core_pic[core]), .core_started (core_started[core]),
      .ctx_cfg (ctx_cfg), .ctx_luma_rows (ctx_luma_rows),
      .ctx_chroma_rows (ctx_chroma_rows), .ctx_closed (ctx_closed),
      .present (present[core]), .startable (startable[core]),
      .head_x (head_x[core]), .head_y (head_y[core]), .head_w (head_w[core]),
      .head_rows (head_rows[core]), .head_plane (head_plane[core]),
      .head_last (head_last[core]), .head_ctx (head_ctx[core]),
      .head_band (head_band[core]), .accept (accept[core]),
      .err_request (err_request[core]), .err_chroma_height (err_chroma_height[core]),
      .err_band (err_band[core])
    );

    ilr_out #(.LANES(LANES), .CORE(core)) u_out (
      .clk (clk), .rst (rst), .scan_en (1'b0),
      .beat_valid (beat_valid), .beat (beat),
      .reserve (reserve[core]), .reserve_rows (reserve_rows),
      .free_beats (free_beats[core]),
      .tdata (tdata[core]), .tlast (tlast[core]), .tvalid (tvalid[core]),
      .tready (tready[core])
    );
  end

  ilr_sched #(.LANES(LANES)) u_sched (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .startable (startable), .head_x (head_x), .head_y (head_y), .head_w (head_w),
    .head_rows (head_rows), .head_plane (head_plane), .head_ctx (head_ctx),
    .head_band (head_band), .accept (accept),
    .free_beats (free_beats), .reserve (reserve), .reserve_rows (reserve_rows),
    .ctx_cfg (ctx_cfg), .ctx_luma_base (ctx_luma_base), .ctx_chroma_base (ctx_chroma_base),
    .tail_busy (tail_busy), .tail_ctx (tail_ctx), .tail_band (tail_band),
    .block_busy (block_busy), .block_ctx (block_ctx), .block_band (block_band),
    .walk_start (walk_start), .walk (walk)
  );

  // ------------------------------------------------------------------
  // pictures and reference arithmetic
  // ------------------------------------------------------------------
  cfg_t pic_cfg [MAX_PICS];
  int   pic_luma_phys [MAX_PICS];
  int   pic_chroma_phys [MAX_PICS];
  int   pic_count;
  bit   pic_check [MAX_PICS];

  function automatic int ref_row(int p, int scale, int offset);
    int pos16;
    pos16 = ((p * scale + 2048) >>> 12) + offset;
    return pos16 >>> 4;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic logic [9:0] base_sample(int pic, int plane, int row, int column);
    return 10'((pic * 97 + plane * 331 + row * 17 + column * 5 + (row * column) % 7) & 1023);
  endfunction

  function automatic logic [9:0] out_sample(int plane, int column, int row);
    return 10'((plane * 211 + column * 7 + row * 13) & 1023);
  endfunction

  function automatic int plane_width(cfg_t cfg, int plane);
    return (plane == 0) ? int'(cfg.width) : int'(cfg.width) / 2;
  endfunction

  function automatic int plane_height(cfg_t cfg, int plane);
    return (plane == 0) ? int'(cfg.height) : int'(cfg.height) / 2;
  endfunction

  // ------------------------------------------------------------------
  // configuration commit, as the crossing presents it
  // ------------------------------------------------------------------
  int takes;
  bit commit_request;
  cfg_t commit_cfg;

  // a new commit wins over the take of the one before it
  always @(posedge clk) begin
    if (rst) begin
      cfg_pending_valid <= 1'b0;
      takes <= 0;
    end else begin
      if (cfg_take) begin
        takes <= takes + 1;
      end
      if (commit_request) begin
        cfg_pending <= commit_cfg;
        cfg_pending_valid <= 1'b1;
        commit_request = 1'b0;
      end else if (cfg_take) begin
        cfg_pending_valid <= 1'b0;
      end
    end
  end

  task automatic commit(cfg_t cfg);
    commit_cfg = cfg;
    commit_request = 1'b1;
    @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // line buffer model
  // ------------------------------------------------------------------
  logic [WORD_BITS-1:0] memory [10][256];
  logic write_open;

  always @(posedge clk) begin
    write_open <= ($urandom_range(99) >= write_stall_pct);
    if (wr_valid && wr_ready) begin
      memory[wr_bank][wr_addr] <= wr_data;
    end
  end

  assign wr_ready = write_open;

  function automatic logic [9:0] stored(int plane, int pic, int row, int column);
    int phys;
    int bank;
    int address;
    if (plane == 0) begin
      phys = (pic_luma_phys[pic] + row) % LUMA_ROWS;
      bank = phys % 7;
      address = (phys / 7) * ROW_WORDS + column / WORD_SAMPLES;
    end else begin
      phys = (pic_chroma_phys[pic] + row) % CHROMA_ROWS;
      bank = 7 + phys % 3;
      address = (phys / 3) * ROW_WORDS + column / WORD_SAMPLES + ((plane == 2) ? ROW_WORDS / 2 : 0);
    end
    return memory[bank][address][(column % WORD_SAMPLES) * SAMPLE_BITS +: SAMPLE_BITS];
  endfunction

  // ------------------------------------------------------------------
  // base stream driver
  // ------------------------------------------------------------------
  typedef struct {
    int pic;
    int plane;
    int row;
    int beats;
    int fault;
  } base_row_t;

  base_row_t base_rows [$];
  int luma_credits;
  int chroma_credits;
  int base_beat;
  bit base_busy;
  int chroma_paid_rows;
  int paid_pic;
  bit pays_chroma;
  base_row_t current_row;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_EARLY = 1;
  localparam int FAULT_LATE = 2;
  localparam int FAULT_PLANE3 = 3;
  localparam int FAULT_NO_START = 4;
  localparam int FAULT_CUT = 5;

  task automatic queue_picture(int pic);
    int height;
    height = int'(pic_cfg[pic].height);
    for (int pair = 0; pair < height / 2; pair++) begin
      base_rows.push_back('{pic, 0, 2 * pair, 0, FAULT_NONE});
      base_rows.push_back('{pic, 0, 2 * pair + 1, 0, FAULT_NONE});
      base_rows.push_back('{pic, 1, pair, 0, FAULT_NONE});
      base_rows.push_back('{pic, 2, pair, 0, FAULT_NONE});
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      bl_tvalid <= 1'b0;
      luma_credits = 0;
      chroma_credits = 0;
      base_busy = 1'b0;
      chroma_paid_rows = 0;
      paid_pic = -1;
    end else begin
      if (credit_luma) luma_credits++;
      if (credit_chroma) chroma_credits++;

      if (bl_tvalid && bl_tready) begin
        bl_tvalid <= 1'b0;
        base_beat++;
        if (base_beat == current_row.beats) begin
          base_busy = 1'b0;
        end
      end

      if (!base_busy && base_rows.size() != 0) begin
        base_row_t next;
        bit credit_ok;
        next = base_rows[0];
        // a chroma credit pays for the first of the Cb and Cr rows of an index
        if (next.pic != paid_pic) begin
          paid_pic = next.pic;
          chroma_paid_rows = 0;
        end
        pays_chroma = (next.plane != 0) && (next.row >= chroma_paid_rows);
        if (next.fault == FAULT_PLANE3) begin
          credit_ok = 1'b1;
        end else if (next.plane == 0) begin
          credit_ok = luma_credits > 0;
        end else begin
          credit_ok = !pays_chroma || chroma_credits > 0;
        end
        if (credit_ok) begin
          void'(base_rows.pop_front());
          if (next.fault != FAULT_PLANE3) begin
            if (next.plane == 0) luma_credits--;
            if (pays_chroma) begin
              chroma_credits--;
              chroma_paid_rows = next.row + 1;
            end
          end
          next.beats = (plane_width(pic_cfg[next.pic], next.plane) + 3) / 4;
          if (next.fault == FAULT_EARLY || next.fault == FAULT_CUT) next.beats = next.beats - 2;
          if (next.fault == FAULT_LATE) next.beats = next.beats + 3;
          current_row = next;
          base_beat = 0;
          base_busy = 1'b1;
        end
      end

      if (base_busy && (!bl_tvalid || bl_tready) && ($urandom_range(99) >= base_gap_pct)) begin
        bl_tvalid <= 1'b1;
        bl_tuser[0] <= (base_beat == 0) && (current_row.fault != FAULT_NO_START);
        bl_tuser[2:1] <= (current_row.fault == FAULT_PLANE3) ? 2'd3 : 2'(current_row.plane);
        bl_tuser[3] <= (base_beat == 0) && (current_row.plane == 0) && (current_row.row == 0) &&
                       (current_row.fault == FAULT_NONE);
        bl_tlast <= (base_beat == current_row.beats - 1) && (current_row.fault != FAULT_CUT);
        for (int sample = 0; sample < 4; sample++) begin
          bl_tdata[16*sample +: 16] <= {6'h2a, base_sample(current_row.pic, current_row.plane,
                                                            current_row.row, base_beat * 4 + sample)};
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // enhancement core drivers and scoreboard
  // ------------------------------------------------------------------
  typedef struct {
    int pic;
    int x;
    int y;
    int w;
    int h;
    int plane;
    bit last;
  } request_t;

  typedef struct {
    logic [63:0] data;
    bit          last;
    bit          first;
    int          block;
  } expect_t;

  typedef struct {
    request_t request;
    int       walk;
    int       accepted;
  } block_t;

  request_t requests [2][$];
  block_t   blocks [2][$];
  expect_t  expected [2][$];
  int       block_accept [2][int];
  int       block_count [2];
  int       accepted_count [2];
  int       beats_seen [2];
  int       worst_latency;
  int       best_latency;
  int       last_first_beat;
  int       shown_block [2];
  int       worst_spacing;
  bit       measure_spacing;

  function automatic int served_w(request_t request);
    if (request.w == 0) return 1;
    if (request.w > 16) return 16;
    return request.w;
  endfunction

  function automatic int served_h(request_t request);
    if (request.h == 0) return 1;
    if (request.plane != 0 && request.plane != 3 && request.h > 8) return 8;
    if (request.h > 16) return 16;
    return request.h;
  endfunction

  function automatic int served_plane(request_t request);
    return (request.plane == 3) ? 0 : request.plane;
  endfunction

  task automatic expect_block(int core, request_t request, int block);
    int width;
    int height;
    int walks;
    width = served_w(request);
    height = served_h(request);
    walks = (width + LANES - 1) / LANES;
    for (int n = 0; n < walks; n++) begin
      for (int j = 0; j < height; j++) begin
        expect_t entry;
        entry.data = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (LANES * n + lane < width) begin
            entry.data[16*lane +: 10] = out_sample(served_plane(request),
                                                   request.x + LANES * n + lane, request.y + j);
          end
        end
        entry.last = (n == walks - 1) && (j == height - 1);
        entry.first = (n == 0) && (j == 0);
        entry.block = block;
        expected[core].push_back(entry);
      end
    end
  endtask

  for (genvar core = 0; core < 2; core++) begin : g_driver
    bit accepted_now;

    always @(posedge clk) begin
      if (rst) begin
        req_valid[core] <= 1'b0;
        tready[core] <= 1'b0;
      end else begin
        tready[core] <= ($urandom_range(99) >= out_stall_pct) &&
                        ($urandom_range(99) >= stall_core_pct[core]);

        // accept
        accepted_now = 1'b0;
        if (req_valid[core] && req_ready[core]) begin
          request_t done;
          block_t entry;
          accepted_now = 1'b1;
          done = requests[core].pop_front();
          entry.request = done;
          entry.walk = 0;
          entry.accepted = cycle;
          blocks[core].push_back(entry);
          block_accept[core][block_count[core]] = cycle;
          expect_block(core, done, block_count[core]);
          block_count[core]++;
          accepted_count[core]++;
          req_valid[core] <= 1'b0;
        end

        if (req_ready[core] && !req_valid[core]) begin
          $error("core %0d: ready without a request", core);
          failures++;
        end

        // present the next request
        if ((!req_valid[core] || accepted_now) && requests[core].size() != 0 &&
            ($urandom_range(99) >= req_gap_pct)) begin
          request_t next;
          next = requests[core][0];
          req_valid[core] <= 1'b1;
          req_x[core] <= 12'(next.x);
          req_y[core] <= 12'(next.y);
          req_w[core] <= 5'(next.w);
          req_h[core] <= 5'(next.h);
          req_plane[core] <= 2'(next.plane);
          req_last[core] <= next.last;
        end

        // first beat of a block, when tvalid first shows it
        if (tvalid[core] && expected[core].size() != 0 && expected[core][0].first &&
            expected[core][0].block == shown_block[core]) begin
          int latency;
          latency = cycle - block_accept[core][shown_block[core]];
          if (latency > worst_latency) worst_latency = latency;
          if (latency < best_latency) best_latency = latency;
          if (measure_spacing && last_first_beat >= 0 && cycle - last_first_beat > worst_spacing) begin
            worst_spacing = cycle - last_first_beat;
          end
          last_first_beat = cycle;
          shown_block[core]++;
        end

        // check output beats
        if (tvalid[core] && tready[core]) begin
          expect_t want;
          if (expected[core].size() == 0) begin
            $error("core %0d: unexpected beat %h", core, tdata[core]);
            failures++;
          end else begin
            want = expected[core].pop_front();
            if (tdata[core] !== want.data || tlast[core] !== want.last) begin
              $error("core %0d block %0d: beat %h last %0d, expected %h last %0d", core,
                     want.block, tdata[core], tlast[core], want.data, want.last);
              failures++;
            end
          end
          beats_seen[core]++;
        end

      end
    end
  end


  // ------------------------------------------------------------------
  // datapath model: beats of each walk, and a check of its window rows
  // ------------------------------------------------------------------
  logic        pipe_valid [64];
  beat_t       pipe_beat [64];

  typedef struct {
    int    due;
    int    core;
    int    pic;
    walk_t walk;
  } recheck_t;

  recheck_t rechecks [$];
  int windows_checked;

  task automatic check_window(int core, int pic, walk_t w, string when);
    cfg_t cfg;
    int plane;
    int taps;
    int back;
    int wp;
    int hp;
    int scale_x;
    int scale_y;
    int offset_x;
    int offset_y;
    cfg = pic_cfg[pic];
    plane = w.plane;
    taps = (plane == 0) ? 8 : 4;
    back = (plane == 0) ? 3 : 1;
    wp = plane_width(cfg, plane);
    hp = plane_height(cfg, plane);
    scale_x = cfg.scale_x;
    scale_y = cfg.scale_y;
    offset_x = (plane == 0) ? $signed(cfg.off_lx) : $signed(cfg.off_cx);
    offset_y = (plane == 0) ? $signed(cfg.off_ly) : $signed(cfg.off_cy);
    for (int j = 0; j < w.rows; j++) begin
      int top;
      top = ref_row(w.y + j, scale_y, offset_y) - back;
      for (int k = 0; k < taps; k++) begin
        int row;
        row = clamp(top + k, 0, hp - 1);
        for (int lane = 0; lane < w.lanes; lane++) begin
          int left;
          left = ref_row(w.x + lane, scale_x, offset_x) - back;
          for (int m = 0; m < taps; m++) begin
            int column;
            logic [9:0] got;
            column = clamp(left + m, 0, wp - 1);
            got = stored(plane, pic, row, column);
            if (got !== base_sample(pic, plane, row, column)) begin
              $error("core %0d pic %0d plane %0d %s: row %0d column %0d holds %0d, expected %0d",
                     core, pic, plane, when, row, column, got,
                     base_sample(pic, plane, row, column));
              failures++;
              return;
            end
          end
        end
      end
    end
    windows_checked++;
  endtask

  initial begin
    for (int index = 0; index < 64; index++) begin
      pipe_valid[index] = 1'b0;
    end
  end

  always @(posedge clk) begin
    beat_valid <= !rst && pipe_valid[cycle % 64];
    beat <= pipe_beat[cycle % 64];
    pipe_valid[cycle % 64] = 1'b0;

    if (!rst && walk_start) begin
      block_t current;
      request_t request;
      cfg_t cfg;
      int plane;
      int walks;
      if (blocks[walk.core].size() == 0) begin
        $error("walk of core %0d without an accepted block", walk.core);
        failures++;
      end else begin
        current = blocks[walk.core][0];
        request = current.request;
        cfg = pic_cfg[request.pic];
        plane = served_plane(request);
        walks = (served_w(request) + LANES - 1) / LANES;
        if (walk.x != 12'(request.x + LANES * current.walk) || walk.y != 12'(request.y) ||
            walk.rows != 5'(served_h(request)) || walk.plane != 2'(plane) ||
            walk.last != (current.walk == walks - 1) ||
            walk.lanes != 3'((current.walk == walks - 1) ?
                             served_w(request) - LANES * current.walk : LANES) ||
            walk.plane_width != 11'(plane_width(cfg, plane)) ||
            walk.plane_height != 11'(plane_height(cfg, plane)) ||
            walk.scale_x != cfg.scale_x || walk.scale_y != cfg.scale_y ||
            walk.off_x != ((plane == 0) ? cfg.off_lx : cfg.off_cx) ||
            walk.off_y != ((plane == 0) ? cfg.off_ly : cfg.off_cy) ||
            walk.row_base != 5'((plane == 0) ? pic_luma_phys[request.pic] :
                                                pic_chroma_phys[request.pic])) begin
          $error("core %0d: walk %p does not match block %p walk %0d", walk.core, walk,
                 request, current.walk);
          failures++;
        end
        if (check_memory && pic_check[request.pic]) begin
          check_window(walk.core, request.pic, walk, "at walk start");
          rechecks.push_back('{cycle + 25, walk.core, request.pic, walk});
        end
        if (current.walk == walks - 1) begin
          void'(blocks[walk.core].pop_front());
        end else begin
          blocks[walk.core][0].walk++;
        end
      end

      // walk at edge W = cycle - 1, row j leaves at edge W + 19 + j
      for (int j = 0; j < walk.rows; j++) begin
        beat_t entry;
        entry.core = walk.core;
        entry.last = walk.last && (j == walk.rows - 1);
        entry.data = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane < walk.lanes) begin
            entry.data[16*lane +: 10] = out_sample(walk.plane, walk.x + lane, walk.y + j);
          end
        end
        pipe_valid[(cycle + 18 + j) % 64] = 1'b1;
        pipe_beat[(cycle + 18 + j) % 64] = entry;
      end
    end

    while (rechecks.size() != 0 && rechecks[0].due == cycle) begin
      recheck_t item;
      item = rechecks.pop_front();
      check_window(item.core, item.pic, item.walk, "at the end of its reads");
    end
  end

  // outputs are quiet in reset, FIFOs never overflow
  int reset_cycles;

  always @(posedge clk) begin
    reset_cycles <= rst ? reset_cycles + 1 : 0;
    if (rst && reset_cycles >= 1) begin
      if (bl_tready || credit_luma || credit_chroma || req_ready[0] || req_ready[1] ||
          tvalid[0] || tvalid[1]) begin
        $error("an output is active in reset");
        failures++;
      end
    end
    if (g_core[0].u_out.count > 5'd31 || g_core[1].u_out.count > 5'd31) begin
      $error("output FIFO overflow");
      failures++;
    end
    if (!rst) begin
      for (int core = 0; core < 2; core++) begin
        if (free_beats[core] > 6'd32) begin
          $error("core %0d: free beats %0d", core, free_beats[core]);
          failures++;
        end
      end
    end
  end

  // held rows of a core at its picture, once its progress has settled
  int settled [2];
  logic [8:0] band_seen [2];
  int holds_checked;

  for (genvar core = 0; core < 2; core++) begin : g_hold
    always @(posedge clk) begin
      if (rst || u_rowtrack.band[core] != band_seen[core] || !core_started[core]) begin
        settled[core] <= 0;
      end else begin
        settled[core] <= settled[core] + 1;
      end
      band_seen[core] <= u_rowtrack.band[core];
      if (settled[core] > 12 && u_rowtrack.band[core] == band_seen[core]) begin
        int ctx;
        cfg_t cfg;
        int band;
        int luma_row;
        int chroma_row;
        ctx = core_pic[core][0];
        cfg = ctx_cfg[ctx];
        band = u_rowtrack.band[core];
        luma_row = clamp(ref_row(16 * band, cfg.scale_y, $signed(cfg.off_ly)) - 3, 0,
                         int'(cfg.height) - 1);
        chroma_row = clamp(ref_row(8 * band, cfg.scale_y, $signed(cfg.off_cy)) - 1, 0,
                           int'(cfg.height) / 2 - 1);
        if ((core ? cfg.el1_en : cfg.el0_en) &&
            (u_rowtrack.hold[ctx][core] !== 1'b1 ||
             int'(u_rowtrack.hold_luma[ctx][core]) != luma_row ||
             int'(u_rowtrack.hold_chroma[ctx][core]) != chroma_row)) begin
          $error("core %0d band %0d: holds luma %0d chroma %0d, expected %0d and %0d", core, band,
                 u_rowtrack.hold_luma[ctx][core], u_rowtrack.hold_chroma[ctx][core], luma_row,
                 chroma_row);
          failures++;
        end
        holds_checked++;
      end
    end
  end

  // ------------------------------------------------------------------
  // errors and picture bookkeeping
  // ------------------------------------------------------------------
  logic [3:0] errors;

  always @(posedge clk) begin
    if (rst) begin
      errors <= '0;
    end else begin
      errors[ERR_BASE_ROW] <= errors[ERR_BASE_ROW] | err_base_row;
      errors[ERR_REQUEST] <= errors[ERR_REQUEST] | err_request[0] | err_request[1];
      errors[ERR_CHROMA_HEIGHT] <= errors[ERR_CHROMA_HEIGHT] | err_chroma_height[0] |
                                   err_chroma_height[1];
      errors[ERR_BAND] <= errors[ERR_BAND] | err_band[0] | err_band[1];
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------
  // request lists
  // ------------------------------------------------------------------
  // Random blocks inside each band, all planes of a band before the next.
  task automatic queue_requests(int core, int pic, int coverage);
    cfg_t cfg;
    int luma_w;
    int luma_h;
    int bands;
    request_t request;
    cfg = pic_cfg[pic];
    luma_w = (int'(cfg.width) * 65536) / int'(cfg.scale_x);
    luma_h = (int'(cfg.height) * 65536) / int'(cfg.scale_y);
    bands = (luma_h + 15) / 16;
    for (int band = 0; band < bands; band++) begin
      for (int plane = 0; plane < 3; plane++) begin
        int lines;
        int width;
        int x;
        lines = (plane == 0) ? 16 : 8;
        width = (plane == 0) ? luma_w : luma_w / 2;
        x = 0;
        while (x < width) begin
          int w;
          int first;
          int h;
          w = $urandom_range(16, 1);
          first = $urandom_range(lines - 1, 0);
          h = $urandom_range(lines - first, 1);
          if ($urandom_range(99) < coverage) begin
            request.pic = pic;
            request.x = x;
            request.y = band * lines + first;
            request.w = w;
            request.h = h;
            request.plane = plane;
            request.last = 1'b0;
            requests[core].push_back(request);
          end
          x += w;
        end
      end
    end
    if (requests[core].size() != 0 && requests[core][$].pic == pic) begin
      requests[core][$].last = 1'b1;
    end else begin
      request = '{pic, 0, 0, 1, 1, 0, 1'b1};
      requests[core].push_back(request);
    end
  endtask

  // full 16x16 luma blocks, for the timing figures
  task automatic queue_luma_blocks(int core, int pic, int first_band, int count_bands);
    cfg_t cfg;
    int luma_w;
    request_t request;
    cfg = pic_cfg[pic];
    luma_w = (int'(cfg.width) * 65536) / int'(cfg.scale_x);
    for (int band = first_band; band < first_band + count_bands; band++) begin
      for (int x = 0; x + 16 <= luma_w; x += 16) begin
        request = '{pic, x, band * 16, 16, 16, 0, 1'b0};
        requests[core].push_back(request);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // scenarios
  // ------------------------------------------------------------------
  function automatic cfg_t make_cfg(int width, int height, int scale, int offset_luma,
                                    int offset_chroma, bit el0, bit el1);
    cfg_t cfg;
    cfg = '0;
    cfg.el0_en = el0;
    cfg.el1_en = el1;
    cfg.width = 11'(width);
    cfg.height = 11'(height);
    cfg.scale_x = 16'(scale);
    cfg.scale_y = 16'(scale);
    cfg.off_lx = 8'(offset_luma);
    cfg.off_ly = 8'(-offset_luma);
    cfg.off_cx = 8'(offset_chroma);
    cfg.off_cy = 8'(offset_chroma);
    return cfg;
  endfunction

  // The reset is applied and released between edges, and the bench's own
  // queues are cleared while it acts, so that nothing of the traffic before
  // it survives.
  task automatic reset_all();
    @(negedge clk);
    rst = 1'b1;
    repeat (16) @(posedge clk);
    @(negedge clk);
    base_rows.delete();
    base_busy = 1'b0;
    for (int core = 0; core < 2; core++) begin
      requests[core].delete();
      blocks[core].delete();
      expected[core].delete();
      block_accept[core].delete();
      block_count[core] = 0;
      accepted_count[core] = 0;
      beats_seen[core] = 0;
      shown_block[core] = 0;
    end
    rechecks.delete();
    last_first_beat = -1;
    for (int index = 0; index < 64; index++) begin
      pipe_valid[index] = 1'b0;
    end
    pic_count = 0;
    stall_core_pct[0] = 0;
    stall_core_pct[1] = 0;
    commit_request = 1'b0;
    rst = 1'b0;
  endtask

  // add a picture; its physical rows follow the ones before it
  task automatic add_picture(cfg_t cfg);
    pic_cfg[pic_count] = cfg;
    pic_check[pic_count] = 1'b1;
    if (pic_count == 0) begin
      pic_luma_phys[0] = 0;
      pic_chroma_phys[0] = 0;
    end else begin
      pic_luma_phys[pic_count] = (pic_luma_phys[pic_count - 1] +
                                  int'(pic_cfg[pic_count - 1].height)) % LUMA_ROWS;
      pic_chroma_phys[pic_count] = (pic_chroma_phys[pic_count - 1] +
                                    int'(pic_cfg[pic_count - 1].height) / 2) % CHROMA_ROWS;
    end
    pic_count++;
  endtask

  task automatic wait_done(int limit, string name);
    int start;
    start = cycle;
    while ((base_rows.size() != 0 || base_busy || requests[0].size() != 0 ||
            requests[1].size() != 0 || expected[0].size() != 0 || expected[1].size() != 0) &&
           cycle - start < limit) begin
      @(posedge clk);
    end
    if (cycle - start >= limit) begin
      $error("%s: stuck with %0d base rows, requests %0d/%0d, beats %0d/%0d left", name,
             base_rows.size(), requests[0].size(), requests[1].size(), expected[0].size(),
             expected[1].size());
      failures++;
    end
    repeat (60) @(posedge clk);
  endtask

  task automatic check_credits(string name);
    if (luma_credits != LUMA_ROWS || chroma_credits != CHROMA_ROWS) begin
      $error("%s: %0d luma and %0d chroma credits held at the end", name, luma_credits,
             chroma_credits);
      failures++;
    end else begin
      $display("%s: all credits returned", name);
    end
  endtask

  task automatic report(string name, logic [3:0] want_errors);
    $display("%s: %0d/%0d blocks, %0d windows and %0d held rows checked, errors %b", name,
             accepted_count[0], accepted_count[1], windows_checked, holds_checked, errors);
    if (errors !== want_errors) begin
      $error("%s: error bits %b, expected %b", name, errors, want_errors);
      failures++;
    end
  endtask

  // two pictures at 2x, a commit during the second, then one at 1.5x
  task automatic scenario_pictures();
    cfg_t cfg_2x;
    cfg_t cfg_1p5x;
    $display("scenario: pictures at 2x and 1.5x under back-pressure");
    reset_all();
    check_memory = 1'b1;
    base_gap_pct = 20;
    out_stall_pct = 30;
    write_stall_pct = 30;
    req_gap_pct = 20;
    cfg_2x = make_cfg(64, 48, 32768, 5, -3, 1'b1, 1'b1);
    cfg_1p5x = make_cfg(64, 40, 43691, -9, 7, 1'b1, 1'b1);
    add_picture(cfg_2x);
    add_picture(cfg_2x);
    add_picture(cfg_1p5x);
    commit(cfg_2x);
    for (int pic = 0; pic < 3; pic++) begin
      queue_picture(pic);
      queue_requests(0, pic, 70);
      queue_requests(1, pic, 50);
    end
    // commit the 1.5x picture once the second picture has taken its context
    wait (u_rowtrack.base_pic == 2'd1);
    commit(cfg_1p5x);
    wait_done(400000, "pictures");
    report("pictures", 4'b0000);
    check_credits("pictures");
    if (takes != 2) begin
      $error("pictures: %0d configurations taken, expected 2", takes);
      failures++;
    end
  endtask

  // one core disabled in a picture, the other alone
  task automatic scenario_one_core();
    cfg_t cfg_core0;
    cfg_t cfg_core1;
    $display("scenario: one core disabled in each picture");
    reset_all();
    check_memory = 1'b1;
    base_gap_pct = 0;
    out_stall_pct = 10;
    write_stall_pct = 20;
    req_gap_pct = 5;
    cfg_core0 = make_cfg(48, 48, 32768, 0, 0, 1'b1, 1'b0);
    cfg_core1 = make_cfg(48, 48, 43691, 3, 1, 1'b0, 1'b1);
    add_picture(cfg_core0);
    add_picture(cfg_core1);
    commit(cfg_core0);
    queue_picture(0);
    queue_picture(1);
    queue_requests(0, 0, 100);
    queue_requests(1, 1, 100);
    wait (u_rowtrack.base_pic == 2'd0);
    commit(cfg_core1);
    wait_done(200000, "one core");
    report("one core", 4'b0000);
    check_credits("one core");
  endtask

  // 16x16 luma blocks from both cores, stream always ready
  task automatic scenario_timing();
    cfg_t cfg;
    $display("scenario: latency and block time");
    reset_all();
    check_memory = 1'b1;
    base_gap_pct = 0;
    out_stall_pct = 0;
    write_stall_pct = 0;
    req_gap_pct = 0;
    cfg = make_cfg(96, 64, 32768, 0, 0, 1'b1, 1'b1);
    add_picture(cfg);
    commit(cfg);
    queue_picture(0);
    // let the rows of the first bands arrive before the requests come
    repeat (3000) @(posedge clk);
    worst_latency = 0;
    best_latency = 1000;
    worst_spacing = 0;
    measure_spacing = 1'b1;
    queue_luma_blocks(0, 0, 0, 1);
    queue_luma_blocks(1, 0, 0, 1);
    while (requests[0].size() != 0 || requests[1].size() != 0 || expected[0].size() != 0 ||
           expected[1].size() != 0) begin
      @(posedge clk);
    end
    measure_spacing = 1'b0;
    queue_requests(0, 0, 100);
    queue_requests(1, 0, 100);
    wait_done(200000, "timing");
    $display("timing: accept to first tvalid %0d..%0d cycles, first beats at most %0d apart",
             best_latency, worst_latency, worst_spacing);
    if (worst_latency != best_latency || worst_spacing != 4 * WALK_CYCLES) begin
      $error("timing: latency %0d..%0d, spacing %0d", best_latency, worst_latency,
             worst_spacing);
      failures++;
    end
  endtask

  // malformed requests and base rows, then a clean picture
  task automatic scenario_faults();
    cfg_t cfg;
    request_t request;
    $display("scenario: malformed requests and base rows");
    reset_all();
    check_memory = 1'b0;
    base_gap_pct = 10;
    out_stall_pct = 10;
    write_stall_pct = 20;
    req_gap_pct = 10;
    cfg = make_cfg(64, 48, 32768, 0, 0, 1'b1, 1'b1);
    add_picture(cfg);
    add_picture(cfg);
    commit(cfg);
    queue_picture(0);
    queue_picture(1);
    // a plane 3 row, an early and a late end, a cut row and a row without its start
    base_rows.insert(4, '{0, 0, 0, 0, FAULT_PLANE3});
    base_rows[9].fault = FAULT_EARLY;
    base_rows[13].fault = FAULT_LATE;
    base_rows[16].fault = FAULT_CUT;
    base_rows[22].fault = FAULT_NO_START;
    // sizes out of range, plane 3, a tall chroma block, a block across a band edge
    requests[0].push_back('{0, 0, 0, 0, 0, 0, 1'b0});
    requests[0].push_back('{0, 8, 2, 20, 20, 3, 1'b0});
    requests[0].push_back('{0, 4, 0, 7, 12, 1, 1'b0});
    requests[0].push_back('{0, 0, 12, 8, 6, 0, 1'b0});
    requests[0].push_back('{0, 0, 16, 16, 16, 0, 1'b1});
    requests[1].push_back('{0, 16, 16, 16, 16, 0, 1'b1});
    queue_requests(0, 1, 60);
    queue_requests(1, 1, 60);
    wait_done(200000, "faults");
    report("faults", 4'b1111);
    check_credits("faults");
  endtask

  // a picture that ends early: the next picture start closes it
  task automatic scenario_short_picture();
    cfg_t cfg;
    int luma_sent;
    int cb_sent;
    int cr_sent;
    base_row_t kept [$];
    $display("scenario: picture start before the previous picture is complete");
    reset_all();
    check_memory = 1'b1;
    base_gap_pct = 10;
    out_stall_pct = 10;
    write_stall_pct = 20;
    req_gap_pct = 10;
    cfg = make_cfg(48, 64, 43691, 0, 0, 1'b1, 1'b1);
    add_picture(cfg);
    add_picture(cfg);
    commit(cfg);
    queue_picture(0);
    // leave out the last 13 luma, 7 Cb and 5 Cr rows of the first picture
    luma_sent = 0;
    cb_sent = 0;
    cr_sent = 0;
    foreach (base_rows[index]) begin
      base_row_t row;
      row = base_rows[index];
      if ((row.plane == 0 && row.row < 64 - 13) || (row.plane == 1 && row.row < 32 - 7) ||
          (row.plane == 2 && row.row < 32 - 5)) begin
        kept.push_back(row);
        if (row.plane == 0) luma_sent++;
        if (row.plane == 1) cb_sent++;
        if (row.plane == 2) cr_sent++;
      end
    end
    base_rows = kept;
    queue_picture(1);
    pic_check[0] = 1'b0;
    pic_luma_phys[1] = luma_sent % LUMA_ROWS;
    pic_chroma_phys[1] = ((cb_sent > cr_sent) ? cb_sent : cr_sent) % CHROMA_ROWS;
    queue_requests(0, 0, 60);
    queue_requests(1, 0, 60);
    queue_requests(0, 1, 60);
    queue_requests(1, 1, 60);
    wait_done(200000, "short picture");
    report("short picture", 4'b0100);
    check_credits("short picture");
  endtask

  // one stream stopped: the other core goes on
  task automatic scenario_stall();
    cfg_t cfg;
    $display("scenario: one output stream stopped");
    reset_all();
    check_memory = 1'b1;
    base_gap_pct = 0;
    out_stall_pct = 0;
    write_stall_pct = 10;
    req_gap_pct = 0;
    cfg = make_cfg(96, 48, 32768, 0, 0, 1'b1, 1'b1);
    add_picture(cfg);
    commit(cfg);
    queue_picture(0);
    repeat (2000) @(posedge clk);
    stall_core_pct[0] = 100;
    queue_luma_blocks(0, 0, 0, 1);
    queue_luma_blocks(1, 0, 0, 1);
    repeat (3000) @(posedge clk);
    $display("stall: core 0 took %0d blocks and core 1 %0d while core 0's stream was stopped",
             accepted_count[0], accepted_count[1]);
    if (accepted_count[1] != 12 || accepted_count[0] > 3) begin
      $error("stall: core 1 was held up by core 0's stream");
      failures++;
    end
    stall_core_pct[0] = 0;
    queue_requests(0, 0, 80);
    queue_requests(1, 0, 80);
    wait_done(200000, "stall");
    report("stall", 4'b0000);
    check_credits("stall");
  endtask

  // a core reset in mid-traffic, then a clean picture
  task automatic scenario_reset();
    cfg_t cfg;
    $display("scenario: reset in mid-traffic");
    reset_all();
    check_memory = 1'b1;
    base_gap_pct = 10;
    out_stall_pct = 20;
    write_stall_pct = 20;
    req_gap_pct = 10;
    cfg = make_cfg(48, 32, 32768, 2, 1, 1'b1, 1'b1);
    add_picture(cfg);
    commit(cfg);
    queue_picture(0);
    queue_requests(0, 0, 100);
    queue_requests(1, 0, 100);
    repeat (1500 + $urandom_range(500)) @(posedge clk);
    $display("reset: %0d/%0d blocks taken before the reset", accepted_count[0],
             accepted_count[1]);
    reset_all();
    cfg = make_cfg(48, 32, 43691, -4, 2, 1'b1, 1'b1);
    add_picture(cfg);
    add_picture(cfg);
    queue_picture(0);
    queue_picture(1);
    queue_requests(0, 0, 100);
    queue_requests(1, 0, 100);
    queue_requests(0, 1, 50);
    queue_requests(1, 1, 50);
    // nothing is accepted before the commit
    repeat (500) @(posedge clk);
    if (accepted_count[0] != 0 || accepted_count[1] != 0 || u_rowtrack.allocated[0]) begin
      $error("reset: work started without a configuration");
      failures++;
    end
    commit(cfg);
    wait_done(200000, "reset");
    report("reset", 4'b0000);
    check_credits("reset");
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    failures = 0;
    cycle = 0;
    windows_checked = 0;
    holds_checked = 0;
    measure_spacing = 1'b0;
    rst = 1'b1;
    scenario_timing();
    scenario_pictures();
    scenario_one_core();
    scenario_faults();
    scenario_short_picture();
    scenario_stall();
    scenario_reset();
    if (failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d failures)", failures);
      $error("failed");
    end
    $finish;
  end

endmodule
