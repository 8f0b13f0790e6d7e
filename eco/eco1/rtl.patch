--- a/rtl/rfa_framer.sv
+++ b/rtl/rfa_framer.sv
@@ -50,7 +50,7 @@
   assign acquire = !locked && cfg_enable && hunt_valid && hunt_match;
   assign check = locked && started && hunt_valid && at_first_row;
   assign miss = check && !hunt_zero_match;
-  assign miss_loss = miss && ({1'b0, miss_count} + 4'd1 >= {1'b0, cfg_miss_limit});
+  assign miss_loss = miss && cfg_miss_limit != 3'd0 && ({1'b0, miss_count} + 4'd1 >= {1'b0, cfg_miss_limit});
   assign signal_loss = locked && !cmp_valid && (gap_count == GAP_BITS'(LOS_LIMIT - 1));
   assign release_lock = locked && (!cfg_enable || miss_loss || signal_loss);
   assign send = locked && started && hunt_data_valid && !at_faw && !release_lock;
--- a/rtl/rfa_pkg.sv
+++ b/rtl/rfa_pkg.sv
@@ -55,7 +55,7 @@
   localparam logic [11:0] ADDR_IDLE_INSERTED = 12'h020;
   localparam logic [11:0] ADDR_UNDERRUN = 12'h024;
 
-  localparam logic [31:0] ID_VALUE = 32'h5b7a_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5b7a_0101;
 
   // Control register reset values
   localparam logic CONTROL_ENABLE = 1'b1;
