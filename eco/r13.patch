diff --git a/rtl/orc_compare.sv b/rtl/orc_compare.sv
index 438f236..f1e2600 100644
--- a/rtl/orc_compare.sv
+++ b/rtl/orc_compare.sv
@@ -34,6 +34,7 @@ module orc_compare (
   input  logic [15:0] wb_threshold,
   input  logic        wb_fail,
   output logic        wb_ready,
+  output logic        thr_write,
 
   // Register bus
   input  logic        bus_req,
@@ -400,6 +401,8 @@ module orc_compare (
     end
   end
 
+  assign thr_write = thr_we;
+
   orc_sram_256x64 u_thr (
     .clk     (clk),
     .scan_en (scan_en),
diff --git a/rtl/orc_movelog.sv b/rtl/orc_movelog.sv
index 157f6d8..c310c84 100644
--- a/rtl/orc_movelog.sv
+++ b/rtl/orc_movelog.sv
@@ -21,6 +21,9 @@ module orc_movelog (
   input  logic [31:0]      pr_dst,
   input  logic [5:0]       pr_unfilled,
 
+  // Threshold table write enable
+  input  logic             thr_write,
+
   // Move stream
   output logic [63:0]      m_move_tdata,
   output logic             m_move_tvalid,
@@ -196,6 +199,22 @@ module orc_movelog (
     end
   end
 
+  // Threshold change flag
+  // A write in the cycle that a status word is taken is reported in that
+  // word, so the flag starts again at 0.
+  logic thresholds_changed;
+  logic changed_seen;
+
+  assign changed_seen = thresholds_changed | thr_write;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      thresholds_changed <= 1'b0;
+    end else begin
+      thresholds_changed <= changed_seen & ~status_go;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Output register
   // ---------------------------------------------------------------------------
@@ -222,7 +241,7 @@ module orc_movelog (
 
   always_comb begin
     if (head_end) begin
-      next_low  = {3'b000, head_no_ref, head_error, head_frame};
+      next_low  = {2'b00, changed_seen, head_no_ref, head_error, head_frame};
       next_kind = 2'b00;
       next_high = {frame_losses, 5'b00000, frame_unfilled};
     end else begin
diff --git a/rtl/orc_revision.sv b/rtl/orc_revision.sv
index f7a5eff..9f04898 100644
--- a/rtl/orc_revision.sv
+++ b/rtl/orc_revision.sv
@@ -11,24 +11,24 @@ module orc_revision (
   // drawn to exactly one of them. A metal change steps the revision by
   // moving a bit's net to the other cell of its pair, so both cells stay in
   // the base layers and the idle one keeps its output open. The wiring
-  // below gives revision 0x01.
+  // below gives revision 0x02.
 
   // Bit 0
   sg13g2_tiehi u_bit0_high (
-    .L_HI (revision[0])
+    .L_HI ()
   );
 
   sg13g2_tielo u_bit0_low (
-    .L_LO ()
+    .L_LO (revision[0])
   );
 
   // Bit 1
   sg13g2_tiehi u_bit1_high (
-    .L_HI ()
+    .L_HI (revision[1])
   );
 
   sg13g2_tielo u_bit1_low (
-    .L_LO (revision[1])
+    .L_LO ()
   );
 
   // Bit 2
diff --git a/rtl/orc_top.sv b/rtl/orc_top.sv
index 070adec..6e5e5b3 100644
--- a/rtl/orc_top.sv
+++ b/rtl/orc_top.sv
@@ -143,6 +143,7 @@ module orc_top (
   logic [15:0]       wb_threshold;
   logic              wb_fail;
   logic              wb_ready;
+  logic              thr_write;
   logic              st_clearing;
   logic [7:0]        st_hist_frames;
 
@@ -324,6 +325,7 @@ module orc_top (
     .wb_threshold   (wb_threshold),
     .wb_fail        (wb_fail),
     .wb_ready       (wb_ready),
+    .thr_write      (thr_write),
     .bus_req        (cmp_bus_req),
     .bus_addr       (bus_addr),
     .bus_write      (bus_write),
@@ -400,6 +402,7 @@ module orc_top (
     .pr_move_kind  (pr_move_kind),
     .pr_dst        (pr_dst),
     .pr_unfilled   (pr_unfilled),
+    .thr_write     (thr_write),
     .m_move_tdata  (m_move_tdata),
     .m_move_tvalid (m_move_tvalid),
     .m_move_tlast  (m_move_tlast),
