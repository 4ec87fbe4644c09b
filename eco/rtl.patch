--- a/rtl/parula_tsf.sv
+++ b/rtl/parula_tsf.sv
@@ -187,6 +187,7 @@
   tsf_top_mask_writer u_mask_writer (
     .clk           (clk),
     .rst_n         (core_rst_n),
+    .bus_rst_n     (bus_rst_n),
     .scan_en       (scan_en),
     .load          (mask_load),
     .load_row      (mask_load_row),
--- a/rtl/tsf_top_mask_writer.sv
+++ b/rtl/tsf_top_mask_writer.sv
@@ -4,6 +4,7 @@
 (
   input  logic clk,
   input  logic rst_n,
+  input  logic bus_rst_n,
   input  logic scan_en,
 
   input  logic load,
@@ -23,8 +24,12 @@
   logic row_clk;
 
   // Slices still to answer
+  // A held row outlives a core reset alone, since its MASK_WRITE was already answered OKAY, and
+  // the slices write it in their first write window after the reset. Only both resets together,
+  // as at power-on, empty the unit. The AXI reset register alone must not, because an AXI reset
+  // keeps the core's state.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n && !bus_rst_n) begin
       waiting <= '0;
     end else if (load) begin
       waiting <= load_enable;
