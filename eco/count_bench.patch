diff -ruN a/tb/ilr_tb.sv b/tb/ilr_tb.sv
--- a/tb/ilr_tb.sv	2026-12-25 23:20:30.637358253 +0000
+++ b/tb/ilr_tb.sv	2026-12-25 23:20:30.640375984 +0000
@@ -238,6 +238,10 @@
   longint row_end_cycle = 0;
   bit row_free_used = 1'b0;
 
+  // exact chroma credit count of a part, from its core reset
+  int chroma_credits_due = -1;
+  string chroma_credits_part = "";
+
   function automatic longint row_key(int picture, int plane, int row);
     return (longint'(picture) << 20) | (longint'(plane) << 16) | longint'(row);
   endfunction
@@ -368,6 +372,12 @@
       end
     end
 
+    // A part that knows its exact count fails at the first pulse beyond it, before the check
+    // below can report the same pulse without the part's name.
+    if (chroma_credits_due >= 0 && chroma_granted > chroma_credits_due)
+      fail($sformatf("%s: %0d chroma credits against %0d", chroma_credits_part, chroma_granted,
+                     chroma_credits_due));
+
     // credits in hand never exceed the buffer, dropped rows included
     if (luma_granted - luma_started > LUMA_CREDITS)
       fail($sformatf("luma credits: %0d granted, %0d rows sent (%0d dropped)", luma_granted,
@@ -3244,6 +3254,83 @@
     clear_errors(label);
   endtask
 
+  // Sixteen Cb rows and then one Cr row before the first picture start, after both resets.
+  // Each Cb row opens a chroma row on a credit of its own and the Cr row completes the first,
+  // so the block must return exactly 16 chroma credits after the 9 of the reset.
+  task automatic cb_rows_ahead_before_picture();
+    config_t cfg = make_config(3, 50, 32, 43691, 43691);
+    string label = "dropped rows ahead: 16 Cb rows and a Cr row before the first picture start";
+    int due = CHROMA_CREDITS + 16;
+    longint start;
+    int last_beat;
+
+    restart(label);
+
+    // rows 7 beats long, as for a picture 50 samples wide whose configuration is never written
+    clear_segment();
+    add_config(cfg, 1'b0, seed + 64);
+    for (int row = 0; row < 16; row++) last_beat = add_dropped_row(0, 1, row);
+    last_beat = add_dropped_row(0, 2, 0);
+    segment_errors |= ERR_BASE_ROW;
+    chroma_credits_part = label;
+    chroma_credits_due = due;
+
+    start_segment();
+    expect_dropped(last_beat, label);
+    if (chroma_dropped != 16)
+      fail($sformatf("%s: the base core spent %0d chroma credits on the dropped rows, not 16", label,
+                     chroma_dropped));
+
+    // wait for the last credit, then long enough for a late extra one
+    start = cycle;
+    while (chroma_granted < due && cycle - start < 400) @(posedge core_clk);
+    repeat (64) @(posedge core_clk);
+    if (chroma_granted != due)
+      fail($sformatf("%s: %0d chroma credits against %0d", label, chroma_granted, due));
+    $display("%s: %0d chroma credits, 16 of them for the dropped rows", label, chroma_granted);
+
+    finish_segment(label, 20000);
+    chroma_credits_due = -1;
+    clear_errors(label);
+  endtask
+
+  // Picture 0 (82x36) in the usual order, then 24 Cr rows past its height, each on a credit of
+  // its own, and 5 Cb rows that complete the first 5 of them and cost nothing. Every one of the
+  // 24 credits must come back. Picture 1 (66x60) is 2x vertically with its chroma rows offset by
+  // half a row, so each chroma band's window spans 8 rows, and a base core two credits short
+  // stops there while the requests wait for rows that it cannot send.
+  task automatic cr_rows_ahead_past_height();
+    config_t first = make_config(3, 82, 36, 36409, 43691, 3, -5, -2, 7);
+    config_t second = make_config(3, 66, 60, 43691, 32768, 0, 0, 0, 8);
+    string label = "dropped rows ahead: 24 Cr rows and 5 Cb rows past the height";
+    int height = first.height / 2;
+    int last_beat;
+
+    restart(label);
+
+    clear_segment();
+    add_config(first, 1'b1, seed + 66);
+    add_config(second, 1'b1, seed + 67);
+    add_base_picture(0, 1'b1);
+    for (int row = height; row < height + 24; row++) last_beat = add_dropped_row(0, 2, row);
+    for (int row = height; row < height + 5; row++) last_beat = add_dropped_row(0, 1, row);
+    add_base_picture(1, 1'b1);
+    for (int p = 0; p < 2; p++) add_picture_requests(p, make_style(1'b0, 1'b0, 1'b0, 1'b1));
+    segment_errors |= ERR_BASE_ROW;
+    $display("%s: %0d blocks on el0 and %0d on el1", label, served[0].size(), served[1].size());
+
+    start_segment();
+    expect_dropped(last_beat, label);
+    if (chroma_dropped != 24)
+      fail($sformatf("%s: the base core spent %0d chroma credits on the dropped rows, not 24", label,
+                     chroma_dropped));
+    expect_traffic(label, 4000);
+    finish_segment(label, 60000);
+    $display("%s: %0d chroma credits for %0d chroma rows, 24 of them dropped", label, chroma_granted,
+             chroma_taken);
+    clear_errors(label);
+  endtask
+
   task automatic test_dropped_rows();
     dropped_chroma(1'b0, 1'b1, "a Cr row", seed + 50);
     dropped_chroma(1'b1, 1'b0, "a Cb row", seed + 52);
@@ -3251,6 +3338,8 @@
     dropped_luma_past_height();
     dropped_before_picture(4);
     dropped_before_picture(3);
+    cb_rows_ahead_before_picture();
+    cr_rows_ahead_past_height();
   endtask
 
   // ------------------------------------------------------------------
@@ -3474,6 +3563,8 @@
       "random": test_random();
       "zeros": test_zeros();
       "dropped_rows": test_dropped_rows();
+      "cb_rows_ahead": cb_rows_ahead_before_picture();
+      "cr_rows_ahead": cr_rows_ahead_past_height();
       "commit_race": test_commit_race();
       default: fail({"unknown test ", test_name});
     endcase
