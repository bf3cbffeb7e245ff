diff -ruN a/rtl/ilr.sv b/rtl/ilr.sv
--- a/rtl/ilr.sv	2026-12-25 20:58:56.350089311 +0000
+++ b/rtl/ilr.sv	2026-12-25 20:58:56.354597438 +0000
@@ -93,6 +93,8 @@
   logic        base_ctx;
   logic        release_luma;
   logic        release_chroma;
+  logic        return_luma;
+  logic        return_chroma;
   logic        row_written;
   logic [1:0]  row_plane;
   logic        row_ctx;
@@ -289,6 +291,8 @@
     .ctx_cfg         (ctx_cfg),
     .release_luma    (release_luma),
     .release_chroma  (release_chroma),
+    .return_luma     (return_luma),
+    .return_chroma   (return_chroma),
     .row_written     (row_written),
     .row_plane       (row_plane),
     .row_ctx         (row_ctx),
@@ -317,6 +321,8 @@
     .row_ctx           (row_ctx),
     .release_luma      (release_luma),
     .release_chroma    (release_chroma),
+    .return_luma       (return_luma),
+    .return_chroma     (return_chroma),
     .credit_luma       (bl_credit_luma),
     .credit_chroma     (bl_credit_chroma),
     .present           (present),
diff -ruN a/rtl/ilr_packer.sv b/rtl/ilr_packer.sv
--- a/rtl/ilr_packer.sv	2026-12-25 20:58:56.349504314 +0000
+++ b/rtl/ilr_packer.sv	2026-12-25 20:58:56.354721761 +0000
@@ -25,6 +25,8 @@
   output logic        row_written,
   output logic [1:0]  row_plane,
   output logic        row_ctx,
+  output logic        return_luma,
+  output logic        return_chroma,
 
   // line buffer write port
   output logic        wr_valid,
@@ -77,6 +79,7 @@
   logic [9:0]  cb_count;
   logic [9:0]  cr_count;
   logic        chroma_from_cb;
+  logic signed [4:0] drop_lead;
   cfg_t        base_cfg;
 
   // ring of physical rows
@@ -113,6 +116,9 @@
   logic        close_row;
   logic        close_direct;
   logic        drop;
+  logic        drop_start;
+  logic        drop_cb;
+  logic        drop_cr;
   logic        row_plane_ok;
   logic [1:0]  start_plane;
   logic        start_full;
@@ -250,6 +256,40 @@
   assign pack = start_row || (head_valid && in_row && !new_row && word_free);
   assign consume = drop || pack;
 
+  // The base core paid a credit for a dropped luma, Cb or Cr row, and a Cb
+  // and a Cr row of one index share a chroma credit. The dropped row starts
+  // are registered, so that the credits follow a cycle later.
+  assign drop_start = drop && new_row;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      return_luma <= 1'b0;
+      drop_cb <= 1'b0;
+      drop_cr <= 1'b0;
+    end else begin
+      return_luma <= drop_start && head.plane == PLANE_Y;
+      drop_cb <= drop_start && head.plane == PLANE_CB;
+      drop_cr <= drop_start && head.plane == PLANE_CR;
+    end
+  end
+
+  // Count dropped Cb rows ahead of dropped Cr rows in the picture. Only
+  // rows past the height or before the first picture start are dropped, so
+  // the dropped rows alone tell which half opens an index: a Cb row when
+  // the count is not negative, a Cr row when it is not positive. The count
+  // wraps, so it is exact while either half leads by at most 15.
+  assign return_chroma = (drop_cb && drop_lead >= 0) || (drop_cr && drop_lead <= 0);
+
+  always_ff @(posedge clk) begin
+    if (rst || pic_grant) begin
+      drop_lead <= '0;
+    end else if (drop_cb) begin
+      drop_lead <= drop_lead + 5'sd1;
+    end else if (drop_cr) begin
+      drop_lead <= drop_lead - 5'sd1;
+    end
+  end
+
   // row geometry at its first beat
   assign start_beats = (start_plane == PLANE_Y) ? luma_beats : chroma_beats;
   assign start_phys = (start_plane == PLANE_Y) ? luma_next :
diff -ruN a/rtl/ilr_rowtrack.sv b/rtl/ilr_rowtrack.sv
--- a/rtl/ilr_rowtrack.sv	2026-12-25 20:58:56.349790080 +0000
+++ b/rtl/ilr_rowtrack.sv	2026-12-25 20:58:56.354439752 +0000
@@ -23,6 +23,8 @@
   input  logic        row_ctx,
   output logic        release_luma,
   output logic        release_chroma,
+  input  logic        return_luma,
+  input  logic        return_chroma,
   output logic        credit_luma,
   output logic        credit_chroma,
 
@@ -142,16 +144,18 @@
   assign allocate = pic_request && !pic_grant && !allocated[new_ctx] &&
                     (cfg_pending_valid || cfg_seen);
 
+  // The take acts at the allocation edge itself, so that a commit captured
+  // at that edge stays pending for the next picture.
+  assign cfg_take = allocate && cfg_pending_valid;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       pic_grant <= 1'b0;
-      cfg_take <= 1'b0;
       cfg_seen <= 1'b0;
       base_ctx <= 1'b1;
       base_pic <= 2'd3;
     end else begin
       pic_grant <= allocate;
-      cfg_take <= allocate && cfg_pending_valid;
       if (allocate) begin
         cfg_seen <= 1'b1;
         base_ctx <= new_ctx;
@@ -512,11 +516,13 @@
       if (allocated[chroma_ptr] && chroma_done[chroma_ptr]) begin
         chroma_ptr <= !chroma_ptr;
       end
-      if (luma_init != 5'd0) begin
-        luma_init <= luma_init - 5'd1;
+      // A credit of a dropped row joins the credits still to send, and the
+      // releases wait until they are sent.
+      if (luma_init != 5'd0 || return_luma) begin
+        luma_init <= luma_init - 5'(luma_init != 5'd0) + 5'(return_luma);
       end
-      if (chroma_init != 4'd0) begin
-        chroma_init <= chroma_init - 4'd1;
+      if (chroma_init != 4'd0 || return_chroma) begin
+        chroma_init <= chroma_init - 4'(chroma_init != 4'd0) + 4'(return_chroma);
       end
       credit_luma <= (luma_init != 5'd0) || luma_go;
       credit_chroma <= (chroma_init != 4'd0) || chroma_go;
