diff -ruN a/tb/ilr_tb.sv b/tb/ilr_tb.sv
--- a/tb/ilr_tb.sv	2026-12-24 17:16:32.988948199 +0000
+++ b/tb/ilr_tb.sv	2026-12-24 17:16:33.013732639 +0000
@@ -906,6 +906,18 @@
     return zero;
   endfunction
 
+  // cores with a zero-answered request in the segment, as "el0", "el1" or "el0 and el1"
+  function automatic string zero_cores();
+    string cores = "";
+    for (int c = 0; c < 2; c++)
+      for (int i = 0; i < zero_request[c].size(); i++)
+        if (zero_request[c][i]) begin
+          cores = {cores, cores == "" ? "" : " and ", $sformatf("el%0d", c)};
+          break;
+        end
+    return cores;
+  endfunction
+
   // a picture whose configuration the segment writes (commit = 1) or that the test has committed
   function automatic void add_config(config_t cfg, bit commit, int picture_seed);
     logic [31:0] offsets;
@@ -1064,6 +1076,7 @@
     request_pic[c].push_back(picture);
     segment_errors |= errors;
     if (band_of(s.plane, s.y) != band_of(s.plane, s.y + s.h - 1)) segment_errors |= ERR_BAND;
+    if (zero) segment_errors |= ERR_ZERO;
     for (int n = 0; n < walks; n++)
       for (int j = 0; j < s.h; j++) begin
         logic [63:0] data = '0;
@@ -1328,6 +1341,11 @@
           $display("case %s: el%0d request %0d (x %0d y %0d w %0d h %0d plane %0d) answered with zeros",
                    name, c, i, served[c][i].x, served[c][i].y, served[c][i].w, served[c][i].h,
                    served[c][i].plane);
+
+    // check the model's ERR_ZERO against the bench's own zero decisions
+    if (((segment_errors & ERR_ZERO) != 0) != (zero_cores() != ""))
+      fail($sformatf("%s: case.txt gives errors 0x%08h, but the bench finds %s", name, segment_errors,
+                     zero_cores() == "" ? "no zero answer" : {"zero answers of ", zero_cores()}));
   endtask
 
   // ------------------------------------------------------------------
@@ -1445,6 +1463,8 @@
       read_status(status);
       if ((status & (ERR_ALL | COMMIT_BUSY)) != segment_errors)
         fail($sformatf("%s: STATUS 0x%08h at the end, expected 0x%08h", label, status, segment_errors));
