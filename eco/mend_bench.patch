diff -ruN a/tb/ilr_tb.sv b/tb/ilr_tb.sv
--- a/tb/ilr_tb.sv	2026-12-25 17:57:32.716530522 +0000
+++ b/tb/ilr_tb.sv	2026-12-25 17:57:32.721200562 +0000
@@ -185,6 +185,7 @@
   bit first_row_free = 1'b0;
   bit ignore_credits = 1'b0;
   int row_pace = 0;
+  longint picture_start_at = 0;
 
   // segment contents: configurations, base beats, requests, expected beats
   config_t pic_config [$];
@@ -225,11 +226,14 @@
   int chroma_taken = 0;
   int cb_in_picture = 0;
   int cr_in_picture = 0;
+  int luma_dropped = 0;
+  int chroma_dropped = 0;
   int pics_started = 0;
   longint pic_start_cycle [$];
   int rows_written [int];
   longint row_written_at [longint];
   int row_plane = 0;
+  bit row_dropped = 1'b0;
   longint base_activity = 0;
   longint row_end_cycle = 0;
   bit row_free_used = 1'b0;
@@ -243,8 +247,11 @@
     int plane = tuser[2:1];
     if (tuser[3] && (base_picture + 1 >= pic_ready.size() || !pic_ready[base_picture + 1]))
       return 1'b0;
+    if (tuser[3] && cycle < picture_start_at) return 1'b0;
     if (tuser[0] && cycle - row_end_cycle < row_pace) return 1'b0;
-    if (!(tuser[0] || word[70]) || word[71]) return 1'b1;
+
+    // A row costs a credit even when the block drops it. Only a plane-3 row is free.
+    if (!(tuser[0] || word[70]) || plane == 3) return 1'b1;
     if (first_row_free && !row_free_used) return 1'b1;
     if (ignore_credits) return 1'b1;
     case (plane)
@@ -270,6 +277,8 @@
       chroma_taken = 0;
       cb_in_picture = 0;
       cr_in_picture = 0;
+      luma_dropped = 0;
+      chroma_dropped = 0;
     end else begin
       luma_granted += int'(bl_credit_luma);
       chroma_granted += int'(bl_credit_chroma);
@@ -303,24 +312,34 @@
           cr_in_picture = 0;
         end
         if (word[65] || word[70]) begin
-          row_plane = word[71] ? 3 : int'(word[67:66]);
+          row_plane = int'(word[67:66]);
+          row_dropped = word[71];
           if (first_row_free && !row_free_used) row_free_used = 1'b1;
           case (row_plane)
-            0: luma_started++;
+            0: begin
+              luma_started++;
+              luma_dropped += int'(row_dropped);
+            end
             1: begin
-              if (cb_in_picture >= cr_in_picture) chroma_taken++;
+              if (cb_in_picture >= cr_in_picture) begin
+                chroma_taken++;
+                chroma_dropped += int'(row_dropped);
+              end
               cb_in_picture++;
               cb_started++;
             end
             2: begin
-              if (cr_in_picture >= cb_in_picture) chroma_taken++;
+              if (cr_in_picture >= cb_in_picture) begin
+                chroma_taken++;
+                chroma_dropped += int'(row_dropped);
+              end
               cr_in_picture++;
               cr_started++;
             end
             default: ;
           endcase
         end
-        if (word[64] && base_picture >= 0 && row_plane != 3) begin
+        if (word[64] && base_picture >= 0 && row_plane != 3 && !row_dropped) begin
           key = base_picture * 4 + row_plane;
           count = rows_written.exists(key) ? rows_written[key] : 0;
           row_written_at[row_key(base_picture, row_plane, count)] = cycle;
@@ -349,12 +368,13 @@
       end
     end
 
-    // credits in hand never exceed the buffer
+    // credits in hand never exceed the buffer, dropped rows included
     if (luma_granted - luma_started > LUMA_CREDITS)
