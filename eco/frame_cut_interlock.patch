Read-before-clear interlock of FRAME_CUT for the metal fix revision; make applies it to a copy of rtl/
--- a/rtl/lbuf_regs.sv
+++ b/rtl/lbuf_regs.sv
@@ -54,6 +54,8 @@
   logic [2:0]  overflow_clear;
   logic        cut_clear;
   logic [15:0] cut_count;
+  logic        cut_read;
+  logic        cut_seen;
   logic [`LBUF_ADDRESS_BITS:0] width_value;
   logic        width_legal;
   logic [`LBUF_ADDRESS_BITS:0] held_width;
@@ -168,7 +170,10 @@
   end
 
   // Record frame cuts as the load side reaches them, a new report winning over its clear
-  assign cut_clear = write_access && held_select[6] && held_data[0];
+  // A clear acts only after a read has returned the pending report. A clear repeated after
+  // a register reset then cannot remove a later report that the host has not read.
+  assign cut_read = access && !held_write && held_select[6] && cut_pending;
+  assign cut_clear = write_access && held_select[6] && held_data[0] && cut_seen;
 
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
@@ -182,6 +187,15 @@
     end
   end
 
+  // Mark the pending report as read, a new report winning over the read
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      cut_seen <= 1'b0;
+    end else begin
+      cut_seen <= (cut_seen || cut_read) && !cut_report;
+    end
+  end
+
   // Hold read data for the register clock
   always_comb begin
     read_value = 32'd0;
