diff -ru a/rtl/ilr.sv b/rtl/ilr.sv
--- a/rtl/ilr.sv	2026-12-23 23:28:01.553629567 +0000
+++ b/rtl/ilr.sv	2026-12-23 23:29:42.420573221 +0000
@@ -110,6 +110,8 @@
   logic [10:0] ctx_luma_rows [2];
   logic [9:0]  ctx_chroma_rows [2];
   logic        ctx_closed [2];
+  logic [10:0] held_luma [2][2];
+  logic [9:0]  held_chroma [2][2];
 
   // requests, one entry per core
   logic        req_valid [2];
@@ -132,6 +134,7 @@
   logic        head_last [2];
   logic        head_ctx [2];
   logic [8:0]  head_band [2];
+  logic        head_zero [2];
   logic        accept [2];
   logic        err_request [2];
   logic        err_chroma_height [2];
@@ -147,8 +150,10 @@
   logic        block_busy [2];
   logic        block_ctx [2];
   logic [8:0]  block_band [2];
+  logic        busy [2];
   logic        walk_start;
   walk_t       walk;
+  logic        walk_zero;
   logic        beat_valid;
   beat_t       beat;
   logic [63:0] out_tdata [2];
@@ -327,7 +332,9 @@
     .ctx_chroma_base   (ctx_chroma_base),
     .ctx_luma_rows     (ctx_luma_rows),
     .ctx_chroma_rows   (ctx_chroma_rows),
-    .ctx_closed        (ctx_closed)
+    .ctx_closed        (ctx_closed),
+    .held_luma         (held_luma),
+    .held_chroma       (held_chroma)
   );
 
   // ------------------------------------------------------------------
@@ -351,6 +358,9 @@
   assign req_last[1] = el1_req_last;
   assign el1_req_ready = req_ready[1];
 
+  assign busy[0] = tail_busy[0] || block_busy[0];
+  assign busy[1] = tail_busy[1] || block_busy[1];
+
   ilr_req #(.CORE(1'b0)) u_req_0 (
     .clk               (core_clk),
     .rst               (core_rst[3]),
@@ -369,6 +379,9 @@
     .ctx_luma_rows     (ctx_luma_rows),
     .ctx_chroma_rows   (ctx_chroma_rows),
     .ctx_closed        (ctx_closed),