-      fail($sformatf("luma credits: %0d granted, %0d rows sent", luma_granted, luma_started));
+      fail($sformatf("luma credits: %0d granted, %0d rows sent (%0d dropped)", luma_granted,
+                     luma_started, luma_dropped));
     if (chroma_granted - chroma_taken > CHROMA_CREDITS)
-      fail($sformatf("chroma credits: %0d granted, %0d taken by %0d Cb and %0d Cr rows",
-                     chroma_granted, chroma_taken, cb_started, cr_started));
+      fail($sformatf("chroma credits: %0d granted, %0d taken by %0d Cb and %0d Cr rows (%0d by dropped rows)",
+                     chroma_granted, chroma_taken, cb_started, cr_started, chroma_dropped));
   end
 
   function automatic longint row_time(int picture, int plane, int row);
@@ -478,6 +498,7 @@
   bit in_block [2] = '{1'b0, 1'b0};
   longint not_ready_cycle [2] = '{-1, -1};
   block_start_t block_starts [$];
+  logic [63:0] received [2][$];
   int latency_worst = -1;
   int latency_count = 0;
   int zero_blocks = 0;
@@ -518,6 +539,7 @@
         block_first_beat[c] = 0;
         beat_shown[c] = 1'b0;
         in_block[c] = 1'b0;
+        received[c].delete();
       end
       block_starts.delete();
     end
@@ -565,6 +587,7 @@
             report_mismatch(c, out_tdata[c], out_tlast[c], want);
             fail($sformatf("el%0d: beat %0d differs from the expected beat", c, beats_checked[c]));
           end
+          received[c].push_back(out_tdata[c]);
           beats_checked[c]++;
           beat_shown[c] = 1'b0;
           sink_activity = cycle;
@@ -945,8 +968,8 @@
   // groups. One luma row can be malformed: ending early or late, cut by the next row start
   // after 40 samples or after its first word, followed by a plane-3 row, whole or after its
   // first word, after the last row, followed by a row the picture does not have, or sent
-  // without its row start flag. Bit 71 marks the start of a row that takes no credit, and bit 70
-  // the first beat of a row sent without the flag.
+  // without its row start flag. Bit 71 marks the first beat of a row that the block drops, and
+  // bit 70 the first beat of a row sent without the flag.
   function automatic void add_base_picture(int picture, bit junk, int odd_row = -1,
                                            row_form_t odd_form = ROW_NORMAL, bit shuffle = 1'b0,
                                            int lead = 0);
@@ -955,7 +978,7 @@
     bit first = 1'b1;
     int order_plane [$];
     int order_row [$];
-    bit order_free [$];
+    bit order_dropped [$];
 
     if (odd_form inside {ROW_LONG, ROW_CUT, ROW_CUT_WORD, ROW_CUT_PLANE3}) pic_odd_rows[picture] = 1'b1;
 
@@ -965,12 +988,12 @@
                                        || next_row[0] < 2 * next_row[1] + 2 + lead)) begin
         order_plane.push_back(0);
         order_row.push_back(next_row[0]++);
