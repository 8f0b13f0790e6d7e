--- a/rtl/rfa_sram_256x128.sv
+++ b/rtl/rfa_sram_256x128.sv
@@ -9,11 +9,20 @@
   output logic [127:0] rdata
 );
 
-  fakeram_256x128 u_macro (
-    .rd_out (rdata),
+  fakeram_256x64 u_low (
+    .rd_out (rdata[63:0]),
     .addr_in(addr),
     .we_in  (we),
-    .wd_in  (wdata),
+    .wd_in  (wdata[63:0]),
+    .clk    (clk),
+    .ce_in  (ce)
+  );
+
+  fakeram_256x64 u_high (
+    .rd_out (rdata[127:64]),
+    .addr_in(addr),
+    .we_in  (we),
+    .wd_in  (wdata[127:64]),
     .clk    (clk),
     .ce_in  (ce)
   );
