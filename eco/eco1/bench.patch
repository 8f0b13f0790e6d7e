--- a/tb/rfa_tb.sv
+++ b/tb/rfa_tb.sv
@@ -1816,6 +1816,54 @@
     check(moved == 0, $sformatf("every output holds for 200 client cycles in shift mode with scan_clk stopped (%0d changes)", moved));
   endtask
 
+  // Miss-limit-zero run
+  task automatic run_miss_zero();
+    localparam int MISSES = 10;
+    longint cycles;
+    int frame;
+
+    power_up();
+    reg_write(ADDR_CONTROL, control_value(1'b1, 8, 0));
+    reg_expect(ADDR_CONTROL, control_value(1'b1, 8, 0), "CONTROL with miss_limit 0");
+    start_line(9, 2, 0);
+    expected_first_frame = 1;
+    wait_lock(2 * FRAME_CYCLES, "lock at miss_limit 0", cycles);
+
+    // Fail more FAW checks in a row than the miss count holds
+    frame = next_faw_frame();
+    for (int f = frame; f < frame + MISSES; f++) line_source.faw_errors[f] = 128;
+    for (int miss = 1; miss <= MISSES; miss++) begin
+      wait_faw(frame + miss - 1);
+      wait_lines(LOCK_LATENCY);
+      expect_status(STATUS_RUNNING, miss_ends_lock(miss, 0) ? STATUS_INGRESS : STATUS_RUNNING,
+                    $sformatf("after failed FAW check %0d of %0d at miss_limit 0", miss, MISSES));
+      reg_expect(ADDR_FAW_MISS, 32'(miss), $sformatf("FAW_MISS after %0d failed checks", miss));
+    end
+    reg_expect(ADDR_LOCK_LOSS, 32'h0, "LOCK_LOSS after the failed checks");
+    check(dec_alignments == 1 && row_checker.rows > FRAME_ROWS,
+          $sformatf("decoder output kept its frame through the misses (%0d rows, %0d starts)", row_checker.rows, dec_alignments));
+
+    // Stop the line, so loss of signal ends lock
+    line_send = 1'b0;
+    expect_dec_restart(line_cycle + LOS_LIMIT, 2 * FRAME_CYCLES);
+    wait_lines(LOS_LIMIT + 100);
+    wait_status(STATUS_RUNNING, STATUS_INGRESS, 300, "lock lost to loss of signal", cycles);
+    reg_expect(ADDR_LOCK_LOSS, 32'd1, "LOCK_LOSS after the loss of signal");
+    reg_expect(ADDR_FAW_MISS, 32'(MISSES), "FAW_MISS after the loss of signal");
+  endtask
+
+  // ID run
+  task automatic run_id();
+    logic [31:0] data;
+    bit error;
+    int waits;
+
+    power_up();
+    apb_access(1'b0, ADDR_ID, 32'h0, data, error, waits);
+    check(!error && waits == 0 && data === MODEL_ID,
+          $sformatf("ID reads %h with pslverr %0d after %0d waits (expected %h)", data, error, waits, MODEL_ID));
+  endtask
+
   // Run selection
   initial begin
     longint cycles;
@@ -1919,6 +1967,8 @@
       "reset_cli": watchdog_ns = 45000.0;
       "reset_apb": watchdog_ns = 16000.0;
       "regs": watchdog_ns = 20000.0;
+      "miss_zero": watchdog_ns = 30000.0;
+      "id": watchdog_ns = 2000.0;
       default: watchdog_ns = 1000.0;
     endcase
     watchdog_ns = watchdog_ns * period_ns;
@@ -1936,6 +1986,8 @@
       "reset_cli": run_reset_cli();
       "reset_apb": run_reset_apb();
       "regs": run_regs();
+      "miss_zero": run_miss_zero();
+      "id": run_id();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
 
--- a/model/rfa_model_pkg.sv
+++ b/model/rfa_model_pkg.sv
@@ -14,6 +14,9 @@
   localparam int FAW_BITS = 128;
   localparam int FAW_SYMBOLS = 16;
 
+  // Revision 1, with the metal revision in the lowest byte of ID
+  localparam logic [31:0] MODEL_ID = 32'h5b7a_0101;
+
   // Terminate, idle and ordered-set types that end a packet
   localparam logic [7:0] END_TYPES [10] = '{8'h87, 8'h99, 8'haa, 8'hb4, 8'hcc, 8'hd2, 8'he1, 8'hff, 8'h1e, 8'h4b};
   localparam logic [7:0] TERMINATE_TYPES [8] = '{8'h87, 8'h99, 8'haa, 8'hb4, 8'hcc, 8'hd2, 8'he1, 8'hff};
@@ -70,6 +73,11 @@
     endfunction
   endclass
 
+  // Whether a failed FAW check ends lock after this many misses in a row. A miss_limit of 0 never does.
+  function automatic bit miss_ends_lock(int misses, int miss_limit);
+    return miss_limit != 0 && misses >= miss_limit;
+  endfunction
+
   // Original rows before the interleaver, one per row slot
   function automatic block_t original_block(longint unsigned seed, longint slot, int lane);
     return {hash3(seed, 64'd1, slot, 2 * lane + 1), hash3(seed, 64'd1, slot, 2 * lane)};