-        order_free.push_back(1'b0);
+        order_dropped.push_back(1'b0);
       end else begin
         for (int plane = 1; plane < 3; plane++) begin
           order_plane.push_back(plane);
           order_row.push_back(next_row[1]);
-          order_free.push_back(1'b0);
+          order_dropped.push_back(1'b0);
         end
         next_row[1]++;
       end
@@ -988,19 +1011,19 @@
       for (int i = 0; i < 4; i++) begin
         order_plane.push_back(planes[i]);
         order_row.push_back(next_row[planes[i]]++);
-        order_free.push_back(1'b0);
+        order_dropped.push_back(1'b0);
         if (planes[i] == 0 && next_row[0] - 1 == odd_row
             && (odd_form == ROW_PLANE3 || odd_form == ROW_CUT_PLANE3)) begin
           order_plane.push_back(3);
           order_row.push_back(odd_row);
-          order_free.push_back(1'b1);
+          order_dropped.push_back(1'b1);
         end
       end
     end
     if (odd_form == ROW_EXTRA) begin
       order_plane.push_back(0);
       order_row.push_back(cfg.height);
-      order_free.push_back(1'b1);
+      order_dropped.push_back(1'b1);
     end
 
     foreach (order_plane[i]) begin
@@ -1016,7 +1039,7 @@
         last_beat = odd_form == ROW_CUT ? count - 3 : 5;
         ends = 1'b0;
       end
-      add_base_row(picture, plane, row, junk, first, last_beat, ends, order_free[i],
+      add_base_row(picture, plane, row, junk, first, last_beat, ends, order_dropped[i],
                    odd && odd_form == ROW_NO_START);
       first = 1'b0;
     end
@@ -1024,7 +1047,7 @@
 
   // beats 0 to last_beat of one base row, with tlast on the last one if the row ends there
   function automatic void add_base_row(int picture, int plane, int row, bit junk, bit first,
-                                       int last_beat, bit ends = 1'b1, bit free = 1'b0,
+                                       int last_beat, bit ends = 1'b1, bit dropped = 1'b0,
                                        bit unflagged = 1'b0);
     int width = plane_width(pic_config[picture], plane == 3 ? 0 : plane);
     for (int beat = 0; beat <= last_beat; beat++) begin
@@ -1042,7 +1065,7 @@
         data[16*slot +: 16] = container;
       end
       tuser = {first && beat == 0, 2'(plane), beat == 0 && !unflagged};
-      base_beats.push_back({free && beat == 0, unflagged && beat == 0, 1'b0, tuser,
+      base_beats.push_back({dropped && beat == 0, unflagged && beat == 0, 1'b0, tuser,
                             ends && beat == last_beat, data});
     end
   endfunction
@@ -1080,16 +1103,25 @@
     for (int n = 0; n < walks; n++)
       for (int j = 0; j < s.h; j++) begin
         logic [63:0] data = '0;
-        for (int lane = 0; lane < LANES; lane++) begin
-          int column = LANES * n + lane;
-          if (column < s.w && !dont_care && !zero)
-            data[16*lane +: 16] = 16'(out_sample(cfg, pic_seed[picture], picture, s.plane,
-                                                 s.x + column, s.y + j, stale_row, stale_column));
-        end
+        if (!dont_care && !zero) data = beat_data(cfg, pic_seed[picture], picture, s, n, j, stale_row,
+                                                  stale_column);
         expected[c].push_back({dont_care, 2'b00, n == walks - 1 && j == s.h - 1, data});
       end
   endfunction
 
+  // the beat of walk n, output row j of a served block
+  function automatic logic [63:0] beat_data(config_t cfg, int picture_seed, int picture, request_t s,
+                                            int n, int j, int stale_row = -1, int stale_column = 0);
+    logic [63:0] data = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      int column = LANES * n + lane;
+      if (column < s.w)
+        data[16*lane +: 16] = 16'(out_sample(cfg, picture_seed, picture, s.plane, s.x + column, s.y + j,
+                                             stale_row, stale_column));
+    end
+    return data;
+  endfunction
+
   function automatic request_t make_request(int x, int y, int w, int h, int plane, int last = 0);
     request_t r;
     r.x = x;
@@ -1456,8 +1488,9 @@
            || chroma_granted - chroma_taken != CHROMA_CREDITS) begin
       @(posedge core_clk);
       if (cycle - start > 400)
-        fail($sformatf("%s: credits not returned: luma %0d granted for %0d rows, chroma %0d for %0d",
-                       label, luma_granted, luma_started, chroma_granted, chroma_taken));
+        fail($sformatf("%s: credits not returned: luma %0d granted for %0d rows, chroma %0d for %0d (%0d and %0d taken by dropped rows)",
+                       label, luma_granted, luma_started, chroma_granted, chroma_taken, luma_dropped,
+                       chroma_dropped));
     end
     if (check_status) begin
       read_status(status);
@@ -1568,6 +1601,31 @@
     expect_initial_credits();
   endtask
 
+  // restart the traffic generator's sequence from the run's seed
+  function automatic void seed_draws();
+    rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
+    if (rng == 0) rng = 1;
+  endfunction
+
+  // Put both domains and the draws back as they are after power-up, so that a part that also
+  // runs alone sends the same traffic and meets the same checks.
+  task automatic restart(string part);
+    logic [31:0] status;
+
+    ahb_acquire();
+    fabric_reset(2);
+    ahb_release();
+    core_reset(16);
+    expect_initial_credits();
+    seed_draws();
+
+    // check that no error bit or commit is left
+    read_status(status);
+    if ((status & (ERR_ALL | COMMIT_BUSY)) != 0)
+      fail($sformatf("%s: STATUS 0x%08h after both resets", part, status));
+    $display("%s: both resets done at cycle %0d, STATUS 0x%08h", part, cycle, status);
+  endtask
+
   task automatic test_cases(bit figures);
     string names [$];
     int first = 0;
@@ -2385,10 +2443,7 @@
   task automatic write_commit_held(config_t cfg);
     ahb_acquire();
     ahb_ops.delete();
-    ahb_queue(1'b1, REG_CTRL, 32'(cfg.enable));
-    ahb_queue(1'b1, REG_BASE_SIZE, {5'd0, 11'(cfg.height), 5'd0, 11'(cfg.width)});
-    ahb_queue(1'b1, REG_SCALE, {16'(cfg.scale_y), 16'(cfg.scale_x)});
-    ahb_queue(1'b1, REG_OFFSET, {8'(cfg.chroma_y), 8'(cfg.chroma_x), 8'(cfg.luma_y), 8'(cfg.luma_x)});
+    queue_config(cfg);
     ahb_queue(1'b1, REG_COMMIT, 32'h1);
     hclk_step();
     ahb_run();
@@ -3049,6 +3104,341 @@
     ignore_credits = 1'b0;
   endtask
 
+  // ------------------------------------------------------------------
+  // Dropped base rows
+  // ------------------------------------------------------------------
+
+  // one base row that the block drops; returns the index of its last beat
+  function automatic int add_dropped_row(int picture, int plane, int row);
+    add_base_row(picture, plane, row, 1'b1, 1'b0, (plane_width(pic_config[picture], plane) + 3) / 4 - 1,
+                 1'b1, 1'b1);
+    return base_beats.size() - 1;
+  endfunction
+
+  // wait for the base core to send the dropped rows, then for ERR_BASE_ROW
+  task automatic expect_dropped(int last_beat, string label);
+    longint start = cycle;
+    while (base_pos <= last_beat) step_within(start, 20000, {label, ": dropped rows sent"});
+    wait_status(ERR_BASE_ROW, ERR_BASE_ROW, 40, {label, ": ERR_BASE_ROW after the dropped rows"});
+    $display("%s: dropped rows sent by cycle %0d, ERR_BASE_ROW set", label, cycle);
+  endtask
+
+  // Wait for every block of the segment. A stop is reported with the credits that the base
+  // core holds and the requests that wait.
+  task automatic expect_traffic(string label, int idle_limit);
+    longint start = cycle;
+    longint activity;
+    while (!segment_finished()) begin
+      @(posedge core_clk);
+      activity = base_activity;
+      if (request_activity > activity) activity = request_activity;
+      if (sink_activity > activity) activity = sink_activity;
+      if (activity < start) activity = start;
+      if (cycle - activity > idle_limit) begin
+        for (int c = 0; c < 2; c++)
+          if (request_pos[c] < served[c].size())
+            $display("  el%0d request %0d (x %0d y %0d w %0d h %0d plane %0d) not accepted, el%0d_req_ready low",
+                     c, request_pos[c], served[c][request_pos[c]].x, served[c][request_pos[c]].y,
+                     served[c][request_pos[c]].w, served[c][request_pos[c]].h,
+                     served[c][request_pos[c]].plane, c);
+        $display("  base beat %0d of %0d, %0d pictures started, rows sent %0d luma, %0d Cb, %0d Cr",
+                 base_pos, base_beats.size(), pics_started, luma_started, cb_started, cr_started);
+        fail($sformatf("%s: traffic stopped for %0d cycles, base holds %0d luma and %0d chroma credits after spending %0d and %0d on dropped rows",
+                       label, idle_limit, luma_granted - luma_started, chroma_granted - chroma_taken,
+                       luma_dropped, chroma_dropped));
+      end
+    end
+    $display("%s: every block served by cycle %0d", label, cycle);
+  endtask
+
+  // The dropped rows follow the last Cr row of picture 0 (68x32, both cores on a 16x16 luma
+  // block). In picture 1 (48x96) el0's Cb block at row 24 reads chroma rows 17 to 25, the whole
+  // chroma buffer, so a credit kept by the dropped rows stops the base core before Cr row 25.
+  task automatic dropped_chroma(bit cb, bit cr, string what, int picture_seed);
+    config_t first = make_config(3, 68, 32, 34991, 43691, -128, 95, -60, 55);
+    config_t second = make_config(3, 48, 96, 43691, 43691, 0, 95, 0, 47);
+    string label = {"dropped rows: ", what, " past the picture's height"};
+    int top = clamp((row_pos16(second, 1, 24) >>> 4) - 1, 0, second.height / 2 - 1);
+    int last_beat;
+
+    clear_segment();
+    add_config(first, 1'b1, picture_seed);
+    add_config(second, 1'b1, picture_seed + 1);
+    add_base_picture(0, 1'b1);
+    if (cb) last_beat = add_dropped_row(0, 1, first.height / 2);
+    if (cr) last_beat = add_dropped_row(0, 2, first.height / 2);
+    add_base_picture(1, 1'b1);
+    for (int c = 0; c < 2; c++) add_request(c, make_request(0, 0, 16, 16, 0, 1), 0);
+    add_request(0, make_request(0, 24, 16, 8, 1, 1), 1);
+    add_request(1, make_request(0, 0, 4, 4, 0, 1), 1);
+    if (window_last_row(second, served[0][1]) - top + 1 != CHROMA_CREDITS)
+      fail($sformatf("%s: el0's Cb window spans rows %0d to %0d, not the whole buffer", label, top,
+                     window_last_row(second, served[0][1])));
+    segment_errors |= ERR_BASE_ROW;
+
+    start_segment();
+    expect_dropped(last_beat, label);
+    expect_traffic(label, 4000);
+    finish_segment(label, 60000);
+    clear_errors(label);
+  endtask
+
+  // A luma row past the height of picture 0, then in picture 1 el0's request across the edge of
+  // band 2. Its last window row is F + 20, the last that the 21-row buffer holds from el0's first
+  // held row F, so it is served in full only with every luma credit back.
+  task automatic dropped_luma_past_height();
+    config_t first = make_config(1, 48, 32, 32768, 32768);
+    config_t second = make_config(1, 48, 64, 32768, 32768);
+    string label = "dropped rows: a luma row past the picture's height";
+    int held = clamp((row_pos16(second, 0, 32) >>> 4) - 3, 0, second.height - 1);
+    int index;
+    int last_beat;
+
+    clear_segment();
+    add_config(first, 1'b1, seed + 56);
+    add_config(second, 1'b1, seed + 57);
+    add_base_picture(0, 1'b1);
+    last_beat = add_dropped_row(0, 0, first.height);
+    add_base_picture(1, 1'b1);
+    add_request(0, make_request(0, 0, 16, 16, 0, 1), 0);
+    index = add_crossing(0, 1, 0, 2, -1, 16, 16);
+    end_picture(0);
+    if (window_last_row(second, served[0][index]) != held + LUMA_CREDITS - 1)
+      fail($sformatf("%s: crossing request's last window row %0d, not F + 20 with F %0d", label,
+                     window_last_row(second, served[0][index]), held));
+    $display("%s: el0 request y %0d h %0d, first held row %0d, last window row %0d", label,
+             served[0][index].y, served[0][index].h, held, window_last_row(second, served[0][index]));
+    segment_errors |= ERR_BASE_ROW;
+
+    start_segment();
+    expect_dropped(last_beat, label);
+    expect_traffic(label, 4000);
+    finish_segment(label, 60000);
+    clear_errors(label);
+  endtask
+
+  // Luma rows before the first picture start after a core reset, then a 16x16 luma request at
+  // 1.5x in band 1, whose window spans 18 rows. With four rows that keep their credits the base
+  // core has 17 rows for the window and stops. With three the traffic goes on, and the loss
+  // shows in the credits at the end of the segment.
+  task automatic dropped_before_picture(int rows);
+    config_t cfg = make_config(1, 48, 64, 43691, 43691);
+    string label = $sformatf("dropped rows: %0d luma rows before the first picture start", rows);
+    int top = clamp((row_pos16(cfg, 0, 16) >>> 4) - 3, 0, cfg.height - 1);
+    int last_beat;
+
+    core_reset(16, 0.3);
+    expect_initial_credits();
+    clear_segment();
+    add_config(cfg, 1'b1, seed + 58 + rows);
+    for (int row = 0; row < rows; row++) last_beat = add_dropped_row(0, 0, row);
+    add_base_picture(0, 1'b1);
+    add_request(0, make_request(0, 16, 16, 16, 0, 1), 0);
+    $display("%s: el0's window spans rows %0d to %0d", label, top, window_last_row(cfg, served[0][0]));
+    segment_errors |= ERR_BASE_ROW;
+
+    start_segment();
+    expect_dropped(last_beat, label);
+    expect_traffic(label, 4000);
+    finish_segment(label, 60000);
+    clear_errors(label);
+  endtask
+
+  task automatic test_dropped_rows();
+    dropped_chroma(1'b0, 1'b1, "a Cr row", seed + 50);
+    dropped_chroma(1'b1, 1'b0, "a Cb row", seed + 52);
+    dropped_chroma(1'b1, 1'b1, "a Cb and a Cr row", seed + 54);
+    dropped_luma_past_height();
+    dropped_before_picture(4);
+    dropped_before_picture(3);
+  endtask
+
+  // ------------------------------------------------------------------
+  // A commit against a picture start
+  // ------------------------------------------------------------------
+
+  // core edges from the start of B's COMMIT transfer to the presentation of Q's picture start
+  localparam int RACE_FIRST = 6;
+  localparam int RACE_LAST = 16;
+
+  config_t race_a;
+  config_t race_b;
+  bit race_offsets [int];
+
+  function automatic void queue_config(config_t cfg);
+    ahb_queue(1'b1, REG_CTRL, 32'(cfg.enable));
+    ahb_queue(1'b1, REG_BASE_SIZE, {5'd0, 11'(cfg.height), 5'd0, 11'(cfg.width)});
+    ahb_queue(1'b1, REG_SCALE, {16'(cfg.scale_y), 16'(cfg.scale_x)});
+    ahb_queue(1'b1, REG_OFFSET, {8'(cfg.chroma_y), 8'(cfg.chroma_x), 8'(cfg.luma_y), 8'(cfg.luma_x)});
+  endfunction
+
+  // beats of core c up to the end of a picture's blocks
+  function automatic int beats_through(int c, int picture);
+    int index = 0;
+    while (index < served[c].size() && request_pic[c][index] <= picture) index++;
+    return first_beat(c, index);
+  endfunction
+
+  // beats of a picture's blocks, on both cores, that differ from what a configuration gives
+  function automatic int beats_unlike(int picture, config_t cfg);
+    int count = 0;
+    for (int c = 0; c < 2; c++) begin
+      int beat = 0;
+      for (int i = 0; i < served[c].size(); i++) begin
+        request_t s = served[c][i];
+        for (int n = 0; n < (s.w + LANES - 1) / LANES; n++)
+          for (int j = 0; j < s.h; j++) begin
+            if (request_pic[c][i] == picture
+                && received[c][beat] !== beat_data(cfg, pic_seed[picture], picture, s, n, j))
+              count++;
+            beat++;
+          end
+      end
+    end
+    return count;
+  endfunction
+
+  // wait for every beat of a picture's blocks
+  task automatic wait_picture_beats(int picture, string what);
+    longint start = cycle;
+    while (beats_checked[0] < beats_through(0, picture) || beats_checked[1] < beats_through(1, picture))
+      step_within(start, 20000, what);
+  endtask
+
+  // One point of the sweep. A is pending in the core domain and B is in the registers when B's
+  // COMMIT transfer starts; Q's picture start follows delay core edges after that hclk edge.
+  // Both Q and R are checked after their blocks against both configurations.
+  task automatic race_point(int delay);
+    int q = pic_config.size();
+    int r = q + 1;
+    longint start;
+    longint capture;
+    longint take;
+    int offset;
+    int unlike_a;
+    int unlike_b;
+    bit took_b;
+    logic [31:0] status;
+    string label;
+
+    // the previous picture served and its configuration taken
+    start = cycle;
+    while (!segment_finished()) step_within(start, 20000, "commit race: previous picture");
+    wait_status(COMMIT_BUSY, 0, 400, "commit race: previous picture taking its commit");
+
+    // pictures Q and R, held until the test starts them
+    add_config(race_a, 1'b0, seed + 100 + 2 * delay);
+    add_config(race_b, 1'b0, seed + 101 + 2 * delay);
+    for (int p = q; p <= r; p++) begin
+      add_base_picture(p, 1'b1);
+      add_request(0, make_request(0, 0, 16, 16, 0), p, 1'b1);
+      add_request(0, make_request(4, 0, 12, 8, 1, 1), p, 1'b1);
+      add_request(1, make_request(16, 0, 16, 16, 0), p, 1'b1);
+      add_request(1, make_request(8, 0, 16, 8, 2, 1), p, 1'b1);
+    end
+
+    // A pending: the write queued behind its COMMIT waits for the handshake
+    ahb_ops.delete();
+    queue_config(race_a);
+    ahb_queue(1'b1, REG_COMMIT, 32'h1);
+    ahb_queue(1'b1, REG_CTRL, 32'(race_a.enable));
+    ahb_execute();
+    read_status(status);
+    if (!status[0]) fail($sformatf("commit race, delay %0d: COMMIT_BUSY reads 0 with A pending", delay));
+
+    // B in the registers, then its COMMIT timed against Q's picture start
+    ahb_ops.delete();
+    queue_config(race_b);
+    ahb_execute();
+    ahb_acquire();
+    ahb_ops.delete();
+    ahb_queue(1'b1, REG_COMMIT, 32'h1);
+    hclk_step();
+    picture_start_at = cycle + delay;
+    pic_ready[q] = 1'b1;
+    ahb_run();
+    if (ahb_ops[0].error || !ahb_ops[0].form_ok)
+      fail($sformatf("commit race, delay %0d: COMMIT of B got a bad response", delay));
+
+    // edges of B's capture and Q's take, as the sweep places them
+    @(posedge hclk);
+    repeat (3) @(posedge core_clk);
+    capture = cycle;
+    ahb_release();
+    start = cycle;
+    while (pics_started <= q) step_within(start, 4000, "commit race: picture start of Q");
+    take = pic_start_cycle[q] + 2;
+    offset = int'(take - capture);
+    race_offsets[offset] = 1'b1;
+    label = $sformatf("commit race, Q's take %0d core cycles after B's capture", offset);
+
+    // Q resampled with A or with B, whole
+    wait_picture_beats(q, {label, ": Q's blocks"});
+    unlike_a = beats_unlike(q, race_a);
+    unlike_b = beats_unlike(q, race_b);
+    if (unlike_a == 0 && unlike_b == 0) fail({label, ": A and B give the same beats"});
+    if (unlike_a != 0 && unlike_b != 0)
+      fail($sformatf("%s: Q matches neither A (%0d beats differ) nor B (%0d beats differ)", label,
+                     unlike_a, unlike_b));
+    took_b = unlike_b == 0;
+
+    // B stays pending while no picture start has taken it
+    read_status(status);
+    if (!took_b && !status[0])
+      fail($sformatf("%s: Q took A, but STATUS reads 0x%08h after its blocks, COMMIT_BUSY 0 with B not taken",
+                     label, status));
+    if (took_b && status[0])
+      fail($sformatf("%s: Q took B, but STATUS reads 0x%08h after its blocks", label, status));
+
+    // R takes B
+    pic_ready[r] = 1'b1;
+    wait_picture_beats(r, {label, ": R's blocks"});
+    unlike_a = beats_unlike(r, race_a);
+    unlike_b = beats_unlike(r, race_b);
+    if (unlike_b != 0)
+      fail($sformatf("%s: Q took %s, then R was resampled %s, not with B", label, took_b ? "B" : "A",
+                     unlike_a == 0 ? "with A" : "with neither"));
+    $display("%s: Q took %s, STATUS 0x%08h after its blocks, R took B", label, took_b ? "B" : "A", status);
+  endtask
+
+  // Q's picture start swept across the capture of a second commit B while A is pending. From
+  // the hclk edge that starts B's COMMIT transfer, the write completes two hclk edges later and
+  // the request toggle flips at the third. The core side captures B at the third core edge after
+  // the flip, 13 or 14 core edges on, and a picture-start beat transferred at core edge T takes
+  // the pending configuration at T + 2. Presenting Q's beat 6 to 16 core edges after the first
+  // hclk edge puts its take from five cycles before the capture to five after, one core cycle a
+  // point, and the offset of each point is measured.
+  task automatic test_commit_race();
+    int lowest;
+    int highest;
+
+    race_a = make_config(3, 48, 32, 43691, 43691, 6, -5, 3, -3);
+    race_b = race_a;
+    race_b.scale_x = 36000;
+    race_b.luma_x = -20;
+    race_b.chroma_x = 11;
+    race_offsets.delete();
+
+    clear_segment();
+    add_config(make_config(3, 48, 32, 32768, 32768), 1'b1, seed + 90);
+    add_base_picture(0, 1'b1);
+    add_request(0, make_request(0, 0, 16, 16, 0, 1), 0);
+    add_request(1, make_request(16, 0, 16, 16, 0, 1), 0);
+    start_segment();
+    wait (config_done);
+    for (int delay = RACE_FIRST; delay <= RACE_LAST; delay++) race_point(delay);
+    picture_start_at = 0;
+    finish_segment("commit race", 40000);
+
+    void'(race_offsets.first(lowest));
+    void'(race_offsets.last(highest));
+    if (!race_offsets.exists(-1) || !race_offsets.exists(0) || !race_offsets.exists(1))
+      fail($sformatf("commit race: takes from %0d to %0d cycles after the capture miss the capture's cycle",
+                     lowest, highest));
+    $display("commit race: %0d points, takes from %0d to %0d core cycles after the capture",
+             RACE_LAST - RACE_FIRST + 1, lowest, highest);
+  endtask
+
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("cases=%s", case_list));
@@ -3057,8 +3447,7 @@
       $display("case folders read from '%s'", case_dir);
     end
     void'($value$plusargs("seed=%d", seed));
-    rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
-    if (rng == 0) rng = 1;
+    seed_draws();
     if (test_name == "workload" && case_list == "") case_list = "workload";
     config_2x = make_config(3, 48, 32, 32768, 32768);
     config_1p5x = make_config(3, 48, 32, 43691, 43691, 3, -5, -2, 7);
@@ -3070,12 +3459,22 @@
       "cases": test_cases(1'b0);
       "pictures": test_pictures();
       "stalls": test_stalls();
-      "errors": test_errors();
-      "ahb": test_ahb();
+      "errors": begin
+        test_errors();
+        restart("dropped rows");
+        test_dropped_rows();
+      end
+      "ahb": begin
+        test_ahb();
+        restart("commit race");
+        test_commit_race();
+      end
       "resets": test_resets();
       "bands": test_bands();
       "random": test_random();
       "zeros": test_zeros();
+      "dropped_rows": test_dropped_rows();
+      "commit_race": test_commit_race();
       default: fail({"unknown test ", test_name});
     endcase
 
