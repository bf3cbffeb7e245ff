diff -ru a/rtl/ilr.sv b/rtl/ilr.sv
--- a/rtl/ilr.sv	2026-12-24 17:03:58.668358350 +0000
+++ b/rtl/ilr.sv	2026-12-24 17:04:15.461908554 +0000
@@ -78,12 +78,12 @@
   logic [1:0]  commit_flags;
   logic        handshake_busy;
   logic        status_busy;
-  logic [3:0]  status_errors;
+  logic [4:0]  status_errors;
   logic        cfg_pending_valid;
   cfg_t        cfg_pending;
   logic        cfg_take;
   logic        err_clear;
-  logic [3:0]  err_flags;
+  logic [4:0]  err_flags;
 
   // base side
   logic        pic_request;
@@ -135,6 +135,7 @@
   logic        head_ctx [2];
   logic [8:0]  head_band [2];
   logic        head_zero [2];
+  logic        block_zero [2];
   logic        accept [2];
   logic        err_request [2];
   logic        err_chroma_height [2];
@@ -253,15 +254,18 @@
 
   // collect sticky errors
   // A rule break in the cycle of a clear is kept, so that no error is lost.
+  // The ERR_BAND pulse of an accepted request comes two cycles after the
+  // accept, when the scheduler already holds the zero flag of its block.
   always_ff @(posedge core_clk) begin
     if (core_rst[0]) begin
       err_flags <= '0;
     end else begin
-      err_flags <= (err_clear ? 4'd0 : err_flags) |
-                   ((4'(err_chroma_height[0] || err_chroma_height[1])) << ERR_CHROMA_HEIGHT) |
-                   ((4'(err_band[0] || err_band[1])) << ERR_BAND) |
-                   ((4'(err_base_row)) << ERR_BASE_ROW) |
-                   ((4'(err_request[0] || err_request[1])) << ERR_REQUEST);
+      err_flags <= (err_clear ? 5'd0 : err_flags) |
+                   ((5'(err_chroma_height[0] || err_chroma_height[1])) << ERR_CHROMA_HEIGHT) |
+                   ((5'(err_band[0] || err_band[1])) << ERR_BAND) |
+                   ((5'(err_base_row)) << ERR_BASE_ROW) |
+                   ((5'(err_request[0] || err_request[1])) << ERR_REQUEST) |
+                   ((5'((err_band[0] && block_zero[0]) || (err_band[1] && block_zero[1]))) << ERR_ZERO);
     end
   end
 
@@ -463,6 +467,7 @@
     .block_busy      (block_busy),
     .block_ctx       (block_ctx),
     .block_band      (block_band),
+    .block_zero      (block_zero),
     .walk_start      (walk_start),
     .walk            (walk),
     .walk_zero       (walk_zero)
diff -ru a/rtl/ilr_ahb.sv b/rtl/ilr_ahb.sv
--- a/rtl/ilr_ahb.sv	2026-12-24 17:03:58.665542039 +0000
+++ b/rtl/ilr_ahb.sv	2026-12-24 17:04:11.494953451 +0000
@@ -25,7 +25,7 @@
   output logic [1:0]  commit_flags,
   input  logic        handshake_busy,
   input  logic        status_busy,
-  input  logic [3:0]  status_errors
+  input  logic [4:0]  status_errors
 );
 
   localparam logic [2:0] INDEX_CTRL = 3'd0;
@@ -155,7 +155,7 @@
       INDEX_BASE_SIZE: read_value = {5'd0, height_next, 5'd0, width_next};
       INDEX_SCALE: read_value = scale_next;
       INDEX_OFFSET: read_value = offset_next;
-      INDEX_STATUS: read_value = {20'd0, status_errors, 7'd0, status_busy || commit_valid};
+      INDEX_STATUS: read_value = {19'd0, status_errors, 7'd0, status_busy || commit_valid};
       INDEX_ID: read_value = {ID_CODE, 8'(LANES)};
       default: read_value = '0;
     endcase
diff -ru a/rtl/ilr_cdc.sv b/rtl/ilr_cdc.sv
--- a/rtl/ilr_cdc.sv	2026-12-24 17:03:58.666064709 +0000
+++ b/rtl/ilr_cdc.sv	2026-12-24 17:04:11.493330879 +0000
@@ -14,7 +14,7 @@
   input  cfg_t       cfg,
   output logic       handshake_busy,
   output logic       status_busy,
-  output logic [3:0] status_errors,
+  output logic [4:0] status_errors,
 
   input  logic       core_clk,
   input  logic       core_rst,
@@ -24,7 +24,7 @@
   output cfg_t       cfg_pending,
   input  logic       cfg_take,
   output logic       err_clear,
-  input  logic [3:0] err_flags
+  input  logic [4:0] err_flags
 );
 
   logic       shadow_clk;
@@ -77,10 +77,12 @@
   end
 
   // acknowledge and status from the core domain
-  ilr_sync #(.WIDTH(6)) u_sync_status (
+  // ERR_ZERO takes the synchronizer's top bit, so that the bits below keep
+  // their places.
+  ilr_sync #(.WIDTH(7)) u_sync_status (
     .clk (hclk),
-    .d   ({request_seen, cfg_pending_valid, err_flags}),
-    .q   ({ack_sync, pending_sync, status_errors})
+    .d   ({err_flags[4], request_seen, cfg_pending_valid, err_flags[3:0]}),
+    .q   ({status_errors[4], ack_sync, pending_sync, status_errors[3:0]})
   );
 
   always_ff @(posedge hclk) begin
diff -ru a/rtl/ilr_pkg.sv b/rtl/ilr_pkg.sv
--- a/rtl/ilr_pkg.sv	2026-12-24 17:03:58.667361240 +0000
+++ b/rtl/ilr_pkg.sv	2026-12-24 17:04:15.463325641 +0000
@@ -24,11 +24,12 @@
   localparam logic [1:0] PLANE_CB = 2'd1;
   localparam logic [1:0] PLANE_CR = 2'd2;
 
-  // sticky error bits, as in STATUS[11:8]
+  // sticky error bits, as in STATUS[12:8]
   localparam int ERR_CHROMA_HEIGHT = 0;
   localparam int ERR_BAND = 1;
   localparam int ERR_BASE_ROW = 2;
   localparam int ERR_REQUEST = 3;
+  localparam int ERR_ZERO = 4;
 
   // one committed configuration
   typedef struct packed {
diff -ru a/rtl/ilr_sched.sv b/rtl/ilr_sched.sv
--- a/rtl/ilr_sched.sv	2026-12-24 17:03:58.667740521 +0000
+++ b/rtl/ilr_sched.sv	2026-12-24 17:04:05.662702169 +0000
@@ -38,6 +38,7 @@
   output logic        block_busy [2],
   output logic        block_ctx [2],
   output logic [8:0]  block_band [2],
+  output logic        block_zero [2],
 
   output logic        walk_start,
   output walk_t       walk,
@@ -69,7 +70,6 @@
   logic [4:0]  block_rows [2];
   logic [1:0]  block_plane [2];
   logic [4:0]  tail_count [2];
-  logic        block_zero [2];
 
   cfg_t        cfg;
   logic        luma;