+      if (segment_errors & ERR_ZERO)
+        $display("%s: STATUS 0x%08h, ERR_ZERO set by the zero answers of %s", label, status, zero_cores());
     end
     traffic_on = 1'b0;
     $display("%s: done at cycle %0d, %0d and %0d beats checked", label, cycle, beats_checked[0],
@@ -2527,11 +2547,22 @@
   endfunction
 
   task automatic test_zeros();
-    if (case_list != "") test_cases(1'b0);
+    if (case_list != "") begin
+      test_cases(1'b0);
+      clear_errors("zero cases");
+    end
     zeros_stopped_stream();
     zeros_both_cores();
     zeros_core_reset();
     zeros_random();
+    zeros_status();
+  endtask
+
+  // CLEAR_ERRORS, after which STATUS must show no error bit
+  task automatic clear_errors(string what);
+    int waits;
+    ahb_write(REG_COMMIT, 32'h2, waits);
+    wait_status(ERR_ALL, 0, 40, {what, ": CLEAR_ERRORS"});
   endtask
 
   // A zero block whose stream stops in mid-block must wait for FIFO room like any block, and the
@@ -2568,6 +2599,7 @@
                stopped, beats_checked[stopped] - first, other, beats_checked[other] - other_beats);
       sink_hold[stopped] = 1'b0;
       finish_segment($sformatf("zeros: el%0d stopped in mid zero block", stopped), 60000);
+      clear_errors($sformatf("zeros: el%0d stopped in mid zero block", stopped));
     end
   endtask
 
@@ -2595,6 +2627,7 @@
     repeat (40) @(posedge core_clk);
     request_limit = '{1 << 30, 1 << 30};
     finish_segment("zeros: both cores at once", 60000);
+    clear_errors("zeros: both cores at once");
     if (present_cycle[0][index[0]] != present_cycle[1][index[1]])
       fail($sformatf("zeros: the two requests were presented at cycles %0d and %0d",
                      present_cycle[0][index[0]], present_cycle[1][index[1]]));
@@ -2647,6 +2680,7 @@
     end
     for (int c = 0; c < 2; c++) end_picture(c);
     run_segment("zeros: zero blocks right after normal blocks", 60000);
+    clear_errors("zeros: zero blocks right after normal blocks");
     foreach (block_starts[i])
       for (int c = 0; c < 2; c++)
         if (block_starts[i].core == c && block_starts[i].block == index[c])
@@ -2687,6 +2721,100 @@
     ready_pct = '{100, 100};
     request_gap_pct = '{0, 0};
     base_gap_pct = 0;
+    clear_errors("zeros: random back-pressure");
+  endtask
+
+  // zero answers timed against a clear, and the cycle in which they meet it
+  localparam int CLEAR_SWEEP = 6;
+  localparam int CLEAR_MEETS = 2;
+
+  // STATUS after single zero answers and served crossing requests of each core. Each clear comes
+  // while the zero block is still its core's last block, and each served crossing request
+  // follows the other core's zero block. ERR_ZERO must therefore follow the zero flag of the
+  // accepted request's own block and nothing else.
+  task automatic zeros_status();
+    config_t cfg = make_config(3, 48, 64, 32768, 32768, 0, 0, 0, -16);
+    int zero_index [2];
+    int served_index [2];
+    int first_sweep;
+    clear_segment();
+    add_config(cfg, 1'b1, seed + 47);
+    add_base_picture(0, 1'b0);
+    zero_index[1] = add_crossing(1, 0, 0, 2, 0, 48, 4);
+    served_index[1] = add_crossing(1, 0, 0, 2, -1, 56, 4);
+    served_index[0] = add_crossing(0, 0, 0, 2, -1, 0, 4);
+    zero_index[0] = add_crossing(0, 0, 0, 2, 0, 8, 4);
+    first_sweep = requests[0].size();
+    for (int k = 0; k < CLEAR_SWEEP; k++) void'(add_crossing(0, 0, 0, 2, 0, 16, 4));
+    add_request(0, make_request(0, 112, 16, 16, 0, 1), 0);
+    add_request(1, make_request(48, 112, 16, 16, 0, 1), 0);
+    request_limit = '{0, 0};
+    start_segment();
+
+    zeros_status_step(1, zero_index[1], ERR_BAND | ERR_ZERO, "el1 zero answer");
+    zeros_status_step(0, served_index[0], ERR_BAND, "el0 served crossing request after el1's zero block");
+    zeros_status_step(0, zero_index[0], ERR_BAND | ERR_ZERO, "el0 zero answer");
+    zeros_status_step(1, served_index[1], ERR_BAND, "el1 served crossing request after el0's zero block");
+    zeros_clear_sweep(first_sweep);
+
+    request_limit = '{1 << 30, 1 << 30};
+    segment_errors = 0;
+    finish_segment("zeros: STATUS of single zero answers and served crossings", 40000);
+  endtask
+
+  // let one request of core c through, check the error bits it leaves, then clear them
+  task automatic zeros_status_step(int c, int index, logic [31:0] want, string what);
+    request_limit[c] = index + 1;
+    wait_blocks(c, index + 1, what);
+    wait_status(ERR_ALL, want, 40, what);
+    $display("zeros: %s sets STATUS 0x%04h", what, want);
+    clear_errors(what);
+  endtask
+
+  // Zero answers of el0 accepted in the core cycles around the error clear of a CLEAR_ERRORS
+  // write. Cycle 0 is the first core edge after the hclk edge at which the request toggle
+  // flips, one edge after the write. The clear then acts in the cycle after cycle 2, as does the
+  // ERR_BAND pulse of an accept seen at cycle 2. That accept must keep both bits, and one seen
+  // at cycle 1 must lose them.
+  task automatic zeros_clear_sweep(int first);
+    bit seen [int];
+    wait (config_done);
+    for (int k = 0; k < CLEAR_SWEEP; k++) begin
+      int index = first + k;
+      longint clear_cycle;
+      int offset;
+      int waits;
+      logic [31:0] status;
+      logic [31:0] want;
+      wait_status(ERR_ALL | COMMIT_BUSY, 0, 40, "zeros: STATUS before a timed clear");
+      hclk_step();
+      fork
+        begin
+          ahb_write(REG_COMMIT, 32'h2, waits);
+          @(posedge hclk);
+          @(posedge core_clk);
+          clear_cycle = cycle;
+        end
+        begin
+          repeat (k) @(posedge core_clk);
+          request_limit[0] = index + 1;
+        end
+      join
+      wait_blocks(0, index + 1, "zero block timed against a clear");
+      read_status(status);
+      offset = int'(accept_cycle[0][index] - clear_cycle);
+      want = offset >= CLEAR_MEETS ? ERR_BAND | ERR_ZERO : 0;
+      $display("zeros: el0 zero answer accepted at cycle %0d of a clear: STATUS 0x%04h", offset,
+               status & ERR_ALL);
+      if ((status & ERR_ALL) != want)
+        fail($sformatf("zeros: zero answer accepted at cycle %0d of a clear leaves STATUS 0x%08h, %s",
+                       offset, status, $sformatf("expected 0x%08h", want)));
+      seen[offset] = 1'b1;
+      if (want != 0) clear_errors("zeros: zero answer after a clear");
+    end
+    if (!seen.exists(CLEAR_MEETS) || !seen.exists(CLEAR_MEETS - 1))
+      fail($sformatf("zeros: no zero answer accepted at cycle %0d or %0d of a clear", CLEAR_MEETS - 1,
+                     CLEAR_MEETS));
   endtask
 
   // random legal traffic
diff -ruN a/tb/ilr_tb_pkg.sv b/tb/ilr_tb_pkg.sv
--- a/tb/ilr_tb_pkg.sv	2026-12-24 17:16:32.988703831 +0000
+++ b/tb/ilr_tb_pkg.sv	2026-12-24 17:16:33.013544046 +0000
@@ -22,7 +22,8 @@
   localparam logic [31:0] ERR_BAND = 32'h0000_0200;
   localparam logic [31:0] ERR_BASE_ROW = 32'h0000_0400;
   localparam logic [31:0] ERR_REQUEST = 32'h0000_0800;
-  localparam logic [31:0] ERR_ALL = 32'h0000_0F00;
+  localparam logic [31:0] ERR_ZERO = 32'h0000_1000;
+  localparam logic [31:0] ERR_ALL = 32'h0000_1F00;
 
   // one picture configuration, as committed
   typedef struct {
