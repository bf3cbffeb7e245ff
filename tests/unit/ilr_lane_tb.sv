// Upsampler lane unit testbench

module ilr_lane_tb;

  localparam int LANE = 2;
  localparam int WALKS = 3000;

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

  logic            clk = 1'b0;
  logic            rst;
  logic [7:0][9:0] window;
  logic            hload;
  logic [3:0]      hphase;
  logic            hchroma;
  logic            hvalid;
  logic            hcopy;
  logic            rvalid;
  logic [3:0]      rphase;
  logic            rchroma;
  logic [2:0]      rlanes;
  logic [9:0]      sample;

  ilr_lane #(
    .LANE (LANE)
  ) dut (
    .clk     (clk),
    .rst     (rst),
    .scan_en (1'b0),
    .window  (window),
    .hload   (hload),
    .hphase  (hphase),
    .hchroma (hchroma),
    .hvalid  (hvalid),
    .hcopy   (hcopy),
    .rvalid  (rvalid),
    .rphase  (rphase),
    .rchroma (rchroma),
    .rlanes  (rlanes),
    .sample  (sample)
  );

  always #5 clk = !clk;

  // Model state, indexed by the edge at which an event takes effect
  int inter [8];
  int push_kind [int];
  int push_value [int];
  int row_phase [int];
  int row_chroma [int];
  int row_active [int];
  int expect_out [int];
  int expect_active [int];
  int cycle;
  int errors;
  int checks;
  int hcover [2][16];
  int vcover [2][16];
  int clip_low;
  int clip_high;
  int inactive;
  int copies;

  function automatic int coefficient(int chroma, int phase, int tap);
    if (!chroma) begin
      return LUMA[phase][tap];
    end
    if (tap >= 2 && tap <= 5) begin
      return CHROMA[phase][tap - 2];
    end
    return 0;
  endfunction

  function automatic int horizontal(int chroma, int phase, logic [7:0][9:0] samples);
    int total;

    total = 0;
    for (int tap = 0; tap < 8; tap++) begin
      total += coefficient(chroma, phase, tap) * int'(samples[tap]);
    end
    return total >>> 2;
  endfunction

  function automatic int vertical(int chroma, int phase);
    int total;
    int result;

    total = 0;
    for (int tap = 0; tap < 8; tap++) begin
      if (!chroma) begin
        total += LUMA[phase][tap] * inter[tap];
      end else if (tap >= 4) begin
        total += CHROMA[phase][tap - 4] * inter[tap];
      end
    end
    result = (total + 512) >>> 10;
    if (result < 0) begin
      result = 0;
    end
    if (result > 1023) begin
      result = 1023;
    end
    return result;
  endfunction

  // Pick a window: random, or the extreme for the phase's signs
  function automatic logic [7:0][9:0] pick_window(int chroma, int phase);
    logic [7:0][9:0] samples;
    int              style;

    style = $urandom_range(0, 9);
    for (int tap = 0; tap < 8; tap++) begin
      samples[tap] = 10'($urandom_range(0, 1023));
      if (style == 0) begin
        samples[tap] = coefficient(chroma, phase, tap) > 0 ? 10'd1023 : 10'd0;
      end
      if (style == 1) begin
        samples[tap] = coefficient(chroma, phase, tap) < 0 ? 10'd1023 : 10'd0;
      end
      if (style == 2) begin
        samples[tap] = 10'($urandom_range(0, 1) * 1023);
      end
    end
    return samples;
  endfunction

  // Advance one cycle: apply the model events of this edge, then check
  task automatic step();
    @(posedge clk);
    #1;
    cycle++;
    if (push_kind.exists(cycle)) begin
      for (int tap = 0; tap < 7; tap++) begin
        inter[tap] = inter[tap + 1];
      end
      inter[7] = push_kind[cycle] == 2 ? inter[7] : push_value[cycle];
    end
    if (row_phase.exists(cycle - 1)) begin
      expect_out[cycle + 2] = row_active[cycle - 1] ? vertical(row_chroma[cycle - 1], row_phase[cycle - 1]) : 0;
      expect_active[cycle + 2] = row_active[cycle - 1];
    end
    if (expect_out.exists(cycle)) begin
      checks++;
      if (sample !== 10'(expect_out[cycle])) begin
        errors++;
        if (errors < 10) begin
          $display("lane: cycle %0d sample %0d expected %0d", cycle, sample, expect_out[cycle]);
        end
      end
      if (expect_out[cycle] == 0 && expect_active[cycle]) begin
        clip_low++;
      end
      if (expect_out[cycle] == 1023) begin
        clip_high++;
      end
    end
    hload = 1'b0;
    hvalid = 1'b0;
    hcopy = 1'b0;
    rvalid = 1'b0;
    window = 'x;
    hphase = 'x;
    rphase = 'x;
  endtask

  // Run one walk: eight (or four) first pushes, then rows with further pushes
  task automatic run_walk();
    int chroma;
    int phase;
    int lanes;
    int rows;
    int first;
    int kind;

    chroma = $urandom_range(0, 1);
    phase = $urandom_range(0, 15);
    lanes = $urandom_range(1, 4);
    rows = $urandom_range(1, chroma ? 8 : 16);
    first = chroma ? 4 : 8;
    hcover[chroma][phase]++;
    if (LANE >= lanes) begin
      inactive++;
    end

    hload = 1'b1;
    hphase = 4'(phase);
    hchroma = 1'(chroma);
    step();

    // fill the window, a copy never first
    for (int slot = 0; slot < first; slot++) begin
      kind = (slot == 0 || $urandom_range(0, 3) != 0) ? 1 : 2;
      if (kind == 1) begin
        window = pick_window(chroma, phase);
        hvalid = 1'b1;
        push_value[cycle + 2] = horizontal(chroma, phase, window);
      end else begin
        hcopy = 1'b1;
        copies++;
      end
      push_kind[cycle + 2] = kind;
      step();
    end

    // one row per cycle, with the push for the next row beside it
    for (int row = 0; row < rows; row++) begin
      if (row + 1 < rows && $urandom_range(0, 2) != 0) begin
        kind = $urandom_range(0, 4) == 0 ? 2 : 1;
        if (kind == 1) begin
          window = pick_window(chroma, phase);
          hvalid = 1'b1;
          push_value[cycle + 2] = horizontal(chroma, phase, window);
        end else begin
          hcopy = 1'b1;
          copies++;
        end
        push_kind[cycle + 2] = kind;
      end
      rvalid = 1'b1;
      rphase = 4'($urandom_range(0, 15));
      rchroma = 1'(chroma);
      rlanes = 3'(lanes);
      vcover[chroma][rphase]++;
      row_phase[cycle] = rphase;
      row_chroma[cycle] = chroma;
      row_active[cycle] = LANE < lanes;
      step();
    end
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    checks = 0;
    rst = 1'b1;
    hload = 1'b0;
    hvalid = 1'b0;
    hcopy = 1'b0;
    rvalid = 1'b0;
    hchroma = 1'b0;
    rchroma = 1'b0;
    rlanes = 3'd4;
    repeat (3) begin
      step();
    end
    rst = 1'b0;

    $display("lane: %0d walks with random windows, phases and pushes", WALKS);
    for (int walk = 0; walk < WALKS; walk++) begin
      run_walk();
      if (walk % 1000 == 999) begin
        $display("lane: %0d walks, %0d samples checked, %0d errors", walk + 1, checks, errors);
      end
    end
    repeat (6) begin
      step();
    end

    // every phase of both filters in both directions
    for (int chroma = 0; chroma < 2; chroma++) begin
      for (int phase = 0; phase < 16; phase++) begin
        if (hcover[chroma][phase] == 0 || vcover[chroma][phase] == 0) begin
          errors++;
          $display("lane: plane %0d phase %0d not covered", chroma, phase);
        end
      end
    end
    if (clip_low == 0 || clip_high == 0 || inactive == 0 || copies == 0) begin
      errors++;
      $display("lane: clipping, inactive lanes or copies not covered");
    end
    $display("lane: %0d samples checked, %0d clipped low, %0d clipped high, %0d copies", checks, clip_low,
             clip_high, copies);
    if (errors == 0) begin
      $display("lane: PASS");
    end else begin
      $error("lane: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
