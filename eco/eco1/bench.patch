--- a/tb/rfa_tb.sv
+++ b/tb/rfa_tb.sv
@@ -113,6 +113,7 @@
   // phase steps are even numbers of ps, so client edges stay on odd ps and never meet another edge.
   real period_ns;
   int line_half_ps = 500;
+  int line_extra_ps = 0;
   int apb_half_ps = 5000;
   int cli_high_ps = 625;
   int cli_low_ps = 625;
@@ -206,7 +207,7 @@
   initial begin
     wait (clocks_ready);
     forever begin
-      #(line_half_ps * 1ps);
+      #((clk_line ? line_half_ps + line_extra_ps : line_half_ps) * 1ps);
       if (line_clock_on || clk_line) clk_line = ~clk_line;
     end
   end
@@ -1036,7 +1037,7 @@
     end
     while (return_frames < 3) @(line_tick);
     client_accounting(1'b1);
-    if (cli_high_ps + cli_low_ps > 2 * line_half_ps * 5 / 4) run_overflow();
+    if (cli_high_ps + cli_low_ps > (2 * line_half_ps + line_extra_ps) * 5 / 4) run_overflow();
   endtask
 
   // Overflow a slow client with packets that have no idle between them
@@ -1816,6 +1817,147 @@
     check(moved == 0, $sformatf("every output holds for 200 client cycles in shift mode with scan_clk stopped (%0d changes)", moved));
   endtask
 
+  // Read ID in one transfer without wait states
+  task automatic expect_id();
+    logic [31:0] data;
+    bit error;
+    int waits;
+    apb_access(1'b0, ADDR_ID, 32'h0, data, error, waits);
+    check(!error && waits == 0 && data === MODEL_ID,
+          $sformatf("ID reads %h with pslverr %0d after %0d waits (expected %h)", data, error, waits, MODEL_ID));
+  endtask
+
+  // Fail FAW checks in a row from the next frame, and check lock and the counters after each.
+  // With raise_after above 0, miss_limit is written to raise_to after that many failed checks.
+  task automatic fail_checks(input int misses, input int miss_limit, input int raise_after, input int raise_to,
+                             input string what, inout int faw_misses, inout int lock_losses);
+    longint cycles;
+    longint quiet_from;
+    int frame;
+    bit ends;
+    bit lost;
+
+    frame = next_faw_frame();
+    for (int f = frame; f < frame + misses; f++) line_source.faw_errors[f] = 128;
+    note($sformatf("%s: FAWs of frames %0d to %0d fail", what, frame, frame + misses - 1));
+    lost = 1'b0;
+    for (int miss = 1; miss <= misses; miss++) begin
+      wait_faw(frame + miss - 1);
+      ends = miss_ends_lock(miss, miss_limit);
+      wait_lines(LOCK_LATENCY);
+      expect_status(STATUS_RUNNING, ends ? STATUS_INGRESS : STATUS_RUNNING,
+                    $sformatf("%s: after failed FAW check %0d of %0d", what, miss, misses));
+      faw_misses++;
+      reg_expect(ADDR_FAW_MISS, 32'(faw_misses), $sformatf("%s: FAW_MISS after %0d failed checks", what, miss));
+
+      // Check the output stop only after STATUS, so that a lock kept by mistake fails on STATUS first
+      // and not on a flood of decoder rows
+      if (ends) begin
+        quiet_from = faw_cycle[frame + miss - 1] + 32;
+        check(dec_last_valid_cycle < quiet_from,
+              $sformatf("%s: dec_out_valid low from 32 cycles after the FAW (last row in line cycle %0d, FAW in %0d)",
+                        what, dec_last_valid_cycle, quiet_from - 32));
+        expect_dec_restart(line_cycle + 1, quiet_from + 900 - line_cycle - 1);
+        lost = 1'b1;
+        lock_losses++;
+        break;
+      end
+
+      // Change the limit between two checks
+      if (miss == raise_after) begin
+        reg_write(ADDR_CONTROL, control_value(1'b1, 8, raise_to));
+        expect_status(STATUS_RUNNING, STATUS_RUNNING, $sformatf("%s: locked after the write of miss_limit %0d", what, raise_to));
+        check(faws_seen == frame + miss, $sformatf("%s: miss_limit %0d written before the FAW of frame %0d", what, raise_to, frame + miss));
+        miss_limit = raise_to;
+      end
+    end
+    reg_expect(ADDR_LOCK_LOSS, 32'(lock_losses), $sformatf("%s: LOCK_LOSS after the failed checks", what));
+    if (lost) wait_lock(HUNT_BOUND, $sformatf("%s: lock again", what), cycles);
+  endtask
+
+  // Miss-limit-zero run
+  task automatic run_miss_zero();
+    localparam int MISSES = 10;
+    longint cycles;
+    longint done;
+    int faw_misses;
+    int lock_losses;
+
+    power_up();
+    expect_id();
+    reg_write(ADDR_CONTROL, control_value(1'b1, 8, 0));
+    reg_expect(ADDR_CONTROL, control_value(1'b1, 8, 0), "CONTROL with miss_limit 0");
+    start_line(9, 2, 0);
+    expected_first_frame = 1;
+    wait_lock(2 * FRAME_CYCLES, "lock at miss_limit 0", cycles);
+
+    // Fail more FAW checks in a row than the miss count holds
+    faw_misses = 0;
+    lock_losses = 0;
+    fail_checks(MISSES, 0, 0, 0, "miss_limit 0", faw_misses, lock_losses);
+    check(dec_alignments == 1 && row_checker.rows > FRAME_ROWS,
+          $sformatf("decoder output kept its frame through the misses (%0d rows, %0d starts)", row_checker.rows, dec_alignments));
+
+    // Clear enable, which ends lock without counting a loss
+    reg_write(ADDR_CONTROL, control_value(1'b0, 8, 0));
+    done = line_cycle;
+    wait_status(32'hf1, 32'h0, 300, "disable at miss_limit 0: hunt state and every gate closed", cycles);
+    check(dec_last_valid_cycle < done + 4,
+          $sformatf("disable at miss_limit 0: dec_out_valid low from 4 cycles after the write (last row in line cycle %0d, write done in %0d)",
+                    dec_last_valid_cycle, done));
+    expect_dec_restart(line_cycle + 1, 200);
+    reg_expect(ADDR_LOCK_LOSS, 32'h0, "LOCK_LOSS after the disable");
+    reg_expect(ADDR_FAW_MISS, 32'(MISSES), "FAW_MISS after the disable");
+
+    // Enable again and wait for rows
+    reg_write(ADDR_CONTROL, control_value(1'b1, 8, 0));
+    wait_lock(HUNT_BOUND, "lock after enable at miss_limit 0", cycles);
+    wait_dec_rows(row_checker.rows + 64, 3 * FRAME_CYCLES + 200, "rows after enable");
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
+  // Miss-limit run
+  task automatic run_miss_limit();
+    longint cycles;
+    int faw_misses;
+    int lock_losses;
+
+    power_up();
+    start_line(3, 2, 0);
+    expected_first_frame = 1;
+    wait_lock(2 * FRAME_CYCLES, "lock", cycles);
+    faw_misses = 0;
+    lock_losses = 0;
+
+    // End lock at each limit from 7 down to 1
+    for (int limit = 7; limit >= 1; limit--) begin
+      reg_write(ADDR_CONTROL, control_value(1'b1, 8, limit));
+      fail_checks(limit, limit, 0, 0, $sformatf("miss_limit %0d", limit), faw_misses, lock_losses);
+    end
+
+    // Raise the limit from 0 after 9 misses. The miss count has wrapped to 1, so the next failed
+    // check keeps lock and the one after reaches the limit.
+    reg_write(ADDR_CONTROL, control_value(1'b1, 8, 0));
+    fail_checks(11, 0, 9, 3, "miss_limit 0 then 3", faw_misses, lock_losses);
+
+    // Raise it to below the misses already counted, which ends lock at the next failed check
+    reg_write(ADDR_CONTROL, control_value(1'b1, 8, 0));
+    fail_checks(6, 0, 5, 4, "miss_limit 0 then 4", faw_misses, lock_losses);
+  endtask
+
+  // ID run
+  task automatic run_id();
+    power_up();
+    expect_id();
+  endtask
+
   // Run selection
   initial begin
     longint cycles;
@@ -1832,8 +1974,10 @@
     seed = seed ^ mix64(64'(test_name.len())) ^ {32'h5b7a, 32'(test_name.getc(0))};
     period_ns = 1.0;
     if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
-    line_half_ps = int'(500.0 * period_ns);
-    apb_half_ps = int'(5000.0 * period_ns);
+    // An odd line period in ps takes its extra ps in the high phase, and pclk stays at 10 ns
+    line_half_ps = int'($floor(500.0 * period_ns));
+    line_extra_ps = int'(1000.0 * period_ns) - 2 * line_half_ps;
+    apb_half_ps = 5000;
     ppm = 0;
     if (!$value$plusargs("cli_ppm=%d", ppm)) ppm = 0;
     half = int'(625.0 * period_ns / (1.0 + ppm * 1.0e-6));
@@ -1919,11 +2063,14 @@
       "reset_cli": watchdog_ns = 45000.0;
       "reset_apb": watchdog_ns = 16000.0;
       "regs": watchdog_ns = 20000.0;
+      "miss_zero": watchdog_ns = 40000.0;
+      "miss_limit": watchdog_ns = 90000.0;
+      "id": watchdog_ns = 2000.0;
       default: watchdog_ns = 1000.0;
     endcase
     watchdog_ns = watchdog_ns * period_ns;
     note($sformatf("run %s, clk_line %0d ps, clk_cli %0d ps, pclk %0d ps", test_name,
-                   2 * line_half_ps, cli_high_ps + cli_low_ps, 2 * apb_half_ps));
+                   2 * line_half_ps + line_extra_ps, cli_high_ps + cli_low_ps, 2 * apb_half_ps));
 
     case (test_name)
       "workload": run_workload();
@@ -1936,6 +2083,9 @@
       "reset_cli": run_reset_cli();
       "reset_apb": run_reset_apb();
       "regs": run_regs();
+      "miss_zero": run_miss_zero();
+      "miss_limit": run_miss_limit();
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
@@ -70,6 +73,13 @@
     endfunction
   endclass
 
+  // Whether a failed FAW check ends lock, given the failed checks in a row up to and including it.
+  // The miss count is 3 bits wide and wraps after 8, which shows only when miss_limit is raised from 0
+  // after misses. A miss_limit of 0 never ends lock.
+  function automatic bit miss_ends_lock(int misses, int miss_limit);
+    return miss_limit != 0 && (misses - 1) % 8 + 1 >= miss_limit;
+  endfunction
+
   // Original rows before the interleaver, one per row slot
   function automatic block_t original_block(longint unsigned seed, longint slot, int lane);
     return {hash3(seed, 64'd1, slot, 2 * lane + 1), hash3(seed, 64'd1, slot, 2 * lane)};
