diff -ruN a/tb/rgbw_demosaic_tb.sv b/tb/rgbw_demosaic_tb.sv
--- a/tb/rgbw_demosaic_tb.sv
+++ b/tb/rgbw_demosaic_tb.sv
@@ -80,7 +80,7 @@
   logic [7:0]  scan_in   = 8'd0;
   logic [7:0]  scan_out;
 
-  rgbw_demosaic dut (
+  rgbw_demosaic_hr dut (
     .clk            (clk),
     .axil_clk       (axil_clk),
     .rst_n          (rst_n),
@@ -1001,7 +1001,7 @@
     check_frames_done();
     if (failed)
       return;
-    if (test_name == "workload") begin
+    if (test_name == "workload" || test_name == "hr_workload") begin
       print_figures();
       if (failed)
         return;