+    .busy              (busy[0]),
+    .held_luma         ('{held_luma[0][0], held_luma[1][0]}),
+    .held_chroma       ('{held_chroma[0][0], held_chroma[1][0]}),
     .present           (present[0]),
     .startable         (startable[0]),
     .head_x            (head_x[0]),
@@ -379,6 +392,7 @@
     .head_last         (head_last[0]),
     .head_ctx          (head_ctx[0]),
     .head_band         (head_band[0]),
+    .head_zero         (head_zero[0]),
     .accept            (accept[0]),
     .err_request       (err_request[0]),
     .err_chroma_height (err_chroma_height[0]),
@@ -403,6 +417,9 @@
     .ctx_luma_rows     (ctx_luma_rows),
     .ctx_chroma_rows   (ctx_chroma_rows),
     .ctx_closed        (ctx_closed),
+    .busy              (busy[1]),
+    .held_luma         ('{held_luma[0][1], held_luma[1][1]}),
+    .held_chroma       ('{held_chroma[0][1], held_chroma[1][1]}),
     .present           (present[1]),
     .startable         (startable[1]),
     .head_x            (head_x[1]),
@@ -413,6 +430,7 @@
     .head_last         (head_last[1]),
     .head_ctx          (head_ctx[1]),
     .head_band         (head_band[1]),
+    .head_zero         (head_zero[1]),
     .accept            (accept[1]),
     .err_request       (err_request[1]),
     .err_chroma_height (err_chroma_height[1]),
@@ -431,6 +449,7 @@
     .head_plane      (head_plane),
     .head_ctx        (head_ctx),
     .head_band       (head_band),
+    .head_zero       (head_zero),
     .accept          (accept),
     .free_beats      (free_beats),
     .reserve         (reserve),
@@ -445,7 +464,8 @@
     .block_ctx       (block_ctx),
     .block_band      (block_band),
     .walk_start      (walk_start),
-    .walk            (walk)
+    .walk            (walk),
+    .walk_zero       (walk_zero)
   );
 
   assign out_tready[0] = el0_tready;
@@ -497,6 +517,7 @@
     .scan_en        (scan_en),
     .walk_start     (walk_start),
     .walk           (walk),
+    .walk_zero      (walk_zero),
     .rd_first_sel   (rd_first_sel),
     .rd_first_addr  (rd_first_addr),
     .rd_second_sel  (rd_second_sel),
diff -ru a/rtl/ilr_posgen.sv b/rtl/ilr_posgen.sv
--- a/rtl/ilr_posgen.sv	2026-12-23 23:28:01.554956294 +0000
+++ b/rtl/ilr_posgen.sv	2026-12-23 23:28:18.910504543 +0000
@@ -10,6 +10,7 @@
   input  logic                                   scan_en,
   input  logic                                   walk_start,
   input  walk_t                                  walk,
+  input  logic                                   walk_zero,
   output logic [BANKS-1:0]                       rd_first_sel,
   output logic [RAM_ADDR_BITS-1:0]               rd_first_addr,
   output logic [BANKS-1:0]                       rd_second_sel,
@@ -439,7 +440,7 @@
   always_ff @(posedge row_clk) begin
     row_step <= walk.scale_y;
     row_chroma <= walk_chroma;
-    row_lanes <= walk.lanes;
+    row_lanes <= walk_zero ? 3'd0 : walk.lanes;
     row_core <= walk.core;
     row_block_last <= walk.last;
   end
diff -ru a/rtl/ilr_req.sv b/rtl/ilr_req.sv
--- a/rtl/ilr_req.sv	2026-12-23 23:28:01.555154596 +0000
+++ b/rtl/ilr_req.sv	2026-12-23 23:41:20.597354293 +0000
@@ -25,6 +25,9 @@
   input  logic [10:0] ctx_luma_rows [2],
   input  logic [9:0]  ctx_chroma_rows [2],
   input  logic        ctx_closed [2],
+  input  logic        busy,
+  input  logic [10:0] held_luma [2],
+  input  logic [9:0]  held_chroma [2],
 
   // presented request
   output logic        present,
@@ -37,6 +40,7 @@
   output logic        head_last,
   output logic        head_ctx,
   output logic [8:0]  head_band,
+  output logic        head_zero,
   input  logic        accept,
 
   // error pulses, one per accepted request
@@ -94,6 +98,16 @@
   logic [8:0]  band_high;
   logic        band_seen;
 
+  localparam logic [3:0] SETTLE_CYCLES = 4'd10;
+
+  logic [3:0]  settle;
+  logic [11:0] luma_end;
+  logic [11:0] chroma_end;
+  logic [11:0] luma_by_chroma;
+  logic [11:0] chroma_by_luma;
+  logic [11:0] row_end;
+  logic        unservable;
+
   logic        port_clk;
   logic        head_clk;
   logic        product_clk;
@@ -282,11 +296,54 @@
     end
   end
 
+  // Count the cycles in which the request is presented with no block of this
+  // core reading, up to ten. The port gate runs in each of them, and in the
+  // cycle before a request is presented, which clears the count.
+  always_ff @(posedge port_clk) begin
+    if (present && !busy) begin
+      if (settle != SETTLE_CYCLES) begin
+        settle <= settle + 4'd1;
+      end
+    end else begin
+      settle <= '0;
+    end
+  end
+
+  // First rows that the base cannot write while this core holds its band:
+  // a whole buffer below the core's first held row of the plane, or, in the
+  // base order of two luma rows and then one Cb and one Cr row, a row that
+  // follows the other plane's first such row (luma row 2c + 2 follows chroma
+  // row c, chroma row c follows luma row 2c + 1).
+  assign luma_end = {1'b0, held_luma[s3_ctx]} + 12'(LUMA_ROWS);
+  assign chroma_end = {2'b00, held_chroma[s3_ctx]} + 12'(CHROMA_ROWS);
+  assign luma_by_chroma = {chroma_end[10:0], 1'b0} + 12'd2;
+  assign chroma_by_luma = {1'b0, luma_end[11:1]};
+
+  always_comb begin
+    if (s3_luma) begin
+      row_end = (luma_end < luma_by_chroma) ? luma_end : luma_by_chroma;
+    end else begin
+      row_end = (chroma_end < chroma_by_luma) ? chroma_end : chroma_by_luma;
+    end
+  end
+
+  // Answer with zeros a crossing request whose clamped last window row is
+  // such a row, since it could never be written. The held rows follow the
+  // core's band up to nine cycles late, so the rule waits for ten quiet
+  // cycles.
+  assign unservable = s1_cross && (settle == SETTLE_CYCLES) && (s3_row >= $signed({3'b000, row_end})) &&
+                      ({1'b0, s3_height} > row_end);
+
+  // keep the zero decision beside the head
+  always_ff @(posedge head_clk) begin
+    head_zero <= unservable;
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       startable <= 1'b0;
     end else begin
-      startable <= s3_valid && steady && (rows_written || ctx_closed[s3_ctx]);
+      startable <= s3_valid && steady && (rows_written || ctx_closed[s3_ctx] || head_zero);
     end
   end
 
diff -ru a/rtl/ilr_rowtrack.sv b/rtl/ilr_rowtrack.sv
--- a/rtl/ilr_rowtrack.sv	2026-12-23 23:28:01.555305649 +0000
+++ b/rtl/ilr_rowtrack.sv	2026-12-23 23:29:42.418567650 +0000
@@ -46,7 +46,11 @@
   output logic [3:0]  ctx_chroma_base [2],
   output logic [10:0] ctx_luma_rows [2],
   output logic [9:0]  ctx_chroma_rows [2],
-  output logic        ctx_closed [2]
+  output logic        ctx_closed [2],
+
+  // first held row of each core in each context
+  output logic [10:0] held_luma [2][2],
+  output logic [9:0]  held_chroma [2][2]
 );
 
   localparam logic [4:0] LUMA_CREDITS = 5'(LUMA_ROWS);
@@ -470,6 +474,9 @@
     end
   end
 
+  assign held_luma = luma_first;
+  assign held_chroma = chroma_first;
+
   always_ff @(posedge clk) begin
     for (int ctx = 0; ctx < 2; ctx++) begin
       if (rst) begin
diff -ru a/rtl/ilr_sched.sv b/rtl/ilr_sched.sv
--- a/rtl/ilr_sched.sv	2026-12-23 23:28:01.555598669 +0000
+++ b/rtl/ilr_sched.sv	2026-12-23 23:28:18.909647606 +0000
@@ -18,6 +18,7 @@
   input  logic [1:0]  head_plane [2],
   input  logic        head_ctx [2],
   input  logic [8:0]  head_band [2],
+  input  logic        head_zero [2],
   output logic        accept [2],
 
   // output FIFO room
@@ -39,7 +40,8 @@
   output logic [8:0]  block_band [2],
 
   output logic        walk_start,
-  output walk_t       walk
+  output walk_t       walk,
+  output logic        walk_zero
 );
 
   // The last bank address of a walk is registered 26 cycles after the walk.
@@ -67,6 +69,7 @@
   logic [4:0]  block_rows [2];
   logic [1:0]  block_plane [2];
   logic [4:0]  tail_count [2];
+  logic        block_zero [2];
 
   cfg_t        cfg;
   logic        luma;
@@ -149,6 +152,7 @@
     logic [8:0]  band_q;
     logic        tail_ctx_q;
     logic [8:0]  tail_band_q;
+    logic        zero_q;
 
     assign load = pick_valid && pick_new && pick_core == 1'(core);
     assign step = form_valid && form_core == 1'(core);
@@ -186,6 +190,7 @@
       plane_q <= head_plane[core];
       ctx_q <= head_ctx[core];
       band_q <= head_band[core];
+      zero_q <= head_zero[core];
     end
 
     // column, columns left and tail, clocked at the load and at each walk
@@ -221,6 +226,7 @@
     assign tail_ctx[core] = tail_ctx_q;
     assign tail_band[core] = tail_band_q;
     assign tail_busy[core] = tail_count[core] != 5'd0;
+    assign block_zero[core] = zero_q;
   end
 
   // form the walk
@@ -258,6 +264,7 @@
     walk.off_y <= luma ? cfg.off_ly : cfg.off_cy;
     walk.row_base <= luma ? ctx_luma_base[block_ctx[form_core]] :
                             {1'b0, ctx_chroma_base[block_ctx[form_core]]};
+    walk_zero <= block_zero[form_core];
   end
 
 endmodule
