// Resampler top-level testbench

module ilr_tb;
  import ilr_tb_pkg::*;

  // file buffers for $readmemh
  localparam int CONFIG_MAX = 4096;
  localparam int BASE_MAX = 1 << 20;
  localparam int REQUEST_MAX = 1 << 16;
  localparam int EXPECT_MAX = 1 << 19;

  // core and fabric clocks
  real core_period = 0.84175;
  real hclk_period = 3.3721;
  real hclk_phase = 0.3;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  longint cycle = 0;
  longint hcycle = 0;

  initial begin : core_clock
    realtime next_edge;
    void'($value$plusargs("period_ns=%f", core_period));
    next_edge = core_period / 2.0;
    forever begin
      #(next_edge - $realtime);
      core_clk = ~core_clk;
      next_edge += core_period / 2.0;
    end
  end

  // hclk runs 0.15% slow of 3367 ps, so its phase drifts across core_clk
  initial begin : fabric_clock
    realtime next_edge;
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    hclk_phase = 0.3 + 0.1 * (phase_seed % 7);
    next_edge = hclk_phase;
    forever begin
      #(next_edge - $realtime);
      hclk = ~hclk;
      next_edge += hclk_period / 2.0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  // device under test
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [63:0] bl_tdata = '0;
  logic [3:0]  bl_tuser = '0;
  logic        bl_tlast = 1'b0;
  logic        bl_tvalid = 1'b0;
  logic        bl_tready;
  logic        bl_credit_luma;
  logic        bl_credit_chroma;
  logic [1:0]  req_valid = '0;
  logic [1:0]  req_ready;
  logic [11:0] req_x [2];
  logic [11:0] req_y [2];
  logic [4:0]  req_w [2];
  logic [4:0]  req_h [2];
  logic [1:0]  req_plane [2];
  logic [1:0]  req_last = '0;
  logic [63:0] out_tdata [2];
  logic [1:0]  out_tlast;
  logic [1:0]  out_tvalid;
  logic [1:0]  out_tready = '0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [15:0] scan_out;

  initial begin
    for (int c = 0; c < 2; c++) begin
      req_x[c] = '0;
      req_y[c] = '0;
      req_w[c] = '0;
      req_h[c] = '0;
      req_plane[c] = '0;
    end
  end

  // one slave on the bus, so HREADY is its own HREADYOUT
  assign hready = hreadyout;

  ilr dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .bl_tdata         (bl_tdata),
    .bl_tuser         (bl_tuser),
    .bl_tlast         (bl_tlast),
    .bl_tvalid        (bl_tvalid),
    .bl_tready        (bl_tready),
    .bl_credit_luma   (bl_credit_luma),
    .bl_credit_chroma (bl_credit_chroma),
    .el0_req_valid    (req_valid[0]),
    .el0_req_ready    (req_ready[0]),
    .el0_req_x        (req_x[0]),
    .el0_req_y        (req_y[0]),
    .el0_req_w        (req_w[0]),
    .el0_req_h        (req_h[0]),
    .el0_req_plane    (req_plane[0]),
    .el0_req_last     (req_last[0]),
    .el0_tdata        (out_tdata[0]),
    .el0_tlast        (out_tlast[0]),
    .el0_tvalid       (out_tvalid[0]),
    .el0_tready       (out_tready[0]),
    .el1_req_valid    (req_valid[1]),
    .el1_req_ready    (req_ready[1]),
    .el1_req_x        (req_x[1]),
    .el1_req_y        (req_y[1]),
    .el1_req_w        (req_w[1]),
    .el1_req_h        (req_h[1]),
    .el1_req_plane    (req_plane[1]),
    .el1_req_last     (req_last[1]),
    .el1_tdata        (out_tdata[1]),
    .el1_tlast        (out_tlast[1]),
    .el1_tvalid       (out_tvalid[1]),
    .el1_tready       (out_tready[1]),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out)
  );

  // run state
  string test_name = "workload";
  string case_list = "";
  string case_dir = "tests/cases/";
  int unsigned seed = 1;
  int unsigned rng = 32'h1234_5678;
  int unsigned base_rng = 32'h2468_ACE1;
  int unsigned request_rng = 32'h1357_9BDF;
  int unsigned sink_rng = 32'h0F1E_2D3C;
  longint cycle_limit = 2000000;

  // $fatal and not $finish, which would let the calling process run on to its next delay
  function automatic void fail(string message);
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $time);
    $fatal(1, "bench check failed");
  endfunction

  // one draw of the traffic generator's own sequence
  function automatic int draw(int low, int high);
    rng = next_random(rng);
    return low + int'(rng % (high - low + 1));
  endfunction

  // one core cycle of a wait that must end within a limit
  task automatic step_within(longint start, int limit, string what);
    @(posedge core_clk);
    if (cycle - start > limit) fail($sformatf("%s: not within %0d cycles", what, limit));
  endtask

  // traffic controls, written by the test sequence only
  bit traffic_on = 1'b0;
  int segment = 0;
  int base_gap_pct = 0;
  int request_gap_pct [2] = '{0, 0};
  int ready_pct [2] = '{100, 100};
  bit sink_hold [2] = '{1'b0, 1'b0};
  int request_limit [2] = '{1 << 30, 1 << 30};
  bit first_row_free = 1'b0;
  bit ignore_credits = 1'b0;
  int row_pace = 0;
  longint picture_start_at = 0;

  // segment contents: configurations, base beats, requests, expected beats
  config_t pic_config [$];
  bit pic_commit [$];
  bit pic_ready [$];
  int pic_seed [$];
  logic [63:0] config_words [$];
  int config_first [$];
  int config_last [$];
  logic [71:0] base_beats [$];
  logic [39:0] requests [2][$];
  request_t served [2][$];
  int request_pic [2][$];
  logic [67:0] expected [2][$];
  bit zero_request [2][$];
  int progress_picture [2] = '{-1, -1};
  int progress_band [2] = '{0, 0};
  logic [31:0] segment_errors = 0;
  bit hreset_after_commit [$];
  bit pic_odd_rows [$];

  // register values the bench has written (its view of the AHB shadow)
  logic [31:0] reg_written [0:4] = '{default: '0};

  // ------------------------------------------------------------------
  // Base core: rows under credits
  // ------------------------------------------------------------------

  int base_segment = -1;
  int base_pos = 0;
  bit base_presenting = 1'b0;
  int base_picture = -1;
  int luma_granted = 0;
  int chroma_granted = 0;
  int luma_started = 0;
  int cb_started = 0;
  int cr_started = 0;
  int chroma_taken = 0;
  int cb_in_picture = 0;
  int cr_in_picture = 0;
  int luma_dropped = 0;
  int chroma_dropped = 0;
  int pics_started = 0;
  longint pic_start_cycle [$];
  int rows_written [int];
  longint row_written_at [longint];
  int row_plane = 0;
  bit row_dropped = 1'b0;
  longint base_activity = 0;
  longint row_end_cycle = 0;
  bit row_free_used = 1'b0;

  function automatic longint row_key(int picture, int plane, int row);
    return (longint'(picture) << 20) | (longint'(plane) << 16) | longint'(row);
  endfunction

  function automatic bit base_may_present(logic [71:0] word);
    logic [3:0] tuser = word[68:65];
    int plane = tuser[2:1];
    if (tuser[3] && (base_picture + 1 >= pic_ready.size() || !pic_ready[base_picture + 1]))
      return 1'b0;
    if (tuser[3] && cycle < picture_start_at) return 1'b0;
    if (tuser[0] && cycle - row_end_cycle < row_pace) return 1'b0;

    // A row costs a credit even when the block drops it. Only a plane-3 row is free.
    if (!(tuser[0] || word[70]) || plane == 3) return 1'b1;
    if (first_row_free && !row_free_used) return 1'b1;
    if (ignore_credits) return 1'b1;
    case (plane)
      1: return cb_in_picture < cr_in_picture || chroma_taken < chroma_granted;
      2: return cr_in_picture < cb_in_picture || chroma_taken < chroma_granted;
      default: return luma_started < luma_granted;
    endcase
  endfunction

  always @(posedge core_clk) begin : base_core
    logic [71:0] word;
    int key;
    int count;
    bit gap;

    // count credits since the last core reset
    if (!core_rst_n) begin
      luma_granted = 0;
      chroma_granted = 0;
      luma_started = 0;
      cb_started = 0;
      cr_started = 0;
      chroma_taken = 0;
      cb_in_picture = 0;
      cr_in_picture = 0;
      luma_dropped = 0;
      chroma_dropped = 0;
    end else begin
      luma_granted += int'(bl_credit_luma);
      chroma_granted += int'(bl_credit_chroma);
    end

    // start a new segment
    if (base_segment != segment) begin
      base_segment = segment;
      base_pos = 0;
      base_presenting = 1'b0;
      base_picture = -1;
      pics_started = 0;
      pic_start_cycle.delete();
      rows_written.delete();
      row_written_at.delete();
      row_free_used = 1'b0;
    end

    if (!traffic_on || !core_rst_n) begin
      base_presenting = 1'b0;
      bl_tvalid <= 1'b0;
    end else begin
      // account for a transfer
      if (base_presenting && bl_tready) begin
        word = base_beats[base_pos];
        if (word[68]) begin
          base_picture++;
          pics_started++;
          pic_start_cycle.push_back(cycle);
          cb_in_picture = 0;
          cr_in_picture = 0;
        end
        if (word[65] || word[70]) begin
          row_plane = int'(word[67:66]);
          row_dropped = word[71];
          if (first_row_free && !row_free_used) row_free_used = 1'b1;
          case (row_plane)
            0: begin
              luma_started++;
              luma_dropped += int'(row_dropped);
            end
            1: begin
              if (cb_in_picture >= cr_in_picture) begin
                chroma_taken++;
                chroma_dropped += int'(row_dropped);
              end
              cb_in_picture++;
              cb_started++;
            end
            2: begin
              if (cr_in_picture >= cb_in_picture) begin
                chroma_taken++;
                chroma_dropped += int'(row_dropped);
              end
              cr_in_picture++;
              cr_started++;
            end
            default: ;
          endcase
        end
        if (word[64] && base_picture >= 0 && row_plane != 3 && !row_dropped) begin
          key = base_picture * 4 + row_plane;
          count = rows_written.exists(key) ? rows_written[key] : 0;
          row_written_at[row_key(base_picture, row_plane, count)] = cycle;
          rows_written[key] = count + 1;
        end
        if (word[64]) row_end_cycle = cycle;
        base_pos++;
        base_presenting = 1'b0;
        base_activity = cycle;
      end

      // present the next beat
      base_rng = next_random(base_rng);
      gap = int'(base_rng % 100) < base_gap_pct;
      if (!base_presenting) begin
        if (base_pos < base_beats.size() && !gap && base_may_present(base_beats[base_pos])) begin
          word = base_beats[base_pos];
          bl_tdata <= word[63:0];
          bl_tlast <= word[64];
          bl_tuser <= word[68:65];
          bl_tvalid <= 1'b1;
          base_presenting = 1'b1;
        end else begin
          bl_tvalid <= 1'b0;
        end
      end
    end

    // credits in hand never exceed the buffer, dropped rows included
    if (luma_granted - luma_started > LUMA_CREDITS)
      fail($sformatf("luma credits: %0d granted, %0d rows sent (%0d dropped)", luma_granted,
                     luma_started, luma_dropped));
    if (chroma_granted - chroma_taken > CHROMA_CREDITS)
      fail($sformatf("chroma credits: %0d granted, %0d taken by %0d Cb and %0d Cr rows (%0d by dropped rows)",
                     chroma_granted, chroma_taken, cb_started, cr_started, chroma_dropped));
  end

  function automatic longint row_time(int picture, int plane, int row);
    longint key = row_key(picture, plane, row);
    return row_written_at.exists(key) ? row_written_at[key] : -1;
  endfunction

  // ------------------------------------------------------------------
  // Enhancement cores: requests
  // ------------------------------------------------------------------

  int request_segment = -1;
  int request_pos [2] = '{0, 0};
  bit request_presenting [2] = '{1'b0, 1'b0};
  longint present_cycle [2][$];
  longint accept_cycle [2][$];
  longint request_activity = 0;

  // A request is accepted only once every row of its window is written, so the last of them
  // must have been sent before. A picture that the next picture start has closed counts its
  // missing rows as written, and a malformed row can count before its last beat, so neither is
  // checked.
  function automatic void check_window_sent(int c, int index);
    int picture;
    int done;
    if (index >= served[c].size()) return;
    picture = request_pic[c][index];
    if (pics_started > picture + 1 || pic_odd_rows[picture]) return;
    done = window_done_cycle(c, index);

    // A zero answer waits for no row. Its last window row cannot even be sent before the
    // accept, because it lies the buffer's rows below a row that its core still holds.
    if (zero_request[c][index]) begin
      if (done >= 0 && longint'(done) < cycle) begin
        $display("  request x %0d y %0d w %0d h %0d plane %0d, picture %0d: last window row %0d sent at %0d",
                 served[c][index].x, served[c][index].y, served[c][index].w, served[c][index].h,
                 served[c][index].plane, picture,
                 window_last_row(pic_config[picture], served[c][index]), done);
        fail($sformatf("el%0d: zero-answered request %0d accepted after its window's last row was sent",
                       c, index));
      end
      return;
    end

    if (done < 0 || longint'(done) >= cycle) begin
      $display("  request x %0d y %0d w %0d h %0d plane %0d, picture %0d: last window row %0d sent at %0d",
               served[c][index].x, served[c][index].y, served[c][index].w, served[c][index].h,
               served[c][index].plane, picture,
               window_last_row(pic_config[picture], served[c][index]), done);
      fail($sformatf("el%0d: request %0d accepted before its window's last row was sent", c, index));
    end
  endfunction

  always @(posedge core_clk) begin : enhancement_requests
    logic [39:0] word;
    bit gap;

    if (request_segment != segment) begin
      request_segment = segment;
      for (int c = 0; c < 2; c++) begin
        request_pos[c] = 0;
        request_presenting[c] = 1'b0;
        present_cycle[c].delete();
        accept_cycle[c].delete();
      end
    end

    for (int c = 0; c < 2; c++) begin
      // ready only for a presented request
      if (core_rst_n && req_ready[c] === 1'b1 && req_valid[c] !== 1'b1)
        fail($sformatf("el%0d_req_ready high with no request presented", c));

      if (!traffic_on || !core_rst_n) begin
        request_presenting[c] = 1'b0;
        req_valid[c] <= 1'b0;
      end else begin
        if (request_presenting[c] && req_ready[c] === 1'b1) begin
          check_window_sent(c, request_pos[c]);
          accept_cycle[c].push_back(cycle);
          request_pos[c]++;
          request_presenting[c] = 1'b0;
          request_activity = cycle;
        end
        request_rng = next_random(request_rng);
        gap = int'(request_rng % 100) < request_gap_pct[c];
        if (!request_presenting[c]) begin
          if (request_pos[c] < requests[c].size() && request_pos[c] < request_limit[c] && !gap) begin
            word = requests[c][request_pos[c]];
            req_x[c] <= word[36:25];
            req_y[c] <= word[24:13];
            req_w[c] <= word[12:8];
            req_h[c] <= word[7:3];
            req_plane[c] <= word[2:1];
            req_last[c] <= word[0];
            req_valid[c] <= 1'b1;
            request_presenting[c] = 1'b1;
            present_cycle[c].push_back(cycle);
          end else begin
            req_valid[c] <= 1'b0;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Output streams: back-pressure, scoreboard, latency and block time
  // ------------------------------------------------------------------

  typedef struct {
    longint cycle;
    int core;
    int block;
  } block_start_t;

  int sink_segment = -1;
  int beats_checked [2] = '{0, 0};
  int blocks_done [2] = '{0, 0};
  int block_first_beat [2] = '{0, 0};
  bit beat_shown [2] = '{1'b0, 1'b0};
  bit in_block [2] = '{1'b0, 1'b0};
  longint not_ready_cycle [2] = '{-1, -1};
  block_start_t block_starts [$];
  logic [63:0] received [2][$];
  int latency_worst = -1;
  int latency_count = 0;
  int zero_blocks = 0;
  int zero_latency_worst = -1;
  longint sink_activity = 0;

  function automatic string beat_text(logic [63:0] data, logic last);
    return $sformatf("%03h %03h %03h %03h last %0d", data[57:48], data[41:32], data[25:16],
                     data[9:0], last);
  endfunction

  function automatic void report_mismatch(int c, logic [63:0] data, logic last, logic [67:0] want);
    int block = blocks_done[c];
    int offset = beats_checked[c] - block_first_beat[c];
    request_t r;
    $display("  el%0d beat %0d (block %0d, beat %0d of the block) at cycle %0d", c, beats_checked[c],
             block, offset, cycle);
    if (block < served[c].size()) begin
      r = served[c][block];
      $display("  request x %0d y %0d w %0d h %0d plane %0d last %0d, picture %0d: walk %0d row %0d",
               r.x, r.y, r.w, r.h, r.plane, r.last, request_pic[c][block], offset / r.h,
               r.y + offset % r.h);
    end
    $display("  expected lanes 3..0: %s", beat_text(want[63:0], want[64]));
    $display("  received lanes 3..0: %s", beat_text(data, last));
  endfunction

  always @(posedge core_clk) begin : output_streams
    logic [67:0] want;
    int latency;
    bit ready;

    if (sink_segment != segment) begin
      sink_segment = segment;
      for (int c = 0; c < 2; c++) begin
        beats_checked[c] = 0;
        blocks_done[c] = 0;
        block_first_beat[c] = 0;
        beat_shown[c] = 1'b0;
        in_block[c] = 1'b0;
        received[c].delete();
      end
      block_starts.delete();
    end

    for (int c = 0; c < 2; c++) begin
      if (out_tready[c] !== 1'b1) not_ready_cycle[c] = cycle;
      if (!core_rst_n) begin
        beat_shown[c] = 1'b0;
      end else if (out_tvalid[c] === 1'b1) begin
        // first presentation of a block's first beat
        if (!beat_shown[c] && !in_block[c]) begin
          block_starts.push_back('{cycle, c, blocks_done[c]});
          if (blocks_done[c] >= accept_cycle[c].size())
            fail($sformatf("el%0d: block %0d presented before its request was accepted", c,
                           blocks_done[c]));
          latency = int'(cycle - 1 - accept_cycle[c][blocks_done[c]]);
          if (not_ready_cycle[c] < accept_cycle[c][blocks_done[c]]) begin
            latency_count++;
            if (latency > latency_worst) latency_worst = latency;
          end

          // check a zero block's latency as a normal block's
          if (blocks_done[c] < zero_request[c].size() && zero_request[c][blocks_done[c]]) begin
            zero_blocks++;
            if (not_ready_cycle[c] < accept_cycle[c][blocks_done[c]]) begin
              if (latency > 24)
                fail($sformatf("el%0d: zero block %0d starts %0d cycles after its accept, over 24", c,
                               blocks_done[c], latency));
              if (latency > zero_latency_worst) zero_latency_worst = latency;
            end
          end
          in_block[c] = 1'b1;
        end
        beat_shown[c] = 1'b1;

        // transfer
        if (out_tready[c] === 1'b1) begin
          if (beats_checked[c] >= expected[c].size()) begin
            $display("  el%0d extra beat %s", c, beat_text(out_tdata[c], out_tlast[c]));
            fail($sformatf("el%0d: beat %0d beyond the %0d expected", c, beats_checked[c],
                           expected[c].size()));
          end
          want = expected[c][beats_checked[c]];
          if (out_tlast[c] !== want[64] || (!want[67] && out_tdata[c] !== want[63:0])) begin
            report_mismatch(c, out_tdata[c], out_tlast[c], want);
            fail($sformatf("el%0d: beat %0d differs from the expected beat", c, beats_checked[c]));
          end
          received[c].push_back(out_tdata[c]);
          beats_checked[c]++;
          beat_shown[c] = 1'b0;
          sink_activity = cycle;
          if (out_tlast[c]) begin
            blocks_done[c]++;
            block_first_beat[c] = beats_checked[c];
            in_block[c] = 1'b0;
          end
        end
      end

      // back-pressure for the next cycle
      sink_rng = next_random(sink_rng);
      ready = int'(sink_rng % 100) < ready_pct[c];
      out_tready[c] <= !sink_hold[c] && ready;
    end
  end

  // ------------------------------------------------------------------
  // Stream protocol and reset checks
  // ------------------------------------------------------------------

  int hold_errors [5];
  logic input_checks_on;
  assign input_checks_on = core_rst_n && traffic_on;

  ilr_tb_hold_check #(.WIDTH(69), .NAME("bl stream")) u_check_base (
    .clk(core_clk), .active(input_checks_on), .valid(bl_tvalid), .ready(bl_tready),
    .payload({bl_tuser, bl_tlast, bl_tdata}), .errors(hold_errors[0]));

  ilr_tb_hold_check #(.WIDTH(65), .NAME("el0 stream")) u_check_out_0 (
    .clk(core_clk), .active(core_rst_n), .valid(out_tvalid[0]), .ready(out_tready[0]),
    .payload({out_tlast[0], out_tdata[0]}), .errors(hold_errors[1]));

  ilr_tb_hold_check #(.WIDTH(65), .NAME("el1 stream")) u_check_out_1 (
    .clk(core_clk), .active(core_rst_n), .valid(out_tvalid[1]), .ready(out_tready[1]),
    .payload({out_tlast[1], out_tdata[1]}), .errors(hold_errors[2]));

  ilr_tb_hold_check #(.WIDTH(37), .NAME("el0 request")) u_check_request_0 (
    .clk(core_clk), .active(input_checks_on), .valid(req_valid[0]), .ready(req_ready[0]),
    .payload({req_x[0], req_y[0], req_w[0], req_h[0], req_plane[0], req_last[0]}),
    .errors(hold_errors[3]));

  ilr_tb_hold_check #(.WIDTH(37), .NAME("el1 request")) u_check_request_1 (
    .clk(core_clk), .active(input_checks_on), .valid(req_valid[1]), .ready(req_ready[1]),
    .payload({req_x[1], req_y[1], req_w[1], req_h[1], req_plane[1], req_last[1]}),
    .errors(hold_errors[4]));

  // core reset window: effect from the third edge after the port falls to the third after it rises
  int reset_low_edges = 0;
  int reset_high_edges = 1 << 20;
  int reset_last_low = 0;
  bit core_reset_seen = 1'b0;
  bit core_quiet;

  always @(posedge core_clk) begin : reset_checks
    if (!core_rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end else begin
      if (reset_high_edges == 0) reset_last_low = reset_low_edges;
      reset_low_edges = 0;
      if (reset_high_edges < (1 << 20)) reset_high_edges++;
    end
    core_quiet = (!core_rst_n && reset_low_edges >= 5)
                 || (core_rst_n && reset_last_low >= 5 && reset_high_edges <= 2);
    if (core_quiet) core_reset_seen = 1'b1;

    if (core_quiet && (bl_tready !== 1'b0 || req_ready !== 2'b00 || out_tvalid !== 2'b00
                       || bl_credit_luma !== 1'b0 || bl_credit_chroma !== 1'b0))
      fail($sformatf("core domain in reset but bl_tready %b, req_ready %b, tvalid %b, credits %b%b",
                     bl_tready, req_ready, out_tvalid, bl_credit_luma, bl_credit_chroma));

    // control outputs are known once the reset has acted
    if (core_reset_seen && $isunknown({bl_tready, bl_credit_luma, bl_credit_chroma, req_ready,
                                       out_tvalid, out_tlast}))
      fail($sformatf("unknown control output: bl_tready %b credits %b%b req_ready %b tvalid %b tlast %b",
                     bl_tready, bl_credit_luma, bl_credit_chroma, req_ready, out_tvalid, out_tlast));

    for (int i = 0; i < 5; i++)
      if (hold_errors[i] != 0) fail("stream rule broken");

    if (cycle > cycle_limit) fail($sformatf("watchdog: run longer than %0d core cycles", cycle_limit));
  end

  // The array index checks and the zero decision's freshness check are probes
  // bound inside the RTL (ilr_tb_probes.sv), which the project's own probe
  // runs add to this bench.

  bit fabric_reset_seen = 1'b0;

  always @(posedge hclk) begin : fabric_checks
    if (!hresetn) fabric_reset_seen <= 1'b1;
    if (fabric_reset_seen && hresetn && $isunknown({hreadyout, hresp}))
      fail($sformatf("unknown AHB output: hreadyout %b hresp %b", hreadyout, hresp));
  end

  // ------------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------------

  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    bit form_ok;
    int waits;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];
  bit ahb_busy = 1'b0;

  task automatic ahb_acquire();
    while (ahb_busy) @(posedge hclk);
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_busy = 1'b0;
  endtask

  // fabric inputs change a little after the hclk edge, and outputs are sampled at the falling
  // edge, so that nothing in the bench races the block's own registers
  localparam real DRIVE_DELAY = 0.05;

  task automatic hclk_step();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic ahb_drive_address(int index);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ahb_ops[index].addr;
    hwrite = ahb_ops[index].write;
    hsize = ahb_ops[index].size;
  endtask

  // run ahb_ops back to back; call just after hclk_step
  task automatic ahb_run();
    int address_op = 0;
    int data_op = -1;
    int next_op = 1;
    int error_waits = 0;
    bit error_last = 1'b0;
    bit ready;
    bit response;
    logic [31:0] read_data;

    ahb_drive_address(0);
    forever begin
      @(negedge hclk);
      ready = hreadyout === 1'b1;
      response = hresp === 1'b1;
      read_data = hrdata;
      hclk_step();
      if (data_op >= 0) begin
        // two-cycle ERROR: HRESP high with HREADYOUT low, then both high
        if (ready) begin
          ahb_ops[data_op].error = response;
          ahb_ops[data_op].rdata = read_data;
          ahb_ops[data_op].form_ok = response ? error_last && error_waits == 1 : error_waits == 0;
        end else begin
          error_waits += int'(response);
          error_last = response;
          ahb_ops[data_op].waits++;
          if (ahb_ops[data_op].waits > 4000) fail("AHB transfer stalled for 4000 hclk cycles");
        end
      end
      if (ready) begin
        data_op = address_op;
        address_op = -1;
        error_waits = 0;
        error_last = 1'b0;
        if (data_op >= 0) hwdata = ahb_ops[data_op].wdata;
        if (next_op < ahb_ops.size()) begin
          ahb_drive_address(next_op);
          address_op = next_op;
          next_op++;
        end else begin
          hsel = 1'b0;
          htrans = 2'b00;
        end
        if (data_op < 0) break;
      end
    end
  endtask

  function automatic void ahb_queue(bit write, logic [11:0] addr, logic [31:0] data,
                                    logic [2:0] size = 3'd2);
    ahb_op_t op;
    op.write = write;
    op.addr = addr;
    op.size = size;
    op.wdata = data;
    op.rdata = '0;
    op.error = 1'b0;
    op.form_ok = 1'b0;
    op.waits = 0;
    ahb_ops.push_back(op);
  endfunction

  // run the queued transfers and check that each got the response it should
  task automatic ahb_execute(bit expect_error = 1'b0);
    ahb_acquire();
    hclk_step();
    ahb_run();
    foreach (ahb_ops[i]) begin
      if (!ahb_ops[i].form_ok)
        fail($sformatf("AHB %s 0x%03h: malformed response", ahb_ops[i].write ? "write" : "read",
                       ahb_ops[i].addr));
      if (ahb_ops[i].error != expect_error)
        fail($sformatf("AHB %s 0x%03h size %0d: %s response, expected %s",
                       ahb_ops[i].write ? "write" : "read", ahb_ops[i].addr, ahb_ops[i].size,
                       ahb_ops[i].error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
      if (ahb_ops[i].write && !ahb_ops[i].error && ahb_ops[i].addr <= REG_COMMIT
          && ahb_ops[i].addr[1:0] == 2'b00)
        reg_written[ahb_ops[i].addr[4:2]] = ahb_ops[i].wdata;
    end
    ahb_release();
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, output int waits);
    ahb_ops.delete();
    ahb_queue(1'b1, addr, data);
    ahb_execute();
    waits = ahb_ops[0].waits;
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_ops.delete();
    ahb_queue(1'b0, addr, '0);
    ahb_execute();
    data = ahb_ops[0].rdata;
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(REG_STATUS, status);
  endtask

  // wait until STATUS shows exactly the wanted bits under the mask
  task automatic wait_status(logic [31:0] mask, logic [31:0] want, int tries, string what);
    logic [31:0] status;
    for (int i = 0; i < tries; i++) begin
      read_status(status);
      if ((status & mask) == want) return;
    end
    fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h", what, status, want, mask));
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  // assert core_rst_n between edges and hold it for whole core cycles
  task automatic core_reset(int cycles, real fraction = 0.37);
    @(posedge core_clk);
    #(core_period * fraction);
    core_rst_n = 1'b0;
    traffic_on = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_period * fraction);
    core_rst_n = 1'b1;
  endtask

  // hresetn is synchronous: driven on hclk edges
  task automatic fabric_reset(int cycles);
    hclk_step();
    fabric_reset_from_next_edge(cycles);
  endtask

  // hresetn low from the next hclk edge on; call just after hclk_step
  task automatic fabric_reset_from_next_edge(int cycles);
    hresetn = 1'b0;
    repeat (cycles) hclk_step();
    hresetn = 1'b1;
    for (int i = 0; i < 5; i++) reg_written[i] = '0;
  endtask

  // wait for the credits that follow a core reset
  task automatic expect_initial_credits(int luma_used = 0);
    longint start = cycle;
    while (luma_granted < LUMA_CREDITS || chroma_granted < CHROMA_CREDITS) begin
      @(posedge core_clk);
      if (cycle - start > 80)
        fail($sformatf("after core reset: %0d luma and %0d chroma credits in 80 cycles",
                       luma_granted, chroma_granted));
    end
    repeat (8) @(posedge core_clk);
    if (luma_granted != LUMA_CREDITS && luma_used == 0)
      fail($sformatf("after core reset: %0d luma credits, expected 21", luma_granted));
    if (chroma_granted != CHROMA_CREDITS)
      fail($sformatf("after core reset: %0d chroma credits, expected 9", chroma_granted));
  endtask

  // ------------------------------------------------------------------
  // Segment contents
  // ------------------------------------------------------------------

  function automatic void clear_segment();
    pic_config.delete();
    pic_commit.delete();
    pic_ready.delete();
    pic_seed.delete();
    config_words.delete();
    config_first.delete();
    config_last.delete();
    hreset_after_commit.delete();
    pic_odd_rows.delete();
    base_beats.delete();
    for (int c = 0; c < 2; c++) begin
      requests[c].delete();
      served[c].delete();
      request_pic[c].delete();
      expected[c].delete();
      zero_request[c].delete();
      progress_picture[c] = -1;
      progress_band[c] = 0;
    end
    segment_errors = 0;
    zero_blocks = 0;
    zero_latency_worst = -1;
  endfunction

  // Record whether a served request of core c is answered with zeros, with the highest band
  // the core has presented in its picture as its progress.
  function automatic bit note_zero_answer(int c, request_t s, int picture);
    bit zero;
    if (picture != progress_picture[c]) begin
      progress_picture[c] = picture;
      progress_band[c] = 0;
    end
    if (band_of(s.plane, s.y) > progress_band[c]) progress_band[c] = band_of(s.plane, s.y);
    zero = zero_answer(pic_config[picture], s, progress_band[c]);
    zero_request[c].push_back(zero);
    return zero;
  endfunction

  // cores with a zero-answered request in the segment, as "el0", "el1" or "el0 and el1"
  function automatic string zero_cores();
    string cores = "";
    for (int c = 0; c < 2; c++)
      for (int i = 0; i < zero_request[c].size(); i++)
        if (zero_request[c][i]) begin
          cores = {cores, cores == "" ? "" : " and ", $sformatf("el%0d", c)};
          break;
        end
    return cores;
  endfunction

  // a picture whose configuration the segment writes (commit = 1) or that the test has committed
  function automatic void add_config(config_t cfg, bit commit, int picture_seed);
    logic [31:0] offsets;
    offsets = {8'(cfg.chroma_y), 8'(cfg.chroma_x), 8'(cfg.luma_y), 8'(cfg.luma_x)};
    pic_config.push_back(cfg);
    pic_commit.push_back(commit);
    pic_ready.push_back(1'b0);
    pic_seed.push_back(picture_seed);
    hreset_after_commit.push_back(1'b0);
    pic_odd_rows.push_back(1'b0);
    config_first.push_back(config_words.size());
    config_words.push_back({32'(REG_CTRL), 32'(cfg.enable)});
    config_words.push_back({32'(REG_BASE_SIZE), 5'd0, 11'(cfg.height), 5'd0, 11'(cfg.width)});
    config_words.push_back({32'(REG_SCALE), 16'(cfg.scale_y), 16'(cfg.scale_x)});
    config_words.push_back({32'(REG_OFFSET), offsets});
    config_words.push_back({32'(REG_COMMIT), 32'd1});
    config_last.push_back(config_words.size() - 1);
  endfunction

  typedef enum int {ROW_NORMAL, ROW_SHORT, ROW_LONG, ROW_CUT, ROW_PLANE3, ROW_EXTRA, ROW_CUT_WORD,
                    ROW_CUT_PLANE3, ROW_NO_START} row_form_t;

  // Base beats of a generated picture. Rows go in groups of two luma rows, a Cb and a Cr row,
  // in that order or shuffled within each group, or with one plane lead luma rows ahead of the
  // groups. One luma row can be malformed: ending early or late, cut by the next row start
  // after 40 samples or after its first word, followed by a plane-3 row, whole or after its
  // first word, after the last row, followed by a row the picture does not have, or sent
  // without its row start flag. Bit 71 marks the first beat of a row that the block drops, and
  // bit 70 the first beat of a row sent without the flag.
  function automatic void add_base_picture(int picture, bit junk, int odd_row = -1,
                                           row_form_t odd_form = ROW_NORMAL, bit shuffle = 1'b0,
                                           int lead = 0);
    config_t cfg = pic_config[picture];
    int next_row [0:3] = '{0, 0, 0, 0};
    bit first = 1'b1;
    int order_plane [$];
    int order_row [$];
    bit order_dropped [$];

    if (odd_form inside {ROW_LONG, ROW_CUT, ROW_CUT_WORD, ROW_CUT_PLANE3}) pic_odd_rows[picture] = 1'b1;

    // luma rows ahead of the groups by lead rows, chroma ahead if lead is negative
    while (lead != 0 && (next_row[0] < cfg.height || next_row[1] < cfg.height / 2)) begin
      if (next_row[0] < cfg.height && (next_row[0] == 0 || next_row[1] >= cfg.height / 2
                                       || next_row[0] < 2 * next_row[1] + 2 + lead)) begin
        order_plane.push_back(0);
        order_row.push_back(next_row[0]++);
        order_dropped.push_back(1'b0);
      end else begin
        for (int plane = 1; plane < 3; plane++) begin
          order_plane.push_back(plane);
          order_row.push_back(next_row[1]);
          order_dropped.push_back(1'b0);
        end
        next_row[1]++;
      end
    end

    for (int group = 0; lead == 0 && group < cfg.height / 2; group++) begin
      int planes [0:3] = '{0, 0, 1, 2};
      if (shuffle)
        for (int i = 3; i > (group == 0 ? 1 : 0); i--) begin
          int j = draw(group == 0 ? 1 : 0, i);
          int t = planes[i];
          planes[i] = planes[j];
          planes[j] = t;
        end
      for (int i = 0; i < 4; i++) begin
        order_plane.push_back(planes[i]);
        order_row.push_back(next_row[planes[i]]++);
        order_dropped.push_back(1'b0);
        if (planes[i] == 0 && next_row[0] - 1 == odd_row
            && (odd_form == ROW_PLANE3 || odd_form == ROW_CUT_PLANE3)) begin
          order_plane.push_back(3);
          order_row.push_back(odd_row);
          order_dropped.push_back(1'b1);
        end
      end
    end
    if (odd_form == ROW_EXTRA) begin
      order_plane.push_back(0);
      order_row.push_back(cfg.height);
      order_dropped.push_back(1'b1);
    end

    foreach (order_plane[i]) begin
      int plane = order_plane[i];
      int row = order_row[i];
      int count = (plane_width(cfg, plane == 3 ? 0 : plane) + 3) / 4;
      int last_beat = count - 1;
      bit odd = plane == 0 && row == odd_row;
      bit ends = 1'b1;
      if (odd && odd_form == ROW_SHORT) last_beat = count - 3;
      if (odd && odd_form == ROW_LONG) last_beat = count + 1;
      if (odd && (odd_form == ROW_CUT || odd_form == ROW_CUT_WORD || odd_form == ROW_CUT_PLANE3)) begin
        last_beat = odd_form == ROW_CUT ? count - 3 : 5;
        ends = 1'b0;
      end
      add_base_row(picture, plane, row, junk, first, last_beat, ends, order_dropped[i],
                   odd && odd_form == ROW_NO_START);
      first = 1'b0;
    end
  endfunction

  // beats 0 to last_beat of one base row, with tlast on the last one if the row ends there
  function automatic void add_base_row(int picture, int plane, int row, bit junk, bit first,
                                       int last_beat, bit ends = 1'b1, bit dropped = 1'b0,
                                       bit unflagged = 1'b0);
    int width = plane_width(pic_config[picture], plane == 3 ? 0 : plane);
    for (int beat = 0; beat <= last_beat; beat++) begin
      logic [63:0] data = '0;
      logic [3:0] tuser;
      for (int slot = 0; slot < 4; slot++) begin
        int column = 4 * beat + slot;
        logic [15:0] container;
        container = 16'(draw(0, 65535));
        if (!junk) container = 16'h0000;
        if (column < width) begin
          container[9:0] = 10'(base_sample(pic_seed[picture], picture, plane, row, column));
          if (!junk) container[15:10] = '0;
        end
        data[16*slot +: 16] = container;
      end
      tuser = {first && beat == 0, 2'(plane), beat == 0 && !unflagged};
      base_beats.push_back({dropped && beat == 0, unflagged && beat == 0, 1'b0, tuser,
                            ends && beat == last_beat, data});
    end
  endfunction

  // The first rows of a picture, which the next picture start cuts short: two luma rows, a Cb
  // and a Cr row in each group while each plane has rows left.
  function automatic void add_cut_picture(int picture, int luma_rows, int cb_rows, int cr_rows);
    int rows [0:2] = '{luma_rows, cb_rows, cr_rows};
    bit first = 1'b1;
    for (int group = 0; 2 * group < luma_rows || group < cb_rows || group < cr_rows; group++)
      for (int i = 0; i < 4; i++) begin
        int plane = i < 2 ? 0 : i - 1;
        int row = i < 2 ? 2 * group + i : group;
        if (row >= rows[plane]) continue;
        add_base_row(picture, plane, row, 1'b0, first,
                     (plane_width(pic_config[picture], plane) + 3) / 4 - 1);
        first = 1'b0;
      end
  endfunction

  // one request and the beats the model expects for it
  function automatic void add_request(int c, request_t r, int picture, bit dont_care = 1'b0,
                                      int stale_row = -1, int stale_column = 0);
    logic [31:0] errors;
    request_t s = serve(r, errors);
    config_t cfg = pic_config[picture];
    int walks = (s.w + LANES - 1) / LANES;
    bit zero = note_zero_answer(c, s, picture);
    requests[c].push_back({1'b0, 12'(r.x), 12'(r.y), 5'(r.w), 5'(r.h), 2'(r.plane), 1'(r.last)});
    served[c].push_back(s);
    request_pic[c].push_back(picture);
    segment_errors |= errors;
    if (band_of(s.plane, s.y) != band_of(s.plane, s.y + s.h - 1)) segment_errors |= ERR_BAND;
    if (zero) segment_errors |= ERR_ZERO;
    for (int n = 0; n < walks; n++)
      for (int j = 0; j < s.h; j++) begin
        logic [63:0] data = '0;
        if (!dont_care && !zero) data = beat_data(cfg, pic_seed[picture], picture, s, n, j, stale_row,
                                                  stale_column);
        expected[c].push_back({dont_care, 2'b00, n == walks - 1 && j == s.h - 1, data});
      end
  endfunction

  // the beat of walk n, output row j of a served block
  function automatic logic [63:0] beat_data(config_t cfg, int picture_seed, int picture, request_t s,
                                            int n, int j, int stale_row = -1, int stale_column = 0);
    logic [63:0] data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      int column = LANES * n + lane;
      if (column < s.w)
        data[16*lane +: 16] = 16'(out_sample(cfg, picture_seed, picture, s.plane, s.x + column, s.y + j,
                                             stale_row, stale_column));
    end
    return data;
  endfunction

  function automatic request_t make_request(int x, int y, int w, int h, int plane, int last = 0);
    request_t r;
    r.x = x;
    r.y = y;
    r.w = w;
    r.h = h;
    r.plane = plane;
    r.last = last;
    return r;
  endfunction

  function automatic config_t make_config(int enable, int width, int height, int scale_x,
                                          int scale_y, int luma_x = 0, int luma_y = 0,
                                          int chroma_x = 0, int chroma_y = 0);
    config_t cfg;
    cfg.enable = enable;
    cfg.width = width;
    cfg.height = height;
    cfg.scale_x = scale_x;
    cfg.scale_y = scale_y;
    cfg.luma_x = luma_x;
    cfg.luma_y = luma_y;
    cfg.chroma_x = chroma_x;
    cfg.chroma_y = chroma_y;
    return cfg;
  endfunction

  // legal traffic for one picture: bands in order, every plane of a band before the next
  typedef struct {
    bit split_luma;
    bit random_width;
    bit random_order;
    bit by_halves;
    int max_bands;
  } style_t;

  function automatic void add_picture_requests(int picture, style_t style);
    config_t cfg = pic_config[picture];
    int luma_width = clamp((cfg.width * 65536) / cfg.scale_x, 4, 1024);
    int luma_height = clamp((cfg.height * 65536) / cfg.scale_y, 2, 1024);
    int bands = (luma_height + 15) / 16;
    request_t items [$];
    int owner [$];
    int last_index [2] = '{-1, -1};
    if (style.max_bands > 0 && bands > style.max_bands) bands = style.max_bands;
    for (int b = 0; b < bands; b++) begin
      request_t band_items [$];
      for (int plane = 0; plane < 3; plane++) begin
        int width = plane == 0 ? luma_width : luma_width / 2;
        int height = plane == 0 ? luma_height : luma_height / 2;
        int lines = plane == 0 ? 16 : 8;
        int y0 = b * lines;
        int x0 = 0;
        int rows;
        if (y0 >= height) continue;
        rows = clamp(height - y0, 1, lines);
        while (x0 < width) begin
          int w = draw(1, 16);
          if (!style.random_width) w = 16;
          if (x0 + w > width) w = width - x0;
          if (plane == 0 && style.split_luma && rows > 8) begin
            band_items.push_back(make_request(x0, y0, w, 8, plane));
            band_items.push_back(make_request(x0, y0 + 8, w, rows - 8, plane));
          end else begin
            band_items.push_back(make_request(x0, y0, w, rows, plane));
          end
          x0 += w;
        end
      end
      if (style.random_order)
        for (int i = band_items.size() - 1; i > 0; i--) begin
          int j = draw(0, i);
          request_t t = band_items[i];
          band_items[i] = band_items[j];
          band_items[j] = t;
        end
      foreach (band_items[i]) begin
        int c = draw(0, 1);
        if (cfg.enable == 1) c = 0;
        else if (cfg.enable == 2) c = 1;
        else if (style.by_halves) c = band_items[i].x * (band_items[i].plane == 0 ? 1 : 2) >= luma_width / 2;
        items.push_back(band_items[i]);
        owner.push_back(c);
        last_index[c] = items.size() - 1;
      end
    end

    // every enabled core ends the picture with a request marked last
    for (int c = 0; c < 2; c++)
      if (cfg.enable[c] && last_index[c] < 0) begin
        items.push_back(make_request(0, (bands - 1) * 16, 4, 1, 0));
        owner.push_back(c);
        last_index[c] = items.size() - 1;
      end
    foreach (items[i]) begin
      request_t r = items[i];
      r.last = i == last_index[owner[i]];
      add_request(owner[i], r, picture);
    end
  endfunction

  function automatic style_t make_style(bit split_luma, bit random_width, bit random_order,
                                        bit by_halves, int max_bands = 0);
    style_t style;
    style.split_luma = split_luma;
    style.random_width = random_width;
    style.random_order = random_order;
    style.by_halves = by_halves;
    style.max_bands = max_bands;
    return style;
  endfunction

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  logic [63:0] file_config [0:CONFIG_MAX-1];
  logic [71:0] file_base [0:BASE_MAX-1];
  logic [39:0] file_request [0:REQUEST_MAX-1];
  logic [67:0] file_expected [0:EXPECT_MAX-1];

  function automatic void need_file(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot read %s", path));
    $fclose(fd);
  endfunction

  // decode one case folder into the segment
  task automatic load_case(string name);
    string folder = {case_dir, name, "/"};
    int count;
    int pictures = 0;
    logic [31:0] regs [0:3] = '{default: '0};
    int next_picture [2] = '{0, 0};
    int fd;
    string line;
    string key;
    int value;

    clear_segment();
    need_file({folder, "config.hex"});
    need_file({folder, "base.hex"});
    need_file({folder, "req0.hex"});
    need_file({folder, "req1.hex"});
    need_file({folder, "exp0.hex"});
    need_file({folder, "exp1.hex"});

    // configurations, one per COMMIT
    $readmemh({folder, "config.hex"}, file_config);
    count = 0;
    config_first.push_back(0);
    while (file_config[count] !== {64{1'b1}}) begin
      logic [63:0] word = file_config[count];
      if (count >= CONFIG_MAX - 1) fail({name, ": config.hex has no end marker"});
      config_words.push_back(word);
      if (word[63:32] <= 32'h0C) regs[word[35:34]] = word[31:0];
      if (word[63:32] == 32'h10 && word[0]) begin
        config_t cfg;
        cfg.enable = int'(regs[0][1:0]);
        cfg.width = int'(regs[1][10:0]);
        cfg.height = int'(regs[1][26:16]);
        cfg.scale_x = int'(regs[2][15:0]);
        cfg.scale_y = int'(regs[2][31:16]);
        cfg.luma_x = signed8(int'(regs[3][7:0]));
        cfg.luma_y = signed8(int'(regs[3][15:8]));
        cfg.chroma_x = signed8(int'(regs[3][23:16]));
        cfg.chroma_y = signed8(int'(regs[3][31:24]));
        pic_config.push_back(cfg);
        pic_commit.push_back(1'b1);
        pic_ready.push_back(1'b0);
        pic_seed.push_back(0);
        hreset_after_commit.push_back(1'b0);
        pic_odd_rows.push_back(1'b0);
        config_last.push_back(config_words.size() - 1);
        config_first.push_back(config_words.size());
      end
      count++;
    end
    void'(config_first.pop_back());

    // base beats
    $readmemh({folder, "base.hex"}, file_base);
    count = 0;
    while (file_base[count] !== {72{1'b1}}) begin
      if (count >= BASE_MAX - 1) fail({name, ": base.hex has no end marker"});
      base_beats.push_back(file_base[count]);
      if (file_base[count][68]) pictures++;
      count++;
    end

    // pictures without a configuration of their own reuse the previous one
    if (pic_config.size() == 0) fail({name, ": config.hex commits no configuration"});
    while (pic_config.size() < pictures) begin
      pic_config.push_back(pic_config[pic_config.size() - 1]);
      pic_commit.push_back(1'b0);
      pic_ready.push_back(1'b0);
      pic_seed.push_back(0);
      hreset_after_commit.push_back(1'b0);
      pic_odd_rows.push_back(1'b0);
      config_first.push_back(0);
      config_last.push_back(-1);
    end

    // requests and their pictures: a core skips pictures that disable it
    for (int c = 0; c < 2; c++) begin
      $readmemh({folder, $sformatf("req%0d.hex", c)}, file_request);
      count = 0;
      while (file_request[count] !== {40{1'b1}}) begin
        logic [39:0] word = file_request[count];
        request_t r;
        logic [31:0] errors;
        if (count >= REQUEST_MAX - 1) fail({name, ": request file has no end marker"});
        while (next_picture[c] < pic_config.size() && !pic_config[next_picture[c]].enable[c])
          next_picture[c]++;
        r = make_request(int'(word[36:25]), int'(word[24:13]), int'(word[12:8]), int'(word[7:3]),
                         int'(word[2:1]), int'(word[0]));
        requests[c].push_back(word);
        served[c].push_back(serve(r, errors));
        request_pic[c].push_back(next_picture[c]);
        void'(note_zero_answer(c, served[c][count], next_picture[c]));
        if (r.last) next_picture[c]++;
        count++;
      end

      $readmemh({folder, $sformatf("exp%0d.hex", c)}, file_expected);
      count = 0;
      while (file_expected[count] !== {68{1'b1}}) begin
        if (count >= EXPECT_MAX - 1) fail({name, ": expected-beat file has no end marker"});
        expected[c].push_back(file_expected[count] & {4'b0001, {64{1'b1}}});
        count++;
      end
    end

    // case.txt: picture count and the error bits the case leaves
    need_file({folder, "case.txt"});
    fd = $fopen({folder, "case.txt"}, "r");
    while ($fgets(line, fd) != 0) begin
      if ($sscanf(line, "pictures %d", value) == 1 && value != pictures)
        fail($sformatf("%s: case.txt gives %0d pictures, base.hex has %0d", name, value, pictures));
      if ($sscanf(line, "errors %h", value) == 1) segment_errors = 32'(value) & ERR_ALL;
    end
    $fclose(fd);
    $display("case %s: %0d pictures, %0d base beats, requests %0d and %0d, beats %0d and %0d", name,
             pictures, base_beats.size(), requests[0].size(), requests[1].size(), expected[0].size(),
             expected[1].size());
    for (int c = 0; c < 2; c++)
      for (int i = 0; i < zero_request[c].size(); i++)
        if (zero_request[c][i])
          $display("case %s: el%0d request %0d (x %0d y %0d w %0d h %0d plane %0d) answered with zeros",
                   name, c, i, served[c][i].x, served[c][i].y, served[c][i].w, served[c][i].h,
                   served[c][i].plane);

    // check the model's ERR_ZERO against the bench's own zero decisions
    if (((segment_errors & ERR_ZERO) != 0) != (zero_cores() != ""))
      fail($sformatf("%s: case.txt gives errors 0x%08h, but the bench finds %s", name, segment_errors,
                     zero_cores() == "" ? "no zero answer" : {"zero answers of ", zero_cores()}));
  endtask

  // ------------------------------------------------------------------
  // Running a segment
  // ------------------------------------------------------------------

  bit config_done = 1'b0;

  // write each picture's configuration once the previous picture has taken its own
  task automatic configure_pictures();
    int waits;
    logic [31:0] status;
    for (int p = 0; p < pic_config.size(); p++) begin
      if (!pic_commit[p]) begin
        pic_ready[p] = 1'b1;
        continue;
      end
      if (p > 0) begin
        begin
          longint start = cycle;
          while (pics_started < p) step_within(start, 40000, $sformatf("picture %0d start", p - 1));
        end
        wait_status(COMMIT_BUSY, 0, 400, $sformatf("picture %0d start taking its commit", p - 1));
      end
      ahb_ops.delete();
      for (int i = config_first[p]; i <= config_last[p]; i++)
        ahb_queue(1'b1, config_words[i][43:32], config_words[i][31:0]);
      ahb_execute();

      // a second write to CTRL waits for the handshake, so the commit has reached the core
      ahb_write(REG_CTRL, reg_written[0], waits);
      read_status(status);
      if (!status[0]) fail($sformatf("picture %0d: COMMIT_BUSY reads 0 before the picture start", p));
      if (hreset_after_commit[p]) begin
        ahb_acquire();
        fabric_reset(2);
        first_cycle_access();
        ahb_release();
      end
      pic_ready[p] = 1'b1;
      $display("picture %0d: configuration committed at cycle %0d", p, cycle);
    end
    config_done = 1'b1;
  endtask

  // a write and read-back whose address phase is in the first hclk cycle after hresetn
  task automatic first_cycle_access();
    logic [31:0] value = 32'h1234_5678 ^ 32'(hcycle);
    bit write_error;
    ahb_ops.delete();
    ahb_queue(1'b1, REG_OFFSET, value);
    ahb_run();
    write_error = ahb_ops[0].error || !ahb_ops[0].form_ok;
    ahb_ops.delete();
    ahb_queue(1'b0, REG_OFFSET, '0);
    ahb_queue(1'b0, REG_SCALE, '0);
    ahb_run();
    if (write_error || ahb_ops[0].rdata !== value || ahb_ops[1].rdata !== 32'h0)
      fail($sformatf("first cycle after hresetn: wrote OFFSET 0x%08h%s, read 0x%08h, SCALE 0x%08h",
                     value, write_error ? " with ERROR" : "", ahb_ops[0].rdata, ahb_ops[1].rdata));
    reg_written[3] = value;
  endtask

  function automatic bit segment_finished();
    if (base_segment != segment || request_segment != segment || sink_segment != segment) return 1'b0;
    if (base_pos < base_beats.size()) return 1'b0;
    for (int c = 0; c < 2; c++)
      if (request_pos[c] < requests[c].size() || beats_checked[c] < expected[c].size()) return 1'b0;
    return 1'b1;
  endfunction

  task automatic start_segment();
    config_done = 1'b0;
    segment++;
    traffic_on = 1'b1;
    fork
      configure_pictures();
    join_none
    wait (base_segment == segment && request_segment == segment && sink_segment == segment);
  endtask

  // wait for every beat of the segment, then for the credits of every released row
  task automatic finish_segment(string label, longint budget, bit check_status = 1'b1);
    longint start = cycle;
    longint activity;
    logic [31:0] status;
    while (!segment_finished() || !config_done) begin
      @(posedge core_clk);
      activity = base_activity;
      if (request_activity > activity) activity = request_activity;
      if (sink_activity > activity) activity = sink_activity;
      if (activity < start) activity = start;
      if (cycle - start > budget || cycle - activity > 20000) begin
        $display("  base beat %0d of %0d (pictures started %0d, credits %0d/%0d, rows %0d/%0d/%0d)",
                 base_pos, base_beats.size(), pics_started, luma_granted, chroma_granted,
                 luma_started, cb_started, cr_started);
        for (int c = 0; c < 2; c++)
          $display("  el%0d request %0d of %0d, beat %0d of %0d", c, request_pos[c],
                   requests[c].size(), beats_checked[c], expected[c].size());
        fail($sformatf("%s: traffic stopped", label));
      end
    end

    // no beat beyond the last, and every row released
    repeat (64) @(posedge core_clk);
    start = cycle;
    while (luma_granted - luma_started != LUMA_CREDITS
           || chroma_granted - chroma_taken != CHROMA_CREDITS) begin
      @(posedge core_clk);
      if (cycle - start > 400)
        fail($sformatf("%s: credits not returned: luma %0d granted for %0d rows, chroma %0d for %0d (%0d and %0d taken by dropped rows)",
                       label, luma_granted, luma_started, chroma_granted, chroma_taken, luma_dropped,
                       chroma_dropped));
    end
    if (check_status) begin
      read_status(status);
      if ((status & (ERR_ALL | COMMIT_BUSY)) != segment_errors)
        fail($sformatf("%s: STATUS 0x%08h at the end, expected 0x%08h", label, status, segment_errors));
      if (segment_errors & ERR_ZERO)
        $display("%s: STATUS 0x%08h, ERR_ZERO set by the zero answers of %s", label, status, zero_cores());
    end
    traffic_on = 1'b0;
    $display("%s: done at cycle %0d, %0d and %0d beats checked", label, cycle, beats_checked[0],
             beats_checked[1]);
    if (zero_blocks > 0 && zero_latency_worst >= 0)
      $display("%s: %0d zero blocks, latency at most %0d cycles with the stream ready", label,
               zero_blocks, zero_latency_worst);
    else if (zero_blocks > 0)
      $display("%s: %0d zero blocks, none accepted with the stream ready", label, zero_blocks);
  endtask

  task automatic run_segment(string label, longint budget);
    start_segment();
    finish_segment(label, budget);
  endtask

  // ------------------------------------------------------------------
  // Figures
  // ------------------------------------------------------------------

  function automatic int window_done_cycle(int c, int index);
    request_t s = served[c][index];
    int picture = request_pic[c][index];
    int last = window_last_row(pic_config[picture], s);
    longint done;
    if (is_chroma(s.plane)) begin
      longint cb = row_time(picture, 1, last);
      longint cr = row_time(picture, 2, last);
      if (cb < 0 || cr < 0) return -1;
      done = cb > cr ? cb : cr;
    end else begin
      done = row_time(picture, 0, last);
    end
    return int'(done);
  endfunction

  // largest first-beat spacing of two 16x16 luma blocks served back to back
  task automatic block_figure();
    int worst = -1;
    int pairs = 0;
    for (int i = 0; i + 1 < block_starts.size(); i++) begin
      block_start_t a = block_starts[i];
      block_start_t b = block_starts[i + 1];
      request_t sa = served[a.core][a.block];
      request_t sb = served[b.core][b.block];
      longint a_accept = accept_cycle[a.core][a.block];
      int spacing = int'(b.cycle - a.cycle);
      int walks = (sa.w + LANES - 1) / LANES;
      longint written;
      if (not_ready_window(a_accept, b.cycle)) continue;
      if (spacing < 24 * walks)
        fail($sformatf("blocks %0d of el%0d and %0d of el%0d start %0d cycles apart, under %0d walks",
                       a.block, a.core, b.block, b.core, spacing, walks));
      if (sa.w != 16 || sa.h != 16 || sa.plane != 0 || sb.w != 16 || sb.h != 16 || sb.plane != 0)
        continue;
      written = window_done_cycle(b.core, b.block);
      if (present_cycle[b.core][b.block] > a.cycle || written < 0 || written > a.cycle) continue;
      pairs++;
      if (spacing > worst) worst = spacing;
    end
    if (pairs == 0) fail("no two 16x16 luma blocks were served back to back");
    $display("block time over %0d back-to-back 16x16 luma pairs", pairs);
    $display("FIGURE block_cycles %0d", worst);
    if (worst > 96) fail($sformatf("block time %0d cycles, over 96", worst));
  endtask

  // the streams were stopped at some edge in this window
  bit measure_figures = 1'b0;
  longint stall_edges [$];
  always @(posedge core_clk)
    if (measure_figures && traffic_on && (out_tready !== 2'b11)) stall_edges.push_back(cycle);

  function automatic bit not_ready_window(longint from, longint to);
    foreach (stall_edges[i])
      if (stall_edges[i] >= from && stall_edges[i] <= to) return 1'b1;
    return 1'b0;
  endfunction

  task automatic latency_figure();
    if (latency_count == 0) fail("no request was accepted with its stream ready");
    $display("latency over %0d accepted requests", latency_count);
    $display("FIGURE latency_cycles %0d", latency_worst);
    if (latency_worst > 24) fail($sformatf("latency %0d cycles, over 24", latency_worst));
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  config_t config_2x;
  config_t config_1p5x;

  task automatic power_up();
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    repeat (24) @(posedge core_clk);
    hclk_step();
    hresetn = 1'b1;
    #(core_period * 0.37);
    core_rst_n = 1'b1;
    expect_initial_credits();
  endtask

  // restart the traffic generator's sequence from the run's seed
  function automatic void seed_draws();
    rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (rng == 0) rng = 1;
  endfunction

  // Put both domains and the draws back as they are after power-up, so that a part that also
  // runs alone sends the same traffic and meets the same checks.
  task automatic restart(string part);
    logic [31:0] status;

    ahb_acquire();
    fabric_reset(2);
    ahb_release();
    core_reset(16);
    expect_initial_credits();
    seed_draws();

    // check that no error bit or commit is left
    read_status(status);
    if ((status & (ERR_ALL | COMMIT_BUSY)) != 0)
      fail($sformatf("%s: STATUS 0x%08h after both resets", part, status));
    $display("%s: both resets done at cycle %0d, STATUS 0x%08h", part, cycle, status);
  endtask

  task automatic test_cases(bit figures);
    string names [$];
    int first = 0;
    for (int i = 0; i <= case_list.len(); i++)
      if (i == case_list.len() || case_list.getc(i) == ",") begin
        if (i > first) names.push_back(case_list.substr(first, i - 1));
        first = i + 1;
      end
    if (names.size() == 0) fail("no case given (+cases=NAME,...)");
    foreach (names[i]) begin
      if (i > 0) begin
        core_reset(16, 0.2 + 0.1 * i);
        expect_initial_credits();
      end
      load_case(names[i]);
      measure_figures = figures;
      run_segment({"case ", names[i]}, 2000000);
      measure_figures = 1'b0;
    end
    if (figures) begin
      latency_figure();
      block_figure();
    end
  endtask

  // one core leaves its picture early, a picture reuses its predecessor's configuration,
  // and windows lie wholly above the first row
  task automatic test_pictures();
    config_t cfg;
    if (case_list != "") test_cases(1'b0);

    clear_segment();
    add_config(make_config(3, 48, 96, 32768, 32768), 1'b1, seed);
    add_config(make_config(3, 48, 96, 32768, 32768), 1'b0, seed + 1);
    add_config(make_config(3, 64, 48, 43691, 40000, 5, -128, -3, -64), 1'b1, seed + 2);
    for (int p = 0; p < 3; p++) add_base_picture(p, 1'b1);

    // picture 0: el0 stops after its first band, el1 goes on to the bottom
    for (int x = 0; x < 96; x += 16) add_request(0, make_request(x, 0, 16, 16, 0, x == 80), 0);
    for (int b = 0; b < 12; b++)
      for (int x = 96; x < 192; x += 32)
        add_request(1, make_request(x - 96, 16 * b, 16, 16, 0, b == 11 && x == 160), 0);

    // picture 1, on the committed configuration of picture 0
    add_picture_requests(1, make_style(1'b0, 1'b1, 1'b0, 1'b1, 2));

    // picture 2: at the top every window row is above row 0, and in band 7 below the last row
    add_request(0, make_request(0, 0, 16, 4, 0), 2);
    add_request(0, make_request(7, 0, 9, 8, 1), 2);
    add_request(0, make_request(3, 0, 16, 16, 0), 2);
    add_request(0, make_request(5, 112, 8, 4, 0, 1), 2);
    add_request(1, make_request(40, 0, 11, 6, 2), 2);
    add_request(1, make_request(80, 0, 16, 1, 0, 1), 2);
    run_segment("pictures: early leaver, reused configuration, windows outside the picture", 200000);
  endtask

  // random back-pressure and gaps, then one stream stopped for a long time
  task automatic test_stalls();
    config_t cfg;
    clear_segment();
    add_config(config_2x, 1'b1, seed);
    cfg = config_1p5x;
    cfg.width = 64;
    add_config(cfg, 1'b1, seed + 1);
    for (int p = 0; p < 2; p++) begin
      add_base_picture(p, 1'b1, -1, ROW_NORMAL, 1'b1);
      add_picture_requests(p, make_style(1'b0, 1'b1, 1'b0, 1'b0));
    end
    ready_pct = '{45, 70};
    base_gap_pct = 25;
    request_gap_pct = '{20, 30};
    run_segment("random back-pressure", 300000);

    ready_pct = '{100, 100};
    base_gap_pct = 0;
    request_gap_pct = '{0, 0};
    for (int stopped = 0; stopped < 2; stopped++) begin
      int other = 1 - stopped;
      longint start;
      clear_segment();
      add_config(make_config(3, 64, 32, 32768, 32768), 1'b1, seed + 2 + stopped);
      add_base_picture(0, 1'b0);
      for (int i = 0; i < 4; i++) begin
        add_request(stopped, make_request(16 * i, 0, 16, 16, 0), 0);
        add_request(other, make_request(64 + 16 * i, 0, 16, 16, 0), 0);
      end
      add_request(stopped, make_request(0, 16, 16, 16, 0, 1), 0);
      add_request(other, make_request(64, 16, 16, 16, 0, 1), 0);
      sink_hold[stopped] = 1'b1;
      start_segment();
      start = cycle;
      while (beats_checked[other] < 4 * 64) begin
        @(posedge core_clk);
        if (cycle - start > 6000)
          fail($sformatf("el%0d got %0d of 256 beats while el%0d was stopped", other,
                         beats_checked[other], stopped));
      end
      $display("stalls: el%0d served %0d beats while el%0d was stopped", other,
               beats_checked[other], stopped);
      sink_hold[stopped] = 1'b0;
      finish_segment($sformatf("el%0d stopped", stopped), 40000);
    end

    stalls_full_fifo();
    stalls_round_robin();
    stalls_across_pictures();
    stalls_row_by_row();
  endtask

  // wait until a core has had a number of requests accepted, or blocks delivered
  task automatic wait_accepts(int c, int count, string what);
    longint start = cycle;
    while (accept_cycle[c].size() < count) step_within(start, 4000, what);
  endtask

  task automatic wait_blocks(int c, int count, string what);
    longint start = cycle;
    while (blocks_done[c] < count) step_within(start, 4000, what);
  endtask

  // Each stream stopped until its FIFO holds 32 beats while the other core's beats go by, 32
  // times. Between two stops two beats pass through the stopped FIFO, so that the held beats
  // start one entry further on each time.
  task automatic stalls_full_fifo();
    for (int stopped = 0; stopped < 2; stopped++) begin
      int other = 1 - stopped;
      clear_segment();
      add_config(make_config(3, 64, 32, 32768, 32768), 1'b1, seed + 4 + stopped);
      add_base_picture(0, 1'b0);
      for (int i = 0; i < 32; i++) begin
        add_request(stopped, make_request(4 * (i % 16), 0, 4, 2, 0), 0);
        add_request(stopped, make_request(8 * (i % 8), 0, 8, 16, 0, i == 31), 0);
        add_request(other, make_request(64 + 8 * (i % 8), 0, 8, 16, 0, i == 31), 0);
      end
      request_limit = '{0, 0};
      start_segment();
      for (int i = 0; i < 32; i++) begin
        // two beats in and out of the stopped FIFO
        sink_hold[stopped] = 1'b1;
        request_limit[stopped] = 2 * i + 1;
        wait_accepts(stopped, 2 * i + 1, "two-beat block");
        repeat (40) @(posedge core_clk);
        sink_hold[stopped] = 1'b0;
        wait_blocks(stopped, 2 * i + 1, "two-beat block");

        // 32 beats held while two walks of the other core go by
        sink_hold[stopped] = 1'b1;
        request_limit[stopped] = 2 * i + 2;
        wait_accepts(stopped, 2 * i + 2, "block that fills the FIFO");
        request_limit[other] = i + 1;
        wait_blocks(other, i + 1, "other core's block beside a full FIFO");
        sink_hold[stopped] = 1'b0;
        wait_blocks(stopped, 2 * i + 2, "block that filled the FIFO");
      end
      request_limit = '{1 << 30, 1 << 30};
      finish_segment($sformatf("stalls: el%0d FIFO full at 32 offsets", stopped), 40000);
    end
  endtask

  // Both cores keep ready requests presented: blocks alternate between the cores, and each
  // block is served whole before the next is accepted.
  task automatic stalls_round_robin();
    int widths [2][8] = '{'{16, 4, 16, 16, 4, 8, 16, 12}, '{16, 16, 4, 8, 16, 4, 12, 16}};
    int order [$];
    longint at [$];
    int walks [$];
    int index [2] = '{0, 0};

    clear_segment();
    add_config(make_config(3, 64, 32, 32768, 32768), 1'b1, seed + 6);
    add_base_picture(0, 1'b0);
    for (int c = 0; c < 2; c++)
      for (int i = 0; i < 8; i++)
        add_request(c, make_request(16 * (i % 4) + 64 * c, 0, widths[c][i], 16, 0, i == 7), 0);
    request_limit = '{0, 0};
    start_segment();
    begin
      longint start = cycle;
      while (!rows_written.exists(0) || rows_written[0] < 12)
        step_within(start, 4000, "rows of the first band");
    end
    request_limit = '{1 << 30, 1 << 30};
    finish_segment("stalls: round robin", 40000);

    // accepts in time order
    while (index[0] < 8 || index[1] < 8) begin
      int c = index[1] >= 8 || (index[0] < 8 && accept_cycle[0][index[0]] < accept_cycle[1][index[1]])
              ? 0 : 1;
      order.push_back(c);
      at.push_back(accept_cycle[c][index[c]]);
      walks.push_back((widths[c][index[c]] + LANES - 1) / LANES);
      index[c]++;
    end
    for (int k = 1; k < order.size(); k++) begin
      bit other_waits = 1'b0;
      for (int later = k + 1; later < order.size(); later++) other_waits |= order[later] != order[k];
      if (order[k] == order[k - 1] && other_waits)
        fail($sformatf("round robin: blocks %0d and %0d both of el%0d", k - 1, k, order[k]));
      if (at[k] - at[k - 1] < 24 * walks[k - 1])
        fail($sformatf("round robin: block %0d accepted %0d cycles after block %0d of %0d walks", k,
                       at[k] - at[k - 1], k - 1, walks[k - 1]));
    end
    $display("stalls: 16 blocks alternate between the cores, each served whole");
  endtask

  // A core stopped in mid-block must not hold back a picture start that waits only for the
  // older context to be freed. The other core reads the last band of the first picture for 16
  // walks, long after the stopped block of the second picture has started, and then leaves it.
  // The second picture is cut short after 12 luma rows, so the base reaches the third picture's
  // start while the stopped block still reads, and the other core's blocks of the third picture
  // must be served meanwhile. Each core is stopped twice, so that with three pictures a segment
  // the first picture takes each context once.
  task automatic stalls_across_pictures();
    int waits;
    for (int round = 0; round < 4; round++) begin
      int stopped = round / 2;
      int other = 1 - stopped;
      longint start;
      clear_segment();
      for (int p = 0; p < 3; p++)
        add_config(make_config(3, 48, 32, 32768, 32768), 1'b1, seed + 7 + 3 * round + p);
      add_base_picture(0, 1'b0);
      add_cut_picture(1, 12, 6, 6);
      add_base_picture(2, 1'b0);
      add_request(stopped, make_request(0, 0, 4, 4, 0, 1), 0);
      for (int x = 0; x < 64; x += 16) add_request(other, make_request(x, 48, 16, 16, 0, x == 48), 0);
      add_request(stopped, make_request(0, 0, 16, 12, 0, 1), 1);
      add_request(other, make_request(16, 0, 8, 4, 0, 1), 1);
      add_request(other, make_request(0, 0, 16, 4, 0), 2);
      add_request(other, make_request(32, 0, 16, 4, 0, 1), 2);
      add_request(stopped, make_request(0, 0, 4, 4, 0, 1), 2);
      segment_errors = ERR_BASE_ROW;
      sink_hold[stopped] = 1'b1;
      start_segment();
      start = cycle;
      while (beats_checked[other] < expected[other].size())
        step_within(start, 6000, $sformatf("el%0d's next picture while el%0d is stopped", other, stopped));
      $display("stalls: el%0d served its next picture while el%0d was stopped in mid-block", other,
               stopped);
      sink_hold[stopped] = 1'b0;
      finish_segment($sformatf("stalls: el%0d stopped across a picture start", stopped), 40000);
      ahb_write(REG_COMMIT, 32'h2, waits);
      wait_status(ERR_ALL, 0, 40, "stopped across a picture start: CLEAR_ERRORS");
    end
  endtask

  // The base core pauses before each row while each core presents one-line requests down the
  // picture, so that every request waits for the last row of its window, and its accept is
  // checked against the time that row was sent. Two ratios with row offsets put the window's
  // last row at many points of the rounding.
  task automatic stalls_row_by_row();
    config_t configs [0:1];
    configs[0] = make_config(3, 48, 32, 43691, 43691, 0, 6, 0, 3);
    configs[1] = make_config(3, 48, 32, 36000, 36000, 0, 10, 0, 5);
    clear_segment();
    for (int p = 0; p < 2; p++) begin
      int lines = (configs[p].height * 65536) / configs[p].scale_y;
      add_config(configs[p], 1'b1, seed + 20 + p);
      add_base_picture(p, 1'b1);
      for (int y = 0; y < lines; y++)
        add_request(p, make_request((7 * y) % 60, y, 4, 1, 0, y == lines - 1), p);
      for (int y = 0; y < lines / 2; y++)
        add_request(1 - p, make_request((5 * y) % 28, y, 4, 1, 1 + p, y == lines / 2 - 1), p);
    end
    row_pace = 40;
    run_segment("stalls: rows one at a time", 40000);
    row_pace = 0;
  endtask

  // malformed requests and base rows set their flags and are served as specified
  typedef struct {
    request_t request;
    logic [31:0] flag;
    string what;
  } rule_break_t;

  function automatic rule_break_t rule_break(request_t request, logic [31:0] flag, string what);
    rule_break_t item;
    item.request = request;
    item.flag = flag;
    item.what = what;
    return item;
  endfunction

  task automatic test_errors();
    config_t cfg = make_config(1, 64, 48, 32768, 32768);
    rule_break_t breaks [$];
    int waits;

    if (case_list != "") begin
      test_cases(1'b0);
      core_reset(16);
      expect_initial_credits();
    end

    breaks.push_back(rule_break(make_request(0, 0, 16, 16, 1), ERR_CHROMA_HEIGHT, "16-row chroma request"));
    breaks.push_back(rule_break(make_request(8, 0, 0, 4, 0), ERR_REQUEST, "width 0"));
    breaks.push_back(rule_break(make_request(12, 0, 23, 0, 0), ERR_REQUEST, "width 23, height 0"));
    breaks.push_back(rule_break(make_request(30, 0, 7, 21, 2), ERR_REQUEST | ERR_CHROMA_HEIGHT,
                                "height 21 chroma"));
    breaks.push_back(rule_break(make_request(40, 0, 9, 31, 0), ERR_REQUEST, "height 31 luma"));
    breaks.push_back(rule_break(make_request(4, 4, 5, 6, 3), ERR_REQUEST, "plane 3"));
    breaks.push_back(rule_break(make_request(20, 8, 16, 16, 0), ERR_BAND, "request across a band edge"));

    clear_segment();
    add_config(cfg, 1'b1, seed);
    add_base_picture(0, 1'b1);
    foreach (breaks[i]) add_request(0, breaks[i].request, 0);
    add_request(0, make_request(0, 32, 16, 16, 0), 0);
    add_request(0, make_request(0, 16, 16, 8, 1, 1), 0);
    request_limit[0] = 0;
    start_segment();

    // one rule break at a time: its flag alone, then CLEAR_ERRORS
    foreach (breaks[i]) begin
      request_limit[0] = i + 1;
      begin
        longint start = cycle;
        while (blocks_done[0] < i + 1) step_within(start, 40000, "block of the rule break");
      end
      wait_status(ERR_ALL, breaks[i].flag, 40, breaks[i].what);
      $display("errors: %s sets STATUS 0x%03h and is served as specified", breaks[i].what, breaks[i].flag);
      ahb_write(REG_COMMIT, 32'h2, waits);
      wait_status(ERR_ALL, 0, 40, {breaks[i].what, ": CLEAR_ERRORS"});
    end
    request_limit[0] = 1 << 30;
    segment_errors = 0;
    finish_segment("errors: requests", 40000);

    // Output row 2048 at an odd SCALE_Y is the one row whose p * S + 2048 is a multiple of 4096
    // when the block starts on an odd row, so a slip of one unit in the walk's row positions
    // shows there. Its window takes rows 1013 to 1028, and the request crosses into band 128.
    clear_segment();
    add_config(make_config(1, 48, 1032, 40000, 32769), 1'b1, seed + 20);
    add_base_picture(0, 1'b0);
    add_request(0, make_request(20, 2047, 16, 2, 0, 1), 0);
    run_segment("errors: a band crossing at output row 2048", 60000);
    ahb_write(REG_COMMIT, 32'h2, waits);
    wait_status(ERR_ALL, 0, 40, "band crossing at row 2048: CLEAR_ERRORS");

    // malformed base rows far below the request's window, then a clean picture
    for (int form = int'(ROW_SHORT); form <= int'(ROW_NO_START); form++) begin
      string what [1:8] = '{"a row ending early", "a row ending late", "a row start in mid-row",
                            "a plane-3 row", "a row beyond the picture", "a row cut after one word",
                            "a row cut by a plane-3 row", "a row without its row start"};
      bit cut = form == int'(ROW_CUT);
      bit stale = form == int'(ROW_CUT_PLANE3);
      bit unflagged = form == int'(ROW_NO_START);
      clear_segment();
      add_config(make_config(1, 48, 32, 32768, 32768), 1'b1, seed + form);
      add_base_picture(0, 1'b0, cut ? 5 : form == int'(ROW_PLANE3) ? 28 : stale ? 24 : unflagged ? 20 : 31,
                       row_form_t'(form));
      add_request(0, make_request(0, 0, 16, 16, 0, !cut && !stale && !unflagged), 0);

      // The row whose first beat lacks the row start flag still starts a row, and rows 32 to 47
      // read it.
      if (unflagged) add_request(0, make_request(0, 32, 16, 16, 0, 1), 0);

      // The cut row sends columns 0 to 39, so its second word holds 16 samples. Columns 56 to 71
      // filter columns 25 to 39 of it, and so read that word as the row left it.
      if (cut) add_request(0, make_request(56, 0, 16, 16, 0, 1), 0);

      // Row 24 sends its first word before the plane-3 row cuts it, so its second word keeps
      // row 3's samples, and the plane-3 row's beats go nowhere. Rows 40 to 47 filter row 24.
      if (stale) add_request(0, make_request(56, 40, 16, 8, 0, 1), 0, 1'b0, 24, 24);
      segment_errors = ERR_BASE_ROW;
      run_segment({"errors: ", what[form]}, 40000);
      ahb_write(REG_COMMIT, 32'h2, waits);
      wait_status(ERR_ALL, 0, 40, {what[form], ": CLEAR_ERRORS"});
    end

    // Pictures cut short by the next picture start, two with more Cb than Cr rows and one with
    // more Cr rows, so that both contexts close with unequal halves. Every chroma row that
    // either half reached must come back as a credit.
    clear_segment();
    for (int p = 0; p < 4; p++) add_config(make_config(1, 48, 32, 32768, 32768), 1'b1, seed + 6 + p);
    add_cut_picture(0, 12, 9, 6);
    add_cut_picture(1, 12, 9, 6);
    add_cut_picture(2, 12, 6, 9);
    add_base_picture(3, 1'b0);
    for (int p = 0; p < 3; p++) begin
      add_request(0, make_request(0, 0, 16, 16, 0), p);
      add_request(0, make_request(0, 0, 16, 8, 1), p);
      add_request(0, make_request(0, 0, 16, 8, 2, 1), p);
    end
    add_picture_requests(3, make_style(1'b0, 1'b1, 1'b0, 1'b0));
    segment_errors = ERR_BASE_ROW;
    run_segment("errors: pictures cut short by the next picture start", 60000);
    ahb_write(REG_COMMIT, 32'h2, waits);
    wait_status(ERR_ALL, 0, 40, "pictures cut short: CLEAR_ERRORS");
    clear_segment();
    add_config(config_1p5x, 1'b1, seed + 5);
    add_base_picture(0, 1'b1);
    add_picture_requests(0, make_style(1'b0, 1'b1, 1'b1, 1'b0));
    run_segment("errors: clean picture after", 100000);
  endtask

  // registers, responses, the stalled window of a commit and the first cycle after hresetn
  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] masks [0:3] = '{32'h0000_0003, 32'h07FF_07FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    logic [11:0] regs [0:3] = '{REG_CTRL, REG_BASE_SIZE, REG_SCALE, REG_OFFSET};
    config_t cfg_a;
    config_t cfg_b;
    config_t cfg_c;
    int waits;
    int handshake;

    // reset values
    for (int a = 0; a <= 6; a++) begin
      ahb_read(12'(4 * a), value);
      if (value !== (a == 6 ? ID_VALUE : 32'h0))
        fail($sformatf("register 0x%02h reads 0x%08h after reset", 4 * a, value));
    end

    // write and read back, unused bits read 0
    for (int pass = 0; pass < 3; pass++)
      for (int a = 0; a < 4; a++) begin
        logic [31:0] data = {16'(draw(0, 65535)), 16'(draw(0, 65535))};
        if (pass < 2) data = pass == 0 ? 32'hFFFF_FFFF : 32'h0;
        ahb_write(regs[a], data, waits);
        ahb_read(regs[a], value);
        if (value !== (data & masks[a]))
          fail($sformatf("register 0x%02h: wrote 0x%08h, read 0x%08h", regs[a], data, value));
      end
    ahb_read(REG_COMMIT, value);
    if (value !== 0) fail($sformatf("COMMIT reads 0x%08h", value));

    // STATUS and ID ignore writes
    ahb_write(REG_STATUS, 32'hFFFF_FFFF, waits);
    ahb_write(REG_ID, 32'h0, waits);
    ahb_read(REG_STATUS, value);
    if (value !== 0) fail($sformatf("STATUS reads 0x%08h after a write", value));
    ahb_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08h after a write", value));

    // ERROR responses change nothing
    ahb_write(REG_SCALE, 32'h1357_9BDF, waits);
    ahb_ops.delete();
    ahb_queue(1'b1, REG_SCALE, 32'h0, 3'd0);
    ahb_queue(1'b1, REG_SCALE, 32'h0, 3'd1);
    ahb_queue(1'b1, REG_SCALE, 32'h0, 3'd3);
    ahb_queue(1'b1, REG_COMMIT, 32'h1, 3'd1);
    ahb_queue(1'b1, 12'h01C, 32'h1);
    ahb_queue(1'b1, 12'h020, 32'h1);
    ahb_queue(1'b1, 12'hFFC, 32'h1);
    ahb_queue(1'b0, 12'h01C, 32'h0);
    ahb_queue(1'b0, 12'h800, 32'h0);
    ahb_execute(1'b1);
    ahb_read(REG_SCALE, value);
    if (value !== 32'h1357_9BDF) fail($sformatf("SCALE 0x%08h after rejected writes", value));
    ahb_read(REG_STATUS, value);
    if (value !== 0) fail($sformatf("STATUS 0x%08h after a rejected COMMIT", value));
    $display("ahb: reset values, read-back, ignored writes and ERROR responses checked");

    // a write just after COMMIT waits for the handshake, a read does not
    cfg_a = make_config(1, 48, 32, 32768, 32768);
    cfg_b = make_config(1, 48, 32, 43691, 43691);
    clear_segment();
    add_config(cfg_a, 1'b0, seed);
    add_base_picture(0, 1'b0);
    add_request(0, make_request(4, 6, 16, 10, 0, 1), 0);
    ahb_ops.delete();
    for (int i = 0; i < 5; i++)
      ahb_queue(1'b1, config_words[i][43:32], config_words[i][31:0]);
    ahb_queue(1'b0, REG_STATUS, '0);
    ahb_queue(1'b1, REG_SCALE, {16'(cfg_b.scale_y), 16'(cfg_b.scale_x)});
    ahb_execute();
    if (ahb_ops[5].waits != 0)
      fail($sformatf("read during the handshake waited %0d cycles", ahb_ops[5].waits));
    if (ahb_ops[6].waits == 0) fail("write just after COMMIT was not stalled");
    handshake = ahb_ops[6].waits + 1;
    $display("ahb: write after COMMIT stalled %0d hclk cycles, read not stalled", ahb_ops[6].waits);
    ahb_read(REG_SCALE, value);
    if (value !== {16'(cfg_b.scale_y), 16'(cfg_b.scale_x)}) fail("stalled SCALE write was lost");
    ahb_read(REG_STATUS, value);
    if (!value[0]) fail("COMMIT_BUSY reads 0 after COMMIT, before the picture start");

    // the committed picture uses the values from before the stalled write
    run_segment("ahb: commit keeps the values before the stalled write", 40000);

    // COMMIT_BUSY reads 1 in every cycle from a COMMIT until a picture start takes it
    wait_status(COMMIT_BUSY, 0, 40, "picture start taking its commit");
    ahb_ops.delete();
    ahb_queue(1'b1, REG_COMMIT, 32'h1);
    repeat (16) ahb_queue(1'b0, REG_STATUS, '0);
    ahb_execute();
    for (int i = 1; i <= 16; i++)
      if (!ahb_ops[i].rdata[0])
        fail($sformatf("STATUS read %0d cycles after COMMIT shows COMMIT_BUSY 0", i));
    $display("ahb: COMMIT_BUSY reads 1 in each of the 16 cycles after COMMIT");

    // a write started in any cycle of the handshake waits for its end, one well after it does not
    for (int idle = 0; idle <= handshake + 2; idle++) begin
      int waits_seen;
      ahb_ops.delete();
      ahb_queue(1'b1, REG_COMMIT, 32'h1);
      for (int i = 0; i < idle; i++) ahb_queue(1'b0, REG_ID, '0);
      ahb_queue(1'b1, REG_CTRL, 32'h1);
      ahb_execute();
      waits_seen = ahb_ops[idle + 1].waits;
      if (idle + waits_seen < handshake - 1 || (idle > handshake + 1 && waits_seen != 0))
        fail($sformatf("write %0d cycles after COMMIT waited %0d cycles, the handshake takes %0d", idle,
                       waits_seen, handshake));
    end
    $display("ahb: writes in every cycle of the handshake wait for its end");

    // back-to-back commits: the last one applies
    cfg_c = make_config(1, 48, 32, 38000, 35000, -6, 9, 4, -3);
    clear_segment();
    add_config(cfg_c, 1'b0, seed + 1);
    add_base_picture(0, 1'b0);
    add_request(0, make_request(8, 4, 12, 12, 0), 0);
    add_request(0, make_request(3, 0, 9, 8, 2, 1), 0);
    ahb_ops.delete();
    ahb_queue(1'b1, REG_COMMIT, 32'h1);
    ahb_queue(1'b1, REG_COMMIT, 32'h1);
    ahb_queue(1'b1, REG_CTRL, 32'h1);
    ahb_queue(1'b1, REG_BASE_SIZE, {5'd0, 11'(cfg_c.height), 5'd0, 11'(cfg_c.width)});
    ahb_queue(1'b1, REG_SCALE, {16'(cfg_c.scale_y), 16'(cfg_c.scale_x)});
    ahb_queue(1'b1, REG_OFFSET, {8'(cfg_c.chroma_y), 8'(cfg_c.chroma_x), 8'(cfg_c.luma_y), 8'(cfg_c.luma_x)});
    ahb_queue(1'b1, REG_COMMIT, 32'h1);
    ahb_queue(1'b1, REG_CTRL, 32'h1);
    ahb_execute();
    if (ahb_ops[1].waits == 0) fail("second COMMIT was not stalled");
    run_segment("ahb: back-to-back commits", 40000);

    // first cycle after hresetn
    ahb_acquire();
    fabric_reset(2);
    first_cycle_access();
    ahb_release();
    for (int a = 0; a < 3; a++) begin
      ahb_read(regs[a], value);
      if (value !== 0) fail($sformatf("register 0x%02h reads 0x%08h after hresetn", regs[a], value));
    end
    $display("ahb: write and read-back in the first cycle after hresetn");

    // the block still works with the cleared registers written again
    clear_segment();
    add_config(config_1p5x, 1'b1, seed + 2);
    add_base_picture(0, 1'b1);
    add_picture_requests(0, make_style(1'b0, 1'b1, 1'b0, 1'b0, 1));
    run_segment("ahb: picture after hresetn", 60000);

    // a read right behind a write to the same register returns the new value
    for (int a = 0; a < 4; a++) begin
      logic [31:0] data = {16'(draw(0, 65535)), 16'(draw(0, 65535))};
      ahb_ops.delete();
      ahb_queue(1'b1, regs[a], data);
      ahb_queue(1'b0, regs[a], '0);
      ahb_execute();
      if (ahb_ops[1].rdata !== (data & masks[a]))
        fail($sformatf("register 0x%02h read right behind its write: 0x%08h, wrote 0x%08h", regs[a],
                       ahb_ops[1].rdata, data));
    end
    $display("ahb: read right behind a write returns the written value");
  endtask

  // a small picture with one request for each enabled core
  function automatic void small_picture(config_t cfg, bit commit, int picture_seed);
    clear_segment();
    add_config(cfg, commit, picture_seed);
    add_base_picture(0, 1'b0);
    if (cfg.enable[0]) add_request(0, make_request(5, 3, 8, 5, 0, 1), 0);
    if (cfg.enable[1]) add_request(1, make_request(9, 1, 7, 6, 0, 1), 0);
  endfunction

  // resets in mid-traffic, at minimum length, and across one commit handshake
  task automatic test_resets();
    int handshake;
    logic [31:0] status;
    longint rise;

    // core reset during blocks and base rows, with a commit written while it lasts
    clear_segment();
    add_config(make_config(3, 64, 48, 32768, 32768), 1'b1, seed);
    add_base_picture(0, 1'b1);
    add_picture_requests(0, make_style(1'b0, 1'b0, 1'b0, 1'b1));
    start_segment();
    begin
      longint start = cycle;
      while (beats_checked[0] < 40 || base_pos < 300 || !config_done)
        step_within(start, 40000, "traffic before the core reset");
    end
    fork
      core_reset(120, 0.61);
    join_none
    repeat (8) @(posedge core_clk);
    small_picture(config_1p5x, 1'b0, seed + 1);
    add_request(0, make_request(20, 1, 16, 14, 0, 0), 0);
    requests[0][0][0] = 1'b0;
    requests[0][1][0] = 1'b1;
    ahb_ops.delete();
    for (int i = 0; i < 5; i++) ahb_queue(1'b1, config_words[i][43:32], config_words[i][31:0]);
    ahb_execute();
    read_status(status);
    if (core_rst_n) fail("commit was not written during the core reset");
    if (!status[0]) fail("commit during core reset: COMMIT_BUSY reads 0");

    // the request and the picture start wait from the first cycle after the reset
    first_row_free = 1'b1;
    config_done = 1'b0;
    segment++;
    traffic_on = 1'b1;
    fork
      configure_pictures();
    join_none
    wait (core_rst_n);
    rise = cycle;
    expect_initial_credits(1);
    begin
      longint start = cycle;
      while (pics_started == 0) step_within(start, 40000, "picture start after the core reset");
    end
    if (accept_cycle[0].size() > 0 && accept_cycle[0][0] <= pic_start_cycle[0])
      fail("request accepted before the first picture start after core reset");
    if (present_cycle[0].size() == 0 || present_cycle[0][0] > rise + 1)
      fail("request not presented in the first cycle after core reset");
    $display("resets: picture start taken %0d cycles after core reset, request waited for it",
             pic_start_cycle[0] - rise);
    finish_segment("resets: core reset in mid-traffic", 60000);
    first_row_free = 1'b0;

    // hresetn right after each of two commits, and in mid-traffic
    clear_segment();
    add_config(make_config(3, 48, 32, 32768, 32768), 1'b1, seed + 2);
    add_config(make_config(3, 48, 32, 43691, 43691, -4, 6, 5, -7), 1'b1, seed + 3);
    hreset_after_commit[0] = 1'b1;
    hreset_after_commit[1] = 1'b1;
    for (int p = 0; p < 2; p++) begin
      add_base_picture(p, 1'b1);
      add_picture_requests(p, make_style(1'b1, 1'b0, 1'b0, 1'b0));
    end
    start_segment();
    begin
      longint start = cycle;
      while (!config_done || beats_checked[0] < 100)
        step_within(start, 40000, "traffic of the second picture");
    end
    ahb_acquire();
    fabric_reset(2);
    first_cycle_access();
    ahb_release();
    $display("resets: hresetn at beat %0d of el0 and %0d of el1", beats_checked[0], beats_checked[1]);
    finish_segment("resets: hresetn after commits and in mid-traffic", 60000);

    // both resets together at minimum length in mid-traffic
    clear_segment();
    add_config(make_config(2, 48, 32, 32768, 32768), 1'b1, seed + 4);
    add_base_picture(0, 1'b0);
    add_picture_requests(0, make_style(1'b0, 1'b0, 1'b0, 1'b0));
    start_segment();
    begin
      longint start = cycle;
      while (beats_checked[1] < 60 || !config_done) step_within(start, 40000, "traffic before both resets");
    end
    ahb_acquire();
    fork
      core_reset(16, 0.83);
      fabric_reset(2);
    join
    ahb_release();
    expect_initial_credits();
    small_picture(config_1p5x, 1'b1, seed + 5);
    run_segment("resets: both resets together", 20000);

    // core reset alone at minimum length in mid-traffic
    clear_segment();
    add_config(make_config(3, 48, 32, 43691, 43691), 1'b1, seed + 6);
    add_base_picture(0, 1'b1);
    add_picture_requests(0, make_style(1'b0, 1'b1, 1'b0, 1'b0));
    start_segment();
    begin
      longint start = cycle;
      while (beats_checked[0] < 30 || !config_done)
        step_within(start, 40000, "traffic before the core reset");
    end
    core_reset(16, 0.05);
    expect_initial_credits();
    small_picture(config_2x, 1'b1, seed + 6);
    run_segment("resets: core reset alone at minimum length", 20000);

    fabric_reset_in_traffic();
    release_after_core_reset();

    // length of one commit handshake, in hclk cycles
    small_picture(config_2x, 1'b0, seed + 7);
    ahb_ops.delete();
    for (int i = 0; i < 5; i++) ahb_queue(1'b1, config_words[i][43:32], config_words[i][31:0]);
    ahb_queue(1'b1, REG_CTRL, 32'h3);
    ahb_execute();
    handshake = ahb_ops[5].waits + 1;
    $display("resets: a commit stalls the next write for %0d hclk cycles", handshake - 1);
    run_segment("resets: handshake length", 20000);

    // start each reset in every cycle of one commit handshake
    for (int kind = 0; kind < 3; kind++) begin
      int points = kind == 0 ? 4 * handshake + 6 : handshake + 3;
      for (int offset = 0; offset < points; offset++)
        sweep_point(kind, offset, handshake);
      $display("resets: %s started in each of %0d cycles from a COMMIT write",
               kind == 0 ? "core_rst_n" : kind == 1 ? "hresetn" : "both resets", points);
    end
  endtask

  // Rows released in the first cycles after a core reset: the commit is written during the
  // reset, the picture disables both cores and each of its rows is one beat long, so every row is
  // released as soon as it is written. Each release adds a credit to the 21 of the reset.
  task automatic release_after_core_reset();
    int waits;
    for (int point = 0; point < 8; point++) begin
      bit first = 1'b1;
      clear_segment();
      add_config(make_config(0, 48, 32, 32768, 32768), 1'b0, seed + 30 + point);
      for (int group = 0; group < 16; group++)
        for (int i = 0; i < 4; i++) begin
          add_base_row(0, i < 2 ? 0 : i - 1, i < 2 ? 2 * group + i : group, 1'b0, first, 0);
          first = 1'b0;
        end
      segment_errors = ERR_BASE_ROW;
      fork
        core_reset(60 + point, 0.1 * point);
      join_none
      repeat (4) @(posedge core_clk);
      ahb_ops.delete();
      for (int i = 0; i < 5; i++) ahb_queue(1'b1, config_words[i][43:32], config_words[i][31:0]);
      ahb_execute();
      if (core_rst_n) fail("early release: commit not written during the core reset");
      first_row_free = 1'b1;
      config_done = 1'b0;
      segment++;
      traffic_on = 1'b1;
      fork
        configure_pictures();
      join_none
      wait (core_rst_n);
      finish_segment($sformatf("resets: rows released right after a core reset, %0d", point), 20000);
      first_row_free = 1'b0;
    end
    ahb_write(REG_COMMIT, 32'h2, waits);
    wait_status(ERR_ALL, 0, 40, "early release: CLEAR_ERRORS");
  endtask

  // wait for a beat on el0 with the configurations written
  task automatic wait_streaming(int beats, string what);
    longint start = cycle;
    while (beats_checked[0] < beats || !config_done || out_tvalid[0] !== 1'b1)
      step_within(start, 40000, what);
  endtask

  // a picture whose commit the test writes itself, with its rows and requests
  function automatic void add_held_picture(config_t cfg, bit commit, int picture_seed);
    int picture = pic_config.size();
    add_config(cfg, commit, picture_seed);
    add_base_picture(picture, 1'b1);
    add_picture_requests(picture, make_style(1'b0, 1'b1, 1'b0, 1'b1, 1));
  endfunction

  // Write and read back OFFSET from the first cycle after hresetn, then read the other
  // registers and STATUS eight times. With busy_late, COMMIT_BUSY may read 0 at first, until
  // the pending flag of a commit that beat the reset has crossed.
  task automatic after_fabric_reset(string label, logic [31:0] errors, bit busy, bit busy_late);
    logic [31:0] value = 32'hA5C3_0000 ^ 32'(hcycle);
    logic [11:0] regs [0:5] = '{REG_OFFSET, REG_CTRL, REG_BASE_SIZE, REG_SCALE, REG_COMMIT, REG_ID};
    logic [31:0] want [0:5] = '{value, 32'h0, 32'h0, 32'h0, 32'h0, ID_VALUE};
    bit busy_seen = 1'b0;

    ahb_ops.delete();
    ahb_queue(1'b1, REG_OFFSET, value);
    foreach (regs[i]) ahb_queue(1'b0, regs[i], '0);
    repeat (8) ahb_queue(1'b0, REG_STATUS, '0);
    ahb_run();
    foreach (ahb_ops[i])
      if (ahb_ops[i].error || !ahb_ops[i].form_ok)
        fail($sformatf("%s: transfer %0d after hresetn got a bad response", label, i));
    if (ahb_ops[0].waits != 0)
      fail($sformatf("%s: write in the first cycle after hresetn waited %0d cycles", label,
                     ahb_ops[0].waits));
    reg_written[3] = value;

    // registers at their reset values, apart from the one just written
    foreach (regs[i])
      if (ahb_ops[1 + i].rdata !== want[i])
        fail($sformatf("%s: register 0x%02h reads 0x%08h after hresetn, expected 0x%08h", label,
                       regs[i], ahb_ops[1 + i].rdata, want[i]));

    // STATUS keeps the core domain's view; COMMIT_BUSY never falls before a picture start
    for (int i = 0; i < 8; i++) begin
      logic [31:0] status = ahb_ops[7 + i].rdata;
      if ((status & ~COMMIT_BUSY) !== errors || (!status[0] && (busy_seen || (busy && !busy_late))))
        fail($sformatf("%s: STATUS read %0d after hresetn is 0x%08h, expected 0x%08h", label, i,
                       status, errors | (busy ? COMMIT_BUSY : 0)));
      busy_seen |= status[0];
    end
    if (busy_seen != busy)
      fail($sformatf("%s: COMMIT_BUSY reads %0d after hresetn, expected %0d", label, busy_seen, busy));
  endtask

  // hresetn alone at its minimum length while blocks stream, then the next picture
  task automatic fabric_reset_while_streaming(string label, logic [31:0] errors, bit busy,
                                              bit busy_late, int delay);
    int beats = beats_checked[0] + beats_checked[1];
    repeat (delay) hclk_step();
    fabric_reset_from_next_edge(2);
    after_fabric_reset(label, errors, busy, busy_late);
    ahb_release();
    $display("%s: %0d beats during hresetn and its checks, STATUS as the core domain holds it", label,
             beats_checked[0] + beats_checked[1] - beats);
    pic_ready[pic_config.size() - 1] = 1'b1;
  endtask

  // write a configuration and COMMIT back to back; returns just after the edge that ends the
  // COMMIT write, with the bus still held
  task automatic write_commit_held(config_t cfg);
    ahb_acquire();
    ahb_ops.delete();
    queue_config(cfg);
    ahb_queue(1'b1, REG_COMMIT, 32'h1);
    hclk_step();
    ahb_run();
  endtask

  // hresetn alone in mid-traffic: the core domain, its pending configuration, its error bits and
  // its streams go on, and a commit in flight is lost or arrives once by where the reset falls
  task automatic fabric_reset_in_traffic();
    config_t first = make_config(3, 64, 48, 32768, 32768);
    config_t other = make_config(3, 48, 32, 40000, 36000, -6, 9, 4, 3);
    int waits;
    int beats;
    logic [31:0] status;

    // the next picture's commit pending in the core domain and an error bit set
    clear_segment();
    add_config(first, 1'b1, seed + 8);
    add_base_picture(0, 1'b1);
    add_request(0, make_request(0, 0, 12, 12, 1), 0);
    add_picture_requests(0, make_style(1'b0, 1'b1, 1'b0, 1'b1, 1));
    start_segment();
    wait_streaming(30, "traffic before hresetn");
    wait_status(ERR_ALL, ERR_CHROMA_HEIGHT, 40, "chroma height error before hresetn");
    add_held_picture(config_1p5x, 1'b1, seed + 9);
    write_commit_held(config_1p5x);
    ahb_release();
    ahb_write(REG_CTRL, reg_written[0], waits);
    read_status(status);
    if (!status[0]) fail("commit before hresetn: COMMIT_BUSY reads 0");
    wait_streaming(60, "traffic before hresetn");
    ahb_acquire();
    hclk_step();
    fabric_reset_while_streaming("resets: hresetn alone, commit pending", ERR_CHROMA_HEIGHT, 1'b1,
                                 1'b0, 0);
    finish_segment("resets: hresetn alone at minimum length, commit pending", 60000);
    ahb_write(REG_COMMIT, 32'h2, waits);
    wait_status(ERR_ALL, 0, 40, "hresetn alone: CLEAR_ERRORS");

    // A reset from the edge after the COMMIT write keeps the toggle from flipping, so the commit
    // is lost and the next picture reuses the configuration before it. From one edge later the
    // toggle reaches the core domain a cycle ahead of the reset, so the commit arrives.
    clear_segment();
    add_config(first, 1'b1, seed + 10);
    add_base_picture(0, 1'b1);
    add_request(1, make_request(8, 0, 0, 16, 0), 0);
    add_picture_requests(0, make_style(1'b0, 1'b1, 1'b0, 1'b1, 1));
    start_segment();
    wait_streaming(30, "traffic before hresetn");
    wait_status(ERR_ALL, ERR_REQUEST, 40, "request error before hresetn");
    beats = expected[0].size();
    add_held_picture(first, 1'b0, seed + 11);
    wait_streaming(60, "traffic before hresetn");
    write_commit_held(other);
    fabric_reset_while_streaming("resets: hresetn alone on the edge after COMMIT", ERR_REQUEST, 1'b0,
                                 1'b0, 0);
    wait_streaming(beats + 30, "traffic of the picture after the lost commit");
    add_held_picture(other, 1'b1, seed + 12);
    write_commit_held(other);
    fabric_reset_while_streaming("resets: hresetn alone one edge after COMMIT", ERR_REQUEST, 1'b1,
                                 1'b1, 1);
    finish_segment("resets: hresetn alone at minimum length, commit in flight", 60000);
    ahb_write(REG_COMMIT, 32'h2, waits);
    wait_status(ERR_ALL, 0, 40, "hresetn alone: CLEAR_ERRORS");
  endtask

  // one reset started a given number of cycles after a COMMIT write
  task automatic sweep_point(int kind, int offset, int handshake);
    config_t swept = (offset % 2) ? config_2x : config_1p5x;
    config_t after = (offset % 2) ? config_1p5x : config_2x;
    bit late = kind == 1 && offset > handshake;
    string label = $sformatf("resets: %s at %0d", kind == 0 ? "core_rst_n" : kind == 1 ? "hresetn" : "both",
                             offset);

    swept.enable = 1 + offset % 3;
    small_picture(swept, 1'b0, seed + 100 + offset);
    ahb_acquire();
    ahb_ops.delete();
    for (int i = 0; i < 5; i++) ahb_queue(1'b1, config_words[i][43:32], config_words[i][31:0]);
    hclk_step();
    ahb_run();
    fork
      if (kind != 1) begin
        repeat (offset) @(posedge core_clk);
        core_reset(16, 0.11 + 0.07 * (offset % 11));
      end
      if (kind != 0) begin
        repeat (kind == 2 ? offset / 4 : offset) hclk_step();
        fabric_reset(2);
      end
    join
    ahb_release();

    // a commit that the reset may have cut is written again, with other values
    if (kind != 1) expect_initial_credits();
    if (!late) begin
      after.enable = 1 + (offset + 1) % 3;
      small_picture(after, 1'b1, seed + 200 + offset);
    end
    run_segment(label, 20000);
  endtask

  // ------------------------------------------------------------------
  // Zero answers under stress
  // ------------------------------------------------------------------

  // A request from band b into the next band whose last window row lies distance rows from the
  // first row that the base can never send while its core holds band b.
  function automatic request_t crossing_request(config_t cfg, int plane, int band, int distance,
                                                int x, int w);
    int lines = is_chroma(plane) ? 8 : 16;
    int end_row = row_end(cfg, plane, band);
    for (int y = band * lines + lines - 1; y >= band * lines; y--)
      for (int h = band * lines + lines + 1 - y; h <= lines; h++)
        if ((row_pos16(cfg, plane, y + h - 1) >>> 4) + (is_chroma(plane) ? 2 : 4) - end_row == distance)
          return make_request(x, y, w, h, plane);
    fail($sformatf("no request from band %0d of plane %0d ends %0d rows from row %0d", band, plane,
                   distance, end_row));
    return make_request(0, 0, 1, 1, 0);
  endfunction

  // add a crossing request, which must get zeros exactly when it reaches the end row
  function automatic int add_crossing(int c, int picture, int plane, int band, int distance, int x,
                                      int w);
    request_t r = crossing_request(pic_config[picture], plane, band, distance, x, w);
    add_request(c, r, picture);
    if (zero_request[c][zero_request[c].size() - 1] != (distance >= 0))
      fail($sformatf("el%0d request x %0d y %0d w %0d h %0d plane %0d %s zeros", c, r.x, r.y, r.w,
                     r.h, r.plane, distance >= 0 ? "does not get" : "gets"));
    return requests[c].size() - 1;
  endfunction

  // one core's blocks of one band, 16 columns wide, on its own half of every plane
  function automatic void add_band_half(int c, int picture, int band);
    config_t cfg = pic_config[picture];
    int luma_width = (cfg.width * 65536) / cfg.scale_x;
    int luma_height = (cfg.height * 65536) / cfg.scale_y;
    for (int plane = 0; plane < 3; plane++) begin
      int width = plane == 0 ? luma_width : luma_width / 2;
      int lines = plane == 0 ? 16 : 8;
      int rows = clamp((plane == 0 ? luma_height : luma_height / 2) - band * lines, 0, lines);
      int right = (c + 1) * width / 2;
      for (int x = c * width / 2; rows > 0 && x < right; x += 16)
        add_request(c, make_request(x, band * lines, clamp(right - x, 1, 16), rows, plane), picture);
    end
  endfunction

  function automatic void end_picture(int c);
    requests[c][requests[c].size() - 1][0] = 1'b1;
    served[c][served[c].size() - 1].last = 1;
  endfunction

  function automatic int first_beat(int c, int index);
    int beats = 0;
    for (int i = 0; i < index; i++) beats += (served[c][i].w + LANES - 1) / LANES * served[c][i].h;
    return beats;
  endfunction

  task automatic test_zeros();
    if (case_list != "") begin
      test_cases(1'b0);
      clear_errors("zero cases");
    end
    zeros_stopped_stream();
    zeros_both_cores();
    zeros_core_reset();
    zeros_random();
    zeros_status();
  endtask

  // CLEAR_ERRORS, after which STATUS must show no error bit
  task automatic clear_errors(string what);
    int waits;
    ahb_write(REG_COMMIT, 32'h2, waits);
    wait_status(ERR_ALL, 0, 40, {what, ": CLEAR_ERRORS"});
  endtask

  // A zero block whose stream stops in mid-block must wait for FIFO room like any block, and the
  // other core's blocks must go on meanwhile.
  task automatic zeros_stopped_stream();
    for (int stopped = 0; stopped < 2; stopped++) begin
      int other = 1 - stopped;
      int index;
      int first;
      int other_beats;
      longint start;
      clear_segment();
      add_config(make_config(3, 48, 64, 32768, 32768, 0, 0, 0, -16), 1'b1, seed + 40 + stopped);
      add_base_picture(0, 1'b1);
      for (int band = 0; band < 8; band++) begin
        if (band == 2) index = add_crossing(stopped, 0, 0, 2, 0, 48 * stopped, 16);
        for (int c = 0; c < 2; c++) add_band_half(c, 0, band);
      end
      for (int c = 0; c < 2; c++) end_picture(c);
      first = first_beat(stopped, index);
      start_segment();
      start = cycle;
      while (beats_checked[stopped] < first + 6) step_within(start, 40000, "first beats of the zero block");
      sink_hold[stopped] = 1'b1;

      start = cycle;
      other_beats = beats_checked[other];
      while (beats_checked[other] < other_beats + 96)
        step_within(start, 6000, $sformatf("el%0d's beats while el%0d's zero block is stopped", other,
                                           stopped));
      if (beats_checked[stopped] >= first + 4 * served[stopped][index].h)
        fail($sformatf("el%0d: zero block ended before its stream stopped", stopped));
      $display("zeros: el%0d stopped at beat %0d of its zero block while el%0d served %0d beats",
               stopped, beats_checked[stopped] - first, other, beats_checked[other] - other_beats);
      sink_hold[stopped] = 1'b0;
      finish_segment($sformatf("zeros: el%0d stopped in mid zero block", stopped), 60000);
      clear_errors($sformatf("zeros: el%0d stopped in mid zero block", stopped));
    end
  endtask

  // Both cores present a request that gets zeros in the same cycle, luma on one core and Cb on
  // the other, once their earlier blocks are out.
  task automatic zeros_both_cores();
    int index [2];
    longint start;
    clear_segment();
    add_config(make_config(3, 48, 64, 43691, 43691), 1'b1, seed + 42);
    add_base_picture(0, 1'b0);
    for (int band = 0; band < 6; band++) begin
      if (band == 2) begin
        index[0] = add_crossing(0, 0, 0, 2, 0, 0, 16);
        index[1] = add_crossing(1, 0, 1, 2, 0, 24, 12);
      end
      for (int c = 0; c < 2; c++) add_band_half(c, 0, band);
    end
    for (int c = 0; c < 2; c++) end_picture(c);
    request_limit = '{index[0], index[1]};
    start_segment();
    start = cycle;
    while (blocks_done[0] < index[0] || blocks_done[1] < index[1])
      step_within(start, 40000, "blocks before the zero-answered requests");
    repeat (40) @(posedge core_clk);
    request_limit = '{1 << 30, 1 << 30};
    finish_segment("zeros: both cores at once", 60000);
    clear_errors("zeros: both cores at once");
    if (present_cycle[0][index[0]] != present_cycle[1][index[1]])
      fail($sformatf("zeros: the two requests were presented at cycles %0d and %0d",
                     present_cycle[0][index[0]], present_cycle[1][index[1]]));
    $display("zeros: both cores presented at cycle %0d, accepted at %0d (el0) and %0d (el1)",
             present_cycle[0][index[0]], accept_cycle[0][index[0]], accept_cycle[1][index[1]]);
  endtask

  // A core reset in mid zero block drops it like any block, and normal traffic with zero blocks
  // follows.
  task automatic zeros_core_reset();
    int index;
    int first;
    longint start;
    clear_segment();
    add_config(make_config(3, 48, 64, 32768, 32768, 0, 0, 0, 16), 1'b1, seed + 43);
    add_base_picture(0, 1'b1);
    for (int band = 0; band < 8; band++) begin
      if (band == 1) index = add_crossing(0, 0, 0, 1, 0, 0, 16);
      for (int c = 0; c < 2; c++) add_band_half(c, 0, band);
    end
    for (int c = 0; c < 2; c++) end_picture(c);
    first = first_beat(0, index);
    start_segment();
    start = cycle;
    while (beats_checked[0] < first + 20 || !config_done)
      step_within(start, 40000, "el0's zero block before the core reset");
    $display("zeros: core reset at beat %0d of el0's zero block", beats_checked[0] - first);
    core_reset(16, 0.4);
    expect_initial_credits();
    zeros_after_block();
  endtask

  // Each core's zero block follows its own 16x16 luma block at once. The spacing of their first
  // beats is reported, since the zero decision waits for the last reads of the block before.
  task automatic zeros_after_block();
    int index [2];
    clear_segment();
    add_config(make_config(3, 48, 64, 43691, 43691, 0, -2, 0, 0), 1'b1, seed + 44);
    add_base_picture(0, 1'b0);
    for (int band = 0; band < 6; band++) begin
      for (int c = 0; c < 2; c++) add_band_half(c, 0, band);
      if (band == 1) begin
        add_request(0, make_request(0, 16, 16, 16, 0), 0);
        index[0] = add_crossing(0, 0, 2, 1, 0, 8, 16);
      end
      if (band == 3) begin
        add_request(1, make_request(48, 48, 16, 16, 0), 0);
        index[1] = add_crossing(1, 0, 0, 3, 0, 48, 16);
      end
    end
    for (int c = 0; c < 2; c++) end_picture(c);
    run_segment("zeros: zero blocks right after normal blocks", 60000);
    clear_errors("zeros: zero blocks right after normal blocks");
    foreach (block_starts[i])
      for (int c = 0; c < 2; c++)
        if (block_starts[i].core == c && block_starts[i].block == index[c])
          for (int j = i - 1; j >= 0; j--)
            if (block_starts[j].core == c) begin
              $display("zeros: el%0d zero block starts %0d cycles after its 16x16 block before, accepted %0d cycles after it",
                       c, block_starts[i].cycle - block_starts[j].cycle,
                       accept_cycle[c][index[c]] - accept_cycle[c][index[c] - 1]);
              break;
            end
  endtask

  // Zero blocks and served crossing requests among random back-pressure and gaps, in a picture
  // at 2x and one at 1.5x. One zero-answered request has plane code 3, which is served as luma.
  task automatic zeros_random();
    // band, plane and distance from the end row of each crossing request, by picture and core
    int crossings [2][2][3][3] = '{
      '{'{'{1, 0, 0}, '{3, 0, -1}, '{5, 1, 0}}, '{'{2, 2, 0}, '{3, 1, -1}, '{4, 0, 0}}},
      '{'{'{1, 1, 0}, '{3, 0, -1}, '{4, 3, 0}}, '{'{2, 0, 0}, '{3, 2, -1}, '{4, 2, 0}}}};
    clear_segment();
    add_config(make_config(3, 48, 64, 32768, 32768, 0, 0, 0, -16), 1'b1, seed + 45);
    add_config(make_config(3, 48, 64, 43691, 43691), 1'b1, seed + 46);
    for (int p = 0; p < 2; p++) begin
      add_base_picture(p, 1'b1);
      for (int band = 0; band < (p == 0 ? 8 : 6); band++)
        for (int c = 0; c < 2; c++) begin
          for (int k = 0; k < 3; k++)
            if (crossings[p][c][k][0] == band)
              void'(add_crossing(c, p, crossings[p][c][k][1], band, crossings[p][c][k][2], 12 * c, 9));
          add_band_half(c, p, band);
        end
      for (int c = 0; c < 2; c++) end_picture(c);
    end
    ready_pct = '{55, 70};
    request_gap_pct = '{15, 25};
    base_gap_pct = 20;
    run_segment("zeros: random back-pressure", 400000);
    ready_pct = '{100, 100};
    request_gap_pct = '{0, 0};
    base_gap_pct = 0;
    clear_errors("zeros: random back-pressure");
  endtask

  // zero answers timed against a clear, and the cycle in which they meet it
  localparam int CLEAR_SWEEP = 6;
  localparam int CLEAR_MEETS = 2;

  // STATUS after single zero answers and served crossing requests of each core. Each clear comes
  // while the zero block is still its core's last block, and each served crossing request
  // follows the other core's zero block. ERR_ZERO must therefore follow the zero flag of the
  // accepted request's own block and nothing else.
  task automatic zeros_status();
    config_t cfg = make_config(3, 48, 64, 32768, 32768, 0, 0, 0, -16);
    int zero_index [2];
    int served_index [2];
    int first_sweep;
    clear_segment();
    add_config(cfg, 1'b1, seed + 47);
    add_base_picture(0, 1'b0);
    zero_index[1] = add_crossing(1, 0, 0, 2, 0, 48, 4);
    served_index[1] = add_crossing(1, 0, 0, 2, -1, 56, 4);
    served_index[0] = add_crossing(0, 0, 0, 2, -1, 0, 4);
    zero_index[0] = add_crossing(0, 0, 0, 2, 0, 8, 4);
    first_sweep = requests[0].size();
    for (int k = 0; k < CLEAR_SWEEP; k++) void'(add_crossing(0, 0, 0, 2, 0, 16, 4));
    add_request(0, make_request(0, 112, 16, 16, 0, 1), 0);
    add_request(1, make_request(48, 112, 16, 16, 0, 1), 0);
    request_limit = '{0, 0};
    start_segment();

    zeros_status_step(1, zero_index[1], ERR_BAND | ERR_ZERO, "el1 zero answer");
    zeros_status_step(0, served_index[0], ERR_BAND, "el0 served crossing request after el1's zero block");
    zeros_status_step(0, zero_index[0], ERR_BAND | ERR_ZERO, "el0 zero answer");
    zeros_status_step(1, served_index[1], ERR_BAND, "el1 served crossing request after el0's zero block");
    zeros_clear_sweep(first_sweep);

    request_limit = '{1 << 30, 1 << 30};
    segment_errors = 0;
    finish_segment("zeros: STATUS of single zero answers and served crossings", 40000);
  endtask

  // let one request of core c through, check the error bits it leaves, then clear them
  task automatic zeros_status_step(int c, int index, logic [31:0] want, string what);
    request_limit[c] = index + 1;
    wait_blocks(c, index + 1, what);
    wait_status(ERR_ALL, want, 40, what);
    $display("zeros: %s sets STATUS 0x%04h", what, want);
    clear_errors(what);
  endtask

  // Zero answers of el0 accepted in the core cycles around the error clear of a CLEAR_ERRORS
  // write. Cycle 0 is the first core edge after the hclk edge at which the request toggle
  // flips, one edge after the write. The clear then acts in the cycle after cycle 2, as does the
  // ERR_BAND pulse of an accept seen at cycle 2. That accept must keep both bits, and one seen
  // at cycle 1 must lose them.
  task automatic zeros_clear_sweep(int first);
    bit seen [int];
    wait (config_done);
    for (int k = 0; k < CLEAR_SWEEP; k++) begin
      int index = first + k;
      longint clear_cycle;
      int offset;
      int waits;
      logic [31:0] status;
      logic [31:0] want;
      wait_status(ERR_ALL | COMMIT_BUSY, 0, 40, "zeros: STATUS before a timed clear");
      hclk_step();
      fork
        begin
          ahb_write(REG_COMMIT, 32'h2, waits);
          @(posedge hclk);
          @(posedge core_clk);
          clear_cycle = cycle;
        end
        begin
          repeat (k) @(posedge core_clk);
          request_limit[0] = index + 1;
        end
      join
      wait_blocks(0, index + 1, "zero block timed against a clear");
      read_status(status);
      offset = int'(accept_cycle[0][index] - clear_cycle);
      want = offset >= CLEAR_MEETS ? ERR_BAND | ERR_ZERO : 0;
      $display("zeros: el0 zero answer accepted at cycle %0d of a clear: STATUS 0x%04h", offset,
               status & ERR_ALL);
      if ((status & ERR_ALL) != want)
        fail($sformatf("zeros: zero answer accepted at cycle %0d of a clear leaves STATUS 0x%08h, %s",
                       offset, status, $sformatf("expected 0x%08h", want)));
      seen[offset] = 1'b1;
      if (want != 0) clear_errors("zeros: zero answer after a clear");
    end
    if (!seen.exists(CLEAR_MEETS) || !seen.exists(CLEAR_MEETS - 1))
      fail($sformatf("zeros: no zero answer accepted at cycle %0d or %0d of a clear", CLEAR_MEETS - 1,
                     CLEAR_MEETS));
  endtask

  // random legal traffic
  task automatic test_random();
    int pictures = 2 + seed % 2;
    clear_segment();
    for (int p = 0; p < pictures; p++) begin
      config_t cfg;
      int value [0:13];
      bit junk;
      style_t style;

      // every draw in its own statement, so that each simulator takes them in the same order
      for (int i = 0; i < 14; i++) value[i] = draw(0, 65535);
      cfg.enable = value[0] % 6 == 0 ? 1 + value[1] % 2 : 3;
      cfg.width = 2 * (24 + value[2] % 33);
      cfg.height = 2 * (16 + value[3] % 25);
      cfg.scale_x = 32768 + value[4] % 10924;
      if (value[5] % 10 < 3) cfg.scale_x = value[5] % 2 ? 32768 : 43691;
      cfg.scale_y = value[6] % 10 < 3 ? cfg.scale_x : 32768 + value[7] % 10924;
      cfg.luma_x = value[8] % 256 - 128;
      cfg.chroma_x = value[10] % 256 - 128;

      // the chroma row offset stays within half a row of the luma one, as for co-sited planes;
      // far apart, one plane's held rows stop the base stream before the other's window is written
      cfg.luma_y = value[9] % 256 - 128;
      cfg.chroma_y = clamp(cfg.luma_y / 2 + value[11] % 17 - 8, -128, 127);
      junk = value[12] % 2;
      style = make_style(value[13] % 10 < 3, value[13] % 7 < 5, value[12] % 4 < 2, value[13] % 3 == 0, 3);
      add_config(cfg, 1'b1, seed * 16 + p);
      add_base_picture(p, junk, -1, ROW_NORMAL, value[12] % 3 != 0);
      add_picture_requests(p, style);
      $display("random: picture %0d %0dx%0d scale %0d/%0d offsets %0d %0d %0d %0d cores %0d", p,
               cfg.width, cfg.height, cfg.scale_x, cfg.scale_y, cfg.luma_x, cfg.luma_y,
               cfg.chroma_x, cfg.chroma_y, cfg.enable);
    end
    for (int c = 0; c < 2; c++) begin
      ready_pct[c] = draw(60, 100);
      request_gap_pct[c] = draw(0, 20);
    end
    base_gap_pct = draw(0, 20);
    run_segment("random", 400000);
  endtask

  // band rule: 16x8 luma requests at 1.5x, and rows kept for a block whose stream stopped
  task automatic test_bands();
    if (case_list != "") test_cases(1'b0);

    for (int enable = 3; enable >= 1; enable -= 2) begin
      clear_segment();
      add_config(make_config(enable, 64, 96, 43691, 43691, 0, 4, 0, 2), 1'b1, seed + enable);
      add_base_picture(0, 1'b0);
      add_picture_requests(0, make_style(1'b1, 1'b0, 1'b0, 1'b1));
      run_segment($sformatf("bands: 16x8 luma at 1.5x, cores %0d", enable), 200000);
    end

    // full-width rows: the last words of each row and blocks at the right edge
    clear_segment();
    add_config(make_config(3, 1920, 32, 32768, 43691, -7, 3, 5, 2), 1'b1, seed + 5);
    add_base_picture(0, 1'b1);
    add_request(0, make_request(0, 0, 16, 16, 0), 0);
    add_request(0, make_request(1912, 0, 16, 16, 0), 0);
    add_request(0, make_request(3824, 0, 16, 16, 0), 0);
    add_request(0, make_request(1916, 0, 13, 8, 1), 0);
    add_request(0, make_request(1910, 8, 16, 8, 2, 1), 0);
    add_request(1, make_request(3830, 16, 16, 16, 0), 0);
    add_request(1, make_request(3835, 16, 5, 6, 0), 0);
    add_request(1, make_request(1918, 8, 2, 8, 1, 1), 0);
    run_segment("bands: rows 1920 samples wide", 100000);

    bands_stopped_blocks();
    bands_tallest_picture();
    bands_start_without_credits();
    bands_without_credits();
  endtask

  // Rows of a picture that the base core sends, in the picture's order, before the first luma
  // row from luma_limit on or chroma row from chroma_limit on.
  function automatic void rows_before_held(int picture, int luma_limit, int chroma_limit,
                                            output int luma, output int chroma);
    int started = -1;
    int next_row [0:3] = '{0, 0, 0, 0};
    foreach (base_beats[i]) begin
      logic [3:0] tuser = base_beats[i][68:65];
      int plane = tuser[2:1];
      if (tuser[3]) started++;
      if (started > picture) break;
      if (started < picture || !tuser[0]) continue;
      if (next_row[plane] >= (plane == 0 ? luma_limit : chroma_limit)) break;
      next_row[plane]++;
    end
    luma = next_row[0];
    chroma = next_row[1];
  endfunction

  // Each core alone, stopped in mid-block in bands 0, 1 and 2 of four pictures at 1.5x, with
  // its next request presented. The stopped block holds the luma rows from ref(16b) - 3 and the
  // chroma rows from ref(8b) - 1 of its band, and every row above is released, so the base core
  // must stop at exactly the first row that would overwrite a held row. Two pictures send their
  // rows in groups, where the chroma rows run out first, and two send luma rows ahead, where
  // the luma rows do. The four pictures take each context twice.
  task automatic bands_stopped_blocks();
    int leads [0:3] = '{0, 0, 4, 4};
    for (int c = 0; c < 2; c++) begin
      int index = 0;
      clear_segment();
      for (int p = 0; p < 4; p++) begin
        add_config(make_config(1 << c, 48, 48, 43691, 43691), 1'b1, seed + 10 + 4 * c + p);
        add_base_picture(p, 1'b1, -1, ROW_NORMAL, 1'b0, leads[p]);
        for (int b = 0; b < 3; b++) add_request(c, make_request(0, 16 * b, 16, 16, 0, b == 2), p);
      end
      sink_hold[c] = 1'b1;
      start_segment();
      for (int p = 0; p < 4; p++)
        for (int b = 0; b < 3; b++) begin
          config_t cfg = pic_config[p];
          int luma_top = clamp((row_pos16(cfg, 0, 16 * b) >>> 4) - 3, 0, cfg.height - 1);
          int chroma_top = clamp((row_pos16(cfg, 1, 8 * b) >>> 4) - 1, 0, cfg.height / 2 - 1);
          int luma_want;
          int chroma_want;
          int luma_sent;
          int chroma_sent;
          longint start;

          // wait for the block, then for the base core to stop
          wait_accepts(c, index + 1, "block to stop");
          start = cycle;
          while (cycle - start < 100 || cycle - base_activity < 100)
            step_within(start, 4000, "base core stopping at a held row");
          rows_before_held(p, luma_top + LUMA_CREDITS, chroma_top + CHROMA_CREDITS, luma_want,
                           chroma_want);
          luma_sent = rows_written.exists(4 * p) ? rows_written[4 * p] : 0;
          chroma_sent = rows_written.exists(4 * p + 1) ? rows_written[4 * p + 1] : 0;
          if (luma_sent != luma_want || chroma_sent != chroma_want)
            fail($sformatf("el%0d stopped in band %0d of picture %0d: %0d luma and %0d Cb rows %s",
                           c, b, p, luma_sent, chroma_sent,
                           $sformatf("written, expected %0d and %0d", luma_want, chroma_want)));
          $display("bands: el%0d stopped in band %0d of picture %0d holds rows %0d and %0d on; %s",
                   c, b, p, luma_top, chroma_top,
                   $sformatf("%0d luma and %0d Cb rows written", luma_sent, chroma_sent));

          // let the block finish, and stop the stream again for the next one
          sink_hold[c] = 1'b0;
          wait_blocks(c, index + 1, "stopped block");
          sink_hold[c] = 1'b1;
          index++;
        end
      sink_hold[c] = 1'b0;
      finish_segment($sformatf("bands: rows held for stopped blocks of el%0d", c), 40000);
    end
  endtask

  // A picture of the greatest height. One core reads the first band and then the last, the
  // other band 249, so that rows near 2,000 are held and released and the last windows clamp
  // at row 2045.
  task automatic bands_tallest_picture();
    clear_segment();
    add_config(make_config(3, 48, 2046, 32768, 32768), 1'b1, seed + 18);
    add_base_picture(0, 1'b0);
    add_request(0, make_request(0, 0, 16, 16, 0), 0);
    add_request(0, make_request(16, 4080, 16, 12, 0), 0);
    add_request(0, make_request(0, 2040, 16, 6, 1, 1), 0);
    add_request(1, make_request(8, 3984, 16, 16, 0), 0);
    add_request(1, make_request(4, 2000, 12, 8, 2, 1), 0);
    run_segment("bands: a picture 2046 rows tall", 100000);
  endtask

  // The base core ignores its credits and sends the next picture start while a stopped block
  // holds all 21 luma rows of a picture cut short. The block must hold the start until a row is
  // released and then take the next picture into its context once.
  task automatic bands_start_without_credits();
    int waits;
    clear_segment();
    for (int p = 0; p < 2; p++) add_config(make_config(1, 48, 32, 32768, 32768), 1'b1, seed + 19 + p);
    add_cut_picture(0, LUMA_CREDITS, CHROMA_CREDITS, CHROMA_CREDITS);
    add_base_picture(1, 1'b1);
    add_request(0, make_request(0, 0, 16, 16, 0, 1), 0);
    add_picture_requests(1, make_style(1'b0, 1'b1, 1'b0, 1'b0));
    segment_errors = ERR_BASE_ROW;
    ignore_credits = 1'b1;
    sink_hold[0] = 1'b1;
    start_segment();
    begin
      longint start = cycle;
      while (pics_started < 2) step_within(start, 4000, "next picture start without a credit");
    end
    repeat (400) @(posedge core_clk);
    if (rows_written.exists(4))
      fail($sformatf("%0d rows of the next picture written over held rows", rows_written[4]));
    $display("bands: next picture start held with 21 luma rows held; base beat %0d of %0d",
             base_pos, base_beats.size());
    sink_hold[0] = 1'b0;
    finish_segment("bands: picture start without a credit", 40000);
    ignore_credits = 1'b0;
    ahb_write(REG_COMMIT, 32'h2, waits);
    wait_status(ERR_ALL, 0, 40, "picture start without a credit: CLEAR_ERRORS");
  endtask

  // The base core ignores its credits while a stopped block holds the last chroma rows of its
  // picture and the next picture starts. The block must hold each row's first beat until the
  // row it would overwrite is released, so the waiting Cb block reads its rows intact.
  task automatic bands_without_credits();
    config_t cfg = make_config(1, 48, 32, 32768, 32768, 0, -32, 0, -16);
    int count;
    clear_segment();
    add_config(cfg, 1'b1, seed + 8);
    add_base_picture(0, 1'b1);
    for (int b = 0; b < 3; b++) begin
      add_request(0, make_request(0, 16 * b, 16, 16, 0), 0);
      add_request(0, make_request(0, 8 * b, 16, 8, 1), 0);
    end
    add_request(0, make_request(0, 24, 16, 8, 2), 0);
    add_request(0, make_request(0, 24, 16, 8, 1, 1), 0);
    count = requests[0].size();
    ignore_credits = 1'b1;
    request_limit[0] = count - 2;
    start_segment();
    wait_blocks(0, count - 2, "blocks above the last band");

    // the Cr block fills the stopped FIFO, the Cb block waits presented
    sink_hold[0] = 1'b1;
    request_limit[0] = 1 << 30;
    wait_accepts(0, count - 1, "Cr block of the last band");
    repeat (200) @(posedge core_clk);
    add_held_picture(cfg, 1'b0, seed + 9);
    pic_ready[1] = 1'b1;
    repeat (2000) @(posedge core_clk);
    $display("bands: base core without credits, el0 stopped; %0d Cb rows of the next picture written",
             rows_written.exists(5) ? rows_written[5] : 0);
    sink_hold[0] = 1'b0;
    finish_segment("bands: base core ignoring its credits", 40000);
    ignore_credits = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Dropped base rows
  // ------------------------------------------------------------------

  // one base row that the block drops; returns the index of its last beat
  function automatic int add_dropped_row(int picture, int plane, int row);
    add_base_row(picture, plane, row, 1'b1, 1'b0, (plane_width(pic_config[picture], plane) + 3) / 4 - 1,
                 1'b1, 1'b1);
    return base_beats.size() - 1;
  endfunction

  // wait for the base core to send the dropped rows, then for ERR_BASE_ROW
  task automatic expect_dropped(int last_beat, string label);
    longint start = cycle;
    while (base_pos <= last_beat) step_within(start, 20000, {label, ": dropped rows sent"});
    wait_status(ERR_BASE_ROW, ERR_BASE_ROW, 40, {label, ": ERR_BASE_ROW after the dropped rows"});
    $display("%s: dropped rows sent by cycle %0d, ERR_BASE_ROW set", label, cycle);
  endtask

  // Wait for every block of the segment. A stop is reported with the credits that the base
  // core holds and the requests that wait.
  task automatic expect_traffic(string label, int idle_limit);
    longint start = cycle;
    longint activity;
    while (!segment_finished()) begin
      @(posedge core_clk);
      activity = base_activity;
      if (request_activity > activity) activity = request_activity;
      if (sink_activity > activity) activity = sink_activity;
      if (activity < start) activity = start;
      if (cycle - activity > idle_limit) begin
        for (int c = 0; c < 2; c++)
          if (request_pos[c] < served[c].size())
            $display("  el%0d request %0d (x %0d y %0d w %0d h %0d plane %0d) not accepted, el%0d_req_ready low",
                     c, request_pos[c], served[c][request_pos[c]].x, served[c][request_pos[c]].y,
                     served[c][request_pos[c]].w, served[c][request_pos[c]].h,
                     served[c][request_pos[c]].plane, c);
        $display("  base beat %0d of %0d, %0d pictures started, rows sent %0d luma, %0d Cb, %0d Cr",
                 base_pos, base_beats.size(), pics_started, luma_started, cb_started, cr_started);
        fail($sformatf("%s: traffic stopped for %0d cycles, base holds %0d luma and %0d chroma credits after spending %0d and %0d on dropped rows",
                       label, idle_limit, luma_granted - luma_started, chroma_granted - chroma_taken,
                       luma_dropped, chroma_dropped));
      end
    end
    $display("%s: every block served by cycle %0d", label, cycle);
  endtask

  // The dropped rows follow the last Cr row of picture 0 (68x32, both cores on a 16x16 luma
  // block). In picture 1 (48x96) el0's Cb block at row 24 reads chroma rows 17 to 25, the whole
  // chroma buffer, so a credit kept by the dropped rows stops the base core before Cr row 25.
  task automatic dropped_chroma(bit cb, bit cr, string what, int picture_seed);
    config_t first = make_config(3, 68, 32, 34991, 43691, -128, 95, -60, 55);
    config_t second = make_config(3, 48, 96, 43691, 43691, 0, 95, 0, 47);
    string label = {"dropped rows: ", what, " past the picture's height"};
    int top = clamp((row_pos16(second, 1, 24) >>> 4) - 1, 0, second.height / 2 - 1);
    int last_beat;

    clear_segment();
    add_config(first, 1'b1, picture_seed);
    add_config(second, 1'b1, picture_seed + 1);
    add_base_picture(0, 1'b1);
    if (cb) last_beat = add_dropped_row(0, 1, first.height / 2);
    if (cr) last_beat = add_dropped_row(0, 2, first.height / 2);
    add_base_picture(1, 1'b1);
    for (int c = 0; c < 2; c++) add_request(c, make_request(0, 0, 16, 16, 0, 1), 0);
    add_request(0, make_request(0, 24, 16, 8, 1, 1), 1);
    add_request(1, make_request(0, 0, 4, 4, 0, 1), 1);
    if (window_last_row(second, served[0][1]) - top + 1 != CHROMA_CREDITS)
      fail($sformatf("%s: el0's Cb window spans rows %0d to %0d, not the whole buffer", label, top,
                     window_last_row(second, served[0][1])));
    segment_errors |= ERR_BASE_ROW;

    start_segment();
    expect_dropped(last_beat, label);
    expect_traffic(label, 4000);
    finish_segment(label, 60000);
    clear_errors(label);
  endtask

  // A luma row past the height of picture 0, then in picture 1 el0's request across the edge of
  // band 2. Its last window row is F + 20, the last that the 21-row buffer holds from el0's first
  // held row F, so it is served in full only with every luma credit back.
  task automatic dropped_luma_past_height();
    config_t first = make_config(1, 48, 32, 32768, 32768);
    config_t second = make_config(1, 48, 64, 32768, 32768);
    string label = "dropped rows: a luma row past the picture's height";
    int held = clamp((row_pos16(second, 0, 32) >>> 4) - 3, 0, second.height - 1);
    int index;
    int last_beat;

    clear_segment();
    add_config(first, 1'b1, seed + 56);
    add_config(second, 1'b1, seed + 57);
    add_base_picture(0, 1'b1);
    last_beat = add_dropped_row(0, 0, first.height);
    add_base_picture(1, 1'b1);
    add_request(0, make_request(0, 0, 16, 16, 0, 1), 0);
    index = add_crossing(0, 1, 0, 2, -1, 16, 16);
    end_picture(0);
    if (window_last_row(second, served[0][index]) != held + LUMA_CREDITS - 1)
      fail($sformatf("%s: crossing request's last window row %0d, not F + 20 with F %0d", label,
                     window_last_row(second, served[0][index]), held));
    $display("%s: el0 request y %0d h %0d, first held row %0d, last window row %0d", label,
             served[0][index].y, served[0][index].h, held, window_last_row(second, served[0][index]));
    segment_errors |= ERR_BASE_ROW;

    start_segment();
    expect_dropped(last_beat, label);
    expect_traffic(label, 4000);
    finish_segment(label, 60000);
    clear_errors(label);
  endtask

  // Luma rows before the first picture start after a core reset, then a 16x16 luma request at
  // 1.5x in band 1, whose window spans 18 rows. With four rows that keep their credits the base
  // core has 17 rows for the window and stops. With three the traffic goes on, and the loss
  // shows in the credits at the end of the segment.
  task automatic dropped_before_picture(int rows);
    config_t cfg = make_config(1, 48, 64, 43691, 43691);
    string label = $sformatf("dropped rows: %0d luma rows before the first picture start", rows);
    int top = clamp((row_pos16(cfg, 0, 16) >>> 4) - 3, 0, cfg.height - 1);
    int last_beat;

    core_reset(16, 0.3);
    expect_initial_credits();
    clear_segment();
    add_config(cfg, 1'b1, seed + 58 + rows);
    for (int row = 0; row < rows; row++) last_beat = add_dropped_row(0, 0, row);
    add_base_picture(0, 1'b1);
    add_request(0, make_request(0, 16, 16, 16, 0, 1), 0);
    $display("%s: el0's window spans rows %0d to %0d", label, top, window_last_row(cfg, served[0][0]));
    segment_errors |= ERR_BASE_ROW;

    start_segment();
    expect_dropped(last_beat, label);
    expect_traffic(label, 4000);
    finish_segment(label, 60000);
    clear_errors(label);
  endtask

  task automatic test_dropped_rows();
    dropped_chroma(1'b0, 1'b1, "a Cr row", seed + 50);
    dropped_chroma(1'b1, 1'b0, "a Cb row", seed + 52);
    dropped_chroma(1'b1, 1'b1, "a Cb and a Cr row", seed + 54);
    dropped_luma_past_height();
    dropped_before_picture(4);
    dropped_before_picture(3);
  endtask

  // ------------------------------------------------------------------
  // A commit against a picture start
  // ------------------------------------------------------------------

  // core edges from the start of B's COMMIT transfer to the presentation of Q's picture start
  localparam int RACE_FIRST = 6;
  localparam int RACE_LAST = 16;

  config_t race_a;
  config_t race_b;
  bit race_offsets [int];

  function automatic void queue_config(config_t cfg);
    ahb_queue(1'b1, REG_CTRL, 32'(cfg.enable));
    ahb_queue(1'b1, REG_BASE_SIZE, {5'd0, 11'(cfg.height), 5'd0, 11'(cfg.width)});
    ahb_queue(1'b1, REG_SCALE, {16'(cfg.scale_y), 16'(cfg.scale_x)});
    ahb_queue(1'b1, REG_OFFSET, {8'(cfg.chroma_y), 8'(cfg.chroma_x), 8'(cfg.luma_y), 8'(cfg.luma_x)});
  endfunction

  // beats of core c up to the end of a picture's blocks
  function automatic int beats_through(int c, int picture);
    int index = 0;
    while (index < served[c].size() && request_pic[c][index] <= picture) index++;
    return first_beat(c, index);
  endfunction

  // beats of a picture's blocks, on both cores, that differ from what a configuration gives
  function automatic int beats_unlike(int picture, config_t cfg);
    int count = 0;
    for (int c = 0; c < 2; c++) begin
      int beat = 0;
      for (int i = 0; i < served[c].size(); i++) begin
        request_t s = served[c][i];
        for (int n = 0; n < (s.w + LANES - 1) / LANES; n++)
          for (int j = 0; j < s.h; j++) begin
            if (request_pic[c][i] == picture
                && received[c][beat] !== beat_data(cfg, pic_seed[picture], picture, s, n, j))
              count++;
            beat++;
          end
      end
    end
    return count;
  endfunction

  // wait for every beat of a picture's blocks
  task automatic wait_picture_beats(int picture, string what);
    longint start = cycle;
    while (beats_checked[0] < beats_through(0, picture) || beats_checked[1] < beats_through(1, picture))
      step_within(start, 20000, what);
  endtask

  // One point of the sweep. A is pending in the core domain and B is in the registers when B's
  // COMMIT transfer starts; Q's picture start follows delay core edges after that hclk edge.
  // Both Q and R are checked after their blocks against both configurations.
  task automatic race_point(int delay);
    int q = pic_config.size();
    int r = q + 1;
    longint start;
    longint capture;
    longint take;
    int offset;
    int unlike_a;
    int unlike_b;
    bit took_b;
    logic [31:0] status;
    string label;

    // the previous picture served and its configuration taken
    start = cycle;
    while (!segment_finished()) step_within(start, 20000, "commit race: previous picture");
    wait_status(COMMIT_BUSY, 0, 400, "commit race: previous picture taking its commit");

    // pictures Q and R, held until the test starts them
    add_config(race_a, 1'b0, seed + 100 + 2 * delay);
    add_config(race_b, 1'b0, seed + 101 + 2 * delay);
    for (int p = q; p <= r; p++) begin
      add_base_picture(p, 1'b1);
      add_request(0, make_request(0, 0, 16, 16, 0), p, 1'b1);
      add_request(0, make_request(4, 0, 12, 8, 1, 1), p, 1'b1);
      add_request(1, make_request(16, 0, 16, 16, 0), p, 1'b1);
      add_request(1, make_request(8, 0, 16, 8, 2, 1), p, 1'b1);
    end

    // A pending: the write queued behind its COMMIT waits for the handshake
    ahb_ops.delete();
    queue_config(race_a);
    ahb_queue(1'b1, REG_COMMIT, 32'h1);
    ahb_queue(1'b1, REG_CTRL, 32'(race_a.enable));
    ahb_execute();
    read_status(status);
    if (!status[0]) fail($sformatf("commit race, delay %0d: COMMIT_BUSY reads 0 with A pending", delay));

    // B in the registers, then its COMMIT timed against Q's picture start
    ahb_ops.delete();
    queue_config(race_b);
    ahb_execute();
    ahb_acquire();
    ahb_ops.delete();
    ahb_queue(1'b1, REG_COMMIT, 32'h1);
    hclk_step();
    picture_start_at = cycle + delay;
    pic_ready[q] = 1'b1;
    ahb_run();
    if (ahb_ops[0].error || !ahb_ops[0].form_ok)
      fail($sformatf("commit race, delay %0d: COMMIT of B got a bad response", delay));

    // edges of B's capture and Q's take, as the sweep places them
    @(posedge hclk);
    repeat (3) @(posedge core_clk);
    capture = cycle;
    ahb_release();
    start = cycle;
    while (pics_started <= q) step_within(start, 4000, "commit race: picture start of Q");
    take = pic_start_cycle[q] + 2;
    offset = int'(take - capture);
    race_offsets[offset] = 1'b1;
    label = $sformatf("commit race, Q's take %0d core cycles after B's capture", offset);

    // Q resampled with A or with B, whole
    wait_picture_beats(q, {label, ": Q's blocks"});
    unlike_a = beats_unlike(q, race_a);
    unlike_b = beats_unlike(q, race_b);
    if (unlike_a == 0 && unlike_b == 0) fail({label, ": A and B give the same beats"});
    if (unlike_a != 0 && unlike_b != 0)
      fail($sformatf("%s: Q matches neither A (%0d beats differ) nor B (%0d beats differ)", label,
                     unlike_a, unlike_b));
    took_b = unlike_b == 0;

    // B stays pending while no picture start has taken it
    read_status(status);
    if (!took_b && !status[0])
      fail($sformatf("%s: Q took A, but STATUS reads 0x%08h after its blocks, COMMIT_BUSY 0 with B not taken",
                     label, status));
    if (took_b && status[0])
      fail($sformatf("%s: Q took B, but STATUS reads 0x%08h after its blocks", label, status));

    // R takes B
    pic_ready[r] = 1'b1;
    wait_picture_beats(r, {label, ": R's blocks"});
    unlike_a = beats_unlike(r, race_a);
    unlike_b = beats_unlike(r, race_b);
    if (unlike_b != 0)
      fail($sformatf("%s: Q took %s, then R was resampled %s, not with B", label, took_b ? "B" : "A",
                     unlike_a == 0 ? "with A" : "with neither"));
    $display("%s: Q took %s, STATUS 0x%08h after its blocks, R took B", label, took_b ? "B" : "A", status);
  endtask

  // Q's picture start swept across the capture of a second commit B while A is pending. From
  // the hclk edge that starts B's COMMIT transfer, the write completes two hclk edges later and
  // the request toggle flips at the third. The core side captures B at the third core edge after
  // the flip, 13 or 14 core edges on, and a picture-start beat transferred at core edge T takes
  // the pending configuration at T + 2. Presenting Q's beat 6 to 16 core edges after the first
  // hclk edge puts its take from five cycles before the capture to five after, one core cycle a
  // point, and the offset of each point is measured.
  task automatic test_commit_race();
    int lowest;
    int highest;

    race_a = make_config(3, 48, 32, 43691, 43691, 6, -5, 3, -3);
    race_b = race_a;
    race_b.scale_x = 36000;
    race_b.luma_x = -20;
    race_b.chroma_x = 11;
    race_offsets.delete();

    clear_segment();
    add_config(make_config(3, 48, 32, 32768, 32768), 1'b1, seed + 90);
    add_base_picture(0, 1'b1);
    add_request(0, make_request(0, 0, 16, 16, 0, 1), 0);
    add_request(1, make_request(16, 0, 16, 16, 0, 1), 0);
    start_segment();
    wait (config_done);
    for (int delay = RACE_FIRST; delay <= RACE_LAST; delay++) race_point(delay);
    picture_start_at = 0;
    finish_segment("commit race", 40000);

    void'(race_offsets.first(lowest));
    void'(race_offsets.last(highest));
    if (!race_offsets.exists(-1) || !race_offsets.exists(0) || !race_offsets.exists(1))
      fail($sformatf("commit race: takes from %0d to %0d cycles after the capture miss the capture's cycle",
                     lowest, highest));
    $display("commit race: %0d points, takes from %0d to %0d core cycles after the capture",
             RACE_LAST - RACE_FIRST + 1, lowest, highest);
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_list));
    if ($value$plusargs("case_dir=%s", case_dir)) begin
      if (case_dir.len() > 0 && case_dir.getc(case_dir.len() - 1) != "/") case_dir = {case_dir, "/"};
      $display("case folders read from '%s'", case_dir);
    end
    void'($value$plusargs("seed=%d", seed));
    seed_draws();
    if (test_name == "workload" && case_list == "") case_list = "workload";
    config_2x = make_config(3, 48, 32, 32768, 32768);
    config_1p5x = make_config(3, 48, 32, 43691, 43691, 3, -5, -2, 7);
    $display("test %s, cases '%s', seed %0d, core_clk %0.5f ns", test_name, case_list, seed, core_period);
    power_up();

    case (test_name)
      "workload": test_cases(1'b1);
      "cases": test_cases(1'b0);
      "pictures": test_pictures();
      "stalls": test_stalls();
      "errors": begin
        test_errors();
        restart("dropped rows");
        test_dropped_rows();
      end
      "ahb": begin
        test_ahb();
        restart("commit race");
        test_commit_race();
      end
      "resets": test_resets();
      "bands": test_bands();
      "random": test_random();
      "zeros": test_zeros();
      "dropped_rows": test_dropped_rows();
      "commit_race": test_commit_race();
      default: fail({"unknown test ", test_name});
    endcase

    $display("test %s: %0d core cycles", test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
