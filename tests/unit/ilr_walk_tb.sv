// Walk datapath unit testbench

module ilr_walk_tb #(
  parameter int LANES = 4
);

  import ilr_pkg::*;

  localparam int MAX_WIDTH = 1920;

  // Rec. ITU-T H.265, Annex H, luma and chroma upsampling filter coefficients
  localparam int LUMA [16][8] = '{
    '{0, 0, 0, 64, 0, 0, 0, 0},
    '{0, 1, -3, 63, 4, -2, 1, 0},
    '{-1, 2, -5, 62, 8, -3, 1, 0},
    '{-1, 3, -8, 60, 13, -4, 1, 0},
    '{-1, 4, -10, 58, 17, -5, 1, 0},
    '{-1, 4, -11, 52, 26, -8, 3, -1},
    '{-1, 3, -9, 47, 31, -10, 4, -1},
    '{-1, 4, -11, 45, 34, -10, 4, -1},
    '{-1, 4, -11, 40, 40, -11, 4, -1},
    '{-1, 4, -10, 34, 45, -11, 4, -1},
    '{-1, 4, -10, 31, 47, -9, 3, -1},
    '{-1, 3, -8, 26, 52, -11, 4, -1},
    '{0, 1, -5, 17, 58, -10, 4, -1},
    '{0, 1, -4, 13, 60, -8, 3, -1},
    '{0, 1, -3, 8, 62, -5, 2, -1},
    '{0, 1, -2, 4, 63, -3, 1, 0}
  };
  localparam int CHROMA [16][4] = '{
    '{0, 64, 0, 0},
    '{-2, 62, 4, 0},
    '{-2, 58, 10, -2},
    '{-4, 56, 14, -2},
    '{-4, 54, 16, -2},
    '{-6, 52, 20, -2},
    '{-6, 46, 28, -4},
    '{-4, 42, 30, -4},
    '{-4, 36, 36, -4},
    '{-4, 30, 42, -4},
    '{-4, 28, 46, -6},
    '{-2, 20, 52, -6},
    '{-2, 16, 54, -4},
    '{-2, 14, 56, -4},
    '{-2, 10, 58, -2},
    '{0, 4, 62, -2}
  };

  logic clk = 1'b0;
  logic rst;

  always #5 clk = !clk;

  // Units under test, wired as in the top level
  logic                                   walk_start;
  walk_t                                  walk;
  logic [BANKS-1:0]                       rd_first_sel;
  logic [RAM_ADDR_BITS-1:0]               rd_first_addr;
  logic [BANKS-1:0]                       rd_second_sel;
  logic [RAM_ADDR_BITS-1:0]               rd_second_addr;
  logic                                   align_read;
  logic [4:0]                             align_shift;
  logic [LANES-1:0][7:0][3:0]             align_index;
  logic                                   lane_hload;
  logic [LANES-1:0][3:0]                  lane_hphase;
  logic                                   lane_hchroma;
  logic                                   lane_hvalid;
  logic                                   lane_hcopy;
  logic                                   lane_rvalid;
  logic [3:0]                             lane_rphase;
  logic                                   lane_rchroma;
  logic [2:0]                             lane_rlanes;
  logic [LANES-1:0][SAMPLE_BITS-1:0]      lane_sample;
  logic                                   beat_valid;
  beat_t                                  beat;
  logic                                   wr_valid;
  logic [3:0]                             wr_bank;
  logic [RAM_ADDR_BITS-1:0]               wr_addr;
  logic [WORD_BITS-1:0]                   wr_data;
  logic                                   wr_ready;
  logic [WORD_BITS-1:0]                   rd_north_first;
  logic [WORD_BITS-1:0]                   rd_south_first;
  logic [(LANES+6)*SAMPLE_BITS-1:0]       rd_north_second;
  logic [(LANES+6)*SAMPLE_BITS-1:0]       rd_south_second;
  logic [LANES-1:0][7:0][SAMPLE_BITS-1:0] window;

  ilr_posgen #(
    .LANES (LANES)
  ) u_posgen (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .walk_start     (walk_start),
    .walk           (walk),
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

  ilr_linebuf #(
    .LANES (LANES)
  ) u_linebuf (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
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

  ilr_aligner #(
    .LANES (LANES)
  ) u_aligner (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .rd_north_first  (rd_north_first),
    .rd_south_first  (rd_south_first),
    .rd_north_second (rd_north_second),
    .rd_south_second (rd_south_second),
    .align_read      (align_read),
    .align_shift     (align_shift),
    .align_index     (align_index),
    .window          (window)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ilr_lane #(
      .LANE (lane)
    ) u_lane (
      .clk     (clk),
      .rst     (rst),
      .scan_en (1'b0),
      .window  (window[lane]),
      .hload   (lane_hload),
      .hphase  (lane_hphase[lane]),
      .hchroma (lane_hchroma),
      .hvalid  (lane_hvalid),
      .hcopy   (lane_hcopy),
      .rvalid  (lane_rvalid),
      .rphase  (lane_rphase),
      .rchroma (lane_rchroma),
      .rlanes  (lane_rlanes),
      .sample  (lane_sample[lane])
    );
  end

  // Reads never meet on a bank, and each read picks at most one bank
  always @(posedge clk) begin
    if (!rst) begin
      if ((rd_first_sel & rd_second_sel) != '0 || !$onehot0(rd_first_sel) || !$onehot0(rd_second_sel)) begin
        $error("walk: bank reads collide, first %b second %b", rd_first_sel, rd_second_sel);
      end
      if (wr_valid && wr_ready && (rd_first_sel[wr_bank] || rd_second_sel[wr_bank])) begin
        $error("walk: write accepted on a bank that is read");
      end
    end
  end

  // Resident rows of each plane: rows first_row .. first_row + count - 1
  int samples [3][21][MAX_WIDTH];
  int plane_width [3];
  int plane_height [3];
  int first_row [3];
  int row_base [3];
  int scale_x;
  int scale_y;
  int offset_x [3];
  int offset_y [3];

  function automatic int plane_rows(int plane);
    return plane == 0 ? LUMA_ROWS : CHROMA_ROWS;
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic int position(int p, int scale, int offset);
    return ((p * scale + 2048) >>> 12) + offset;
  endfunction

  function automatic int base_sample(int plane, int row, int column);
    int r;

    r = clamp(row, 0, plane_height[plane] - 1) - first_row[plane];
    if (r < 0 || r >= plane_rows(plane)) begin
      $fatal(1, "walk: row %0d of plane %0d is not resident", row, plane);
    end
    return samples[plane][r][clamp(column, 0, plane_width[plane] - 1)];
  endfunction

  // Output sample of the functional definition
  function automatic int out_sample(int plane, int x, int y);
    int taps;
    int column_pos;
    int row_pos;
    int column_ref;
    int row_ref;
    int total;
    int inter;
    int coef;

    taps = plane == 0 ? 8 : 4;
    column_pos = position(x, scale_x, offset_x[plane]);
    row_pos = position(y, scale_y, offset_y[plane]);
    column_ref = column_pos >>> 4;
    row_ref = row_pos >>> 4;
    total = 0;
    for (int k = 0; k < taps; k++) begin
      inter = 0;
      for (int m = 0; m < taps; m++) begin
        coef = plane == 0 ? LUMA[column_pos & 15][m] : CHROMA[column_pos & 15][m];
        inter += coef * base_sample(plane, row_ref - taps / 2 + 1 + k, column_ref - taps / 2 + 1 + m);
      end
      coef = plane == 0 ? LUMA[row_pos & 15][k] : CHROMA[row_pos & 15][k];
      total += coef * (inter >>> 2);
    end
    return clamp((total + 512) >>> 10, 0, 1023);
  endfunction

  // Rows of a walk's window, clamped, all resident
  function automatic bit window_resident(int plane, int y, int rows);
    int taps;
    int top;
    int bottom;

    taps = plane == 0 ? 8 : 4;
    top = clamp((position(y, scale_y, offset_y[plane]) >>> 4) - taps / 2 + 1, 0, plane_height[plane] - 1);
    bottom = clamp((position(y + rows - 1, scale_y, offset_y[plane]) >>> 4) + taps / 2, 0,
                   plane_height[plane] - 1);
    return top >= first_row[plane] && bottom < first_row[plane] + plane_rows(plane);
  endfunction

  // Write port: a queue of words, each offered until accepted
  typedef struct {
    int               bank;
    int               addr;
    logic [WORD_BITS-1:0] data;
  } word_t;

  word_t write_queue [$];
  int    writes_done;
  int    write_waits;

  always @(negedge clk) begin
    if (wr_valid && wr_ready) begin
      @(posedge clk);
      #1;
      void'(write_queue.pop_front());
      writes_done++;
    end else if (wr_valid) begin
      write_waits++;
    end
  end

  always @(posedge clk) begin
    #2;
    if (write_queue.size() > 0) begin
      wr_valid <= 1'b1;
      wr_bank <= 4'(write_queue[0].bank);
      wr_addr <= 8'(write_queue[0].addr);
      wr_data <= write_queue[0].data;
    end else begin
      wr_valid <= 1'b0;
    end
  end

  // Queue the words of one resident row of a plane (Cb and Cr share a row)
  task automatic queue_row(int plane, int r);
    int    physical;
    int    bank;
    int    slot;
    word_t word;

    physical = (row_base[plane] + first_row[plane] + r) % plane_rows(plane);
    bank = plane == 0 ? physical % LUMA_BANKS : LUMA_BANKS + physical % CHROMA_BANKS;
    slot = plane == 0 ? physical / LUMA_BANKS : physical / CHROMA_BANKS;
    for (int index = 0; index * WORD_SAMPLES < plane_width[plane]; index++) begin
      word.bank = bank;
      word.addr = slot * ROW_WORDS + (plane == 2 ? ROW_WORDS / 2 : 0) + index;
      for (int k = 0; k < WORD_SAMPLES; k++) begin
        word.data[SAMPLE_BITS*k +: SAMPLE_BITS] = index * WORD_SAMPLES + k < plane_width[plane]
                                                  ? 10'(samples[plane][r][index * WORD_SAMPLES + k]) : 10'h3ff;
      end
      write_queue.push_back(word);
    end
  endtask

  // Fill the resident rows of a plane with a picture and write them
  task automatic load_plane(int plane, int width, int height, int base, int first);
    plane_width[plane] = width;
    plane_height[plane] = height;
    row_base[plane] = base;
    first_row[plane] = first;
    for (int r = 0; r < plane_rows(plane); r++) begin
      for (int c = 0; c < width; c++) begin
        case ((r + c) % 11)
          0: samples[plane][r][c] = 0;
          1: samples[plane][r][c] = 1023;
          default: samples[plane][r][c] = $urandom_range(0, 1023);
        endcase
      end
      queue_row(plane, r);
    end
  endtask

  task automatic wait_writes();
    while (write_queue.size() > 0) begin
      @(posedge clk);
    end
    repeat (2) begin
      @(posedge clk);
    end
    #3;
  endtask

  // Expected beats, each with the edge at which it must appear
  typedef struct {
    int               edge_number;
    logic             core;
    logic             last;
    logic [63:0]      data;
  } beat_model_t;

  beat_model_t expect_queue [$];
  int          cycle;
  int          errors;
  int          beats_checked;
  int          walks_run;
  int          cover_row [3][16];
  int          cover_column [3][16];

  always @(posedge clk) begin
    #1;
    cycle++;
    if (beat_valid) begin
      if (expect_queue.size() == 0) begin
        errors++;
        $display("walk: cycle %0d unexpected beat %h", cycle, beat.data);
      end else begin
        beat_model_t model;

        model = expect_queue.pop_front();
        beats_checked++;
        if (model.edge_number != cycle || model.data !== beat.data || model.core !== beat.core
            || model.last !== beat.last) begin
          errors++;
          if (errors < 20) begin
            $display("walk: cycle %0d (expected %0d) beat %h core %b last %b, expected %h core %b last %b",
                     cycle, model.edge_number, beat.data, beat.core, beat.last, model.data, model.core,
                     model.last);
          end
        end
      end
    end else if (expect_queue.size() > 0 && expect_queue[0].edge_number <= cycle) begin
      errors++;
      $display("walk: cycle %0d missing beat due at %0d", cycle, expect_queue[0].edge_number);
      void'(expect_queue.pop_front());
    end
  end

  // Start one walk after this edge and queue its beats
  task automatic start_walk(int plane, int x, int y, int rows, int lanes, int core, int last);
    beat_model_t model;

    walk.core = 1'(core);
    walk.plane = 2'(plane);
    walk.x = 12'(x);
    walk.y = 12'(y);
    walk.rows = 5'(rows);
    walk.lanes = 3'(lanes);
    walk.last = 1'(last);
    walk.plane_width = 11'(plane_width[plane]);
    walk.plane_height = 11'(plane_height[plane]);
    walk.scale_x = 16'(scale_x);
    walk.scale_y = 16'(scale_y);
    walk.off_x = 8'(offset_x[plane]);
    walk.off_y = 8'(offset_y[plane]);
    walk.row_base = 5'(row_base[plane]);
    walk_start = 1'b1;
    for (int j = 0; j < rows; j++) begin
      model.edge_number = cycle + 19 + j;
      model.core = 1'(core);
      model.last = 1'(last && j == rows - 1);
      model.data = '0;
      for (int lane = 0; lane < lanes; lane++) begin
        model.data[16*lane +: 10] = 10'(out_sample(plane, x + lane, y + j));
      end
      expect_queue.push_back(model);
    end
    for (int j = 0; j < rows; j++) begin
      cover_row[plane][position(y + j, scale_y, offset_y[plane]) & 15]++;
    end
    for (int lane = 0; lane < lanes; lane++) begin
      cover_column[plane][position(x + lane, scale_x, offset_x[plane]) & 15]++;
    end
    walks_run++;
    @(posedge clk);
    #3;
    walk_start = 1'b0;
  endtask

  // Run random walks whose windows are resident, back to back every gap cycles
  task automatic run_walks(int plane, int count, int gap, int rewrite);
    int x;
    int y;
    int rows;
    int lanes;
    int band;
    int tries;
    int y_low;
    int y_high;

    y_low = (first_row[plane] - 4) * 65536 / scale_y;
    y_high = (first_row[plane] + plane_rows(plane) + 4) * 65536 / scale_y;
    y_low = y_low < 0 ? 0 : y_low;
    for (int walk_count = 0; walk_count < count; walk_count++) begin
      tries = 0;
      do begin
        band = plane == 0 ? 16 : 8;
        rows = $urandom_range(1, band);
        y = $urandom_range(y_low, y_high);
        if ($urandom_range(0, 1) == 1) begin
          y = y - y % band;
          rows = band;
        end
        tries++;
      end while (!window_resident(plane, y, rows) && tries < 1000);
      if (tries >= 1000) begin
        $fatal(1, "walk: no resident window for plane %0d", plane);
      end
      case ($urandom_range(0, 3))
        0: x = 0;
        1: x = 2 * plane_width[plane] - $urandom_range(1, 8);
        default: x = $urandom_range(0, 2 * plane_width[plane] + 8);
      endcase
      lanes = $urandom_range(0, 2) == 0 ? $urandom_range(1, LANES) : LANES;
      if (rewrite != 0 && write_queue.size() < 4) begin
        queue_row(plane, $urandom_range(0, plane_rows(plane) - 1));
      end
      start_walk(plane, x, y, rows, lanes, $urandom_range(0, 1), $urandom_range(0, 1));
      repeat (gap - 1) begin
        @(posedge clk);
      end
      #3;
    end
  endtask

  task automatic drain();
    repeat (60) begin
      @(posedge clk);
    end
    #3;
    if (expect_queue.size() != 0) begin
      errors++;
      $display("walk: %0d beats never came", expect_queue.size());
      expect_queue.delete();
    end
  endtask

  // One picture geometry: sizes, scales, offsets and resident rows
  task automatic scenario(string name, int width, int height, int scale, int luma_x, int luma_y,
                          int chroma_x, int chroma_y, int luma_first, int chroma_first, int walks);
    $display("walk: %s, %0dx%0d, scale %0d", name, width, height, scale);
    scale_x = scale;
    scale_y = scale;
    offset_x[0] = luma_x;
    offset_y[0] = luma_y;
    offset_x[1] = chroma_x;
    offset_y[1] = chroma_y;
    offset_x[2] = chroma_x;
    offset_y[2] = chroma_y;
    load_plane(0, width, height, $urandom_range(0, LUMA_ROWS - 1), luma_first);
    load_plane(1, width / 2, height / 2, $urandom_range(0, CHROMA_ROWS - 1), chroma_first);
    load_plane(2, width / 2, height / 2, row_base[1], chroma_first);
    wait_writes();
    for (int plane = 0; plane < 3; plane++) begin
      run_walks(plane, walks, 24, 1);
      run_walks(plane, walks / 4, 31, 0);
    end
    drain();
    $display("walk: %0d walks, %0d beats checked, %0d writes (%0d cycles held off), %0d errors", walks_run,
             beats_checked, writes_done, write_waits, errors);
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    rst = 1'b1;
    walk_start = 1'b0;
    walk = '0;
    wr_valid = 1'b0;
    repeat (4) begin
      @(posedge clk);
    end
    #3;
    rst = 1'b0;
    $display("walk: %0d lanes", LANES);

    // top of the picture, 2x, no offsets
    scenario("2x top", 64, 40, 32768, 0, 0, 0, 0, 0, 0, 40);

    // bottom of the picture, 1.5x, offsets
    scenario("1.5x bottom", 96, 48, 43691, -5, 7, 3, -6, 27, 15, 40);

    // rows far down a wide picture, row numbers above 64
    scenario("1.5x deep", 1920, 1080, 43691, 127, -128, -128, 127, 700, 350, 30);

    // bottom of a full picture, 2x, offsets that push windows off the edges
    scenario("2x full", 1920, 1088, 32768, -128, 127, 127, -128, 1067, 535, 30);

    // odd offsets spread the phases, 1.5x and 2x
    scenario("1.5x odd offsets", 200, 64, 43691, 3, -1, -7, 5, 20, 10, 30);
    scenario("2x odd offsets", 200, 64, 32768, -3, 5, 1, -9, 20, 10, 30);

    // reset in the middle of a walk drops its beats
    $display("walk: reset during a walk");
    start_walk(0, 8, 56, 16, LANES, 0, 1);
    repeat (12) begin
      @(posedge clk);
    end
    #3;
    rst = 1'b1;
    expect_queue.delete();
    repeat (4) begin
      @(posedge clk);
    end
    #3;
    rst = 1'b0;
    repeat (40) begin
      @(posedge clk);
      #3;
      if (beat_valid) begin
        errors++;
        $display("walk: beat after reset");
      end
    end
    run_walks(0, 10, 24, 0);
    drain();

    for (int plane = 0; plane < 3; plane++) begin
      int rows_covered;
      int columns_covered;

      rows_covered = 0;
      columns_covered = 0;
      for (int phase = 0; phase < 16; phase++) begin
        rows_covered += cover_row[plane][phase] > 0;
        columns_covered += cover_column[plane][phase] > 0;
      end
      $display("walk: plane %0d, %0d row phases and %0d column phases of 16 seen", plane, rows_covered,
               columns_covered);
    end
    $display("walk: %0d walks, %0d beats checked, %0d errors", walks_run, beats_checked, errors);
    if (errors == 0 && beats_checked > 0) begin
      $display("walk: PASS");
    end else begin
      $error("walk: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
