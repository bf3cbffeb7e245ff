diff -ruN a/rtl/ilr_packer.sv b/rtl/ilr_packer.sv
--- a/rtl/ilr_packer.sv	2026-12-25 23:14:36.307597151 +0000
+++ b/rtl/ilr_packer.sv	2026-12-25 23:14:40.429023659 +0000
@@ -79,7 +79,7 @@
   logic [9:0]  cb_count;
   logic [9:0]  cr_count;
   logic        chroma_from_cb;
-  logic signed [4:0] drop_lead;
+  logic signed [11:0] drop_lead;
   cfg_t        base_cfg;
 
   // ring of physical rows
@@ -277,16 +277,16 @@
   // rows past the height or before the first picture start are dropped, so
   // the dropped rows alone tell which half opens an index: a Cb row when
   // the count is not negative, a Cr row when it is not positive. The count
-  // wraps, so it is exact while either half leads by at most 15.
+  // has 12 bits, so it is exact while either half leads by at most 2047.
   assign return_chroma = (drop_cb && drop_lead >= 0) || (drop_cr && drop_lead <= 0);
 
   always_ff @(posedge clk) begin
     if (rst || pic_grant) begin
       drop_lead <= '0;
     end else if (drop_cb) begin
-      drop_lead <= drop_lead + 5'sd1;
+      drop_lead <= drop_lead + 12'sd1;
     end else if (drop_cr) begin
-      drop_lead <= drop_lead - 5'sd1;
+      drop_lead <= drop_lead - 12'sd1;
     end
   end
 
