--- a/rtl/rfa_cli_fifo.sv
+++ b/rtl/rfa_cli_fifo.sv
@@ -79,6 +79,7 @@
   logic [5:0]              wr_distance;
   logic [2:0]              wr_fill;
   logic [2:0]              wr_view_next;
+  logic                    wr_reader_held;
 
   // Read side
   logic [5:0]              rd_ptr;
@@ -86,6 +87,8 @@
   logic [FIFO_ENTRIES-1:0] rd_entry;
   logic                    rd_hold;
   logic [1:0]              rd_settle;
+  logic [1:0]              rd_wake;
+  logic                    rd_free;
   logic                    rd_writer_cleared;
   logic                    rd_empty;
   logic                    rd_take;
@@ -172,6 +175,10 @@
   // merely happens to be at the cleared state is no answer, so the writer
   // waits for the reader's flag to fall first. Two settling cycles keep the
   // reset value of the synchronizers from passing for either.
+  // The reader is seen not ready once those cycles have passed: it then
+  // reads no write pointer, and the writer may clear its own in one step.
+  assign wr_reader_held = (wr_settle == 2'd2) && !wr_reader_ready;
+
   always_ff @(posedge wr_clk) begin
     if (!wr_rst_n) begin
       wr_ready <= 1'b0;
@@ -182,27 +189,34 @@
         wr_settle <= wr_settle + 2'd1;
       end else if (!wr_answered) begin
         wr_answered <= !wr_reader_ready;
-      end else if (wr_rd_ptr == 6'd0) begin
+      end else if (wr_ptr == 6'd0 && wr_rd_ptr == 6'd0) begin
         wr_ready <= 1'b1;
       end
     end
   end
 
-  // Advance the write pointer, cleared by either reset
+  // Advance the write pointer. The reader reads it until it sees the writer
+  // not ready, so the pointer keeps its state through a line reset and is
+  // cleared, in one step, only while the reader is seen not ready.
   always_ff @(posedge wr_clk) begin
-    if (!wr_rst_n) begin
+    if (wr_reader_held) begin
       wr_ptr <= 6'd0;
+    end else if (wr_accept) begin
+      wr_ptr <= johnson_next(wr_ptr);
+    end
+  end
+
+  // Raise the clear flag while the writer is ready, sees the reader not
+  // ready and holds its pointer cleared: it then reads no read pointer until
+  // it sees the reader ready again
+  always_ff @(posedge wr_clk) begin
+    if (!wr_rst_n) begin
       fifo_view <= 3'd0;
       wr_clear <= 1'b0;
       ev_overflow <= 1'b0;
     end else begin
-      if (!wr_open) begin
-        wr_ptr <= 6'd0;
-      end else if (wr_accept) begin
-        wr_ptr <= johnson_next(wr_ptr);
-      end
       fifo_view <= wr_view_next;
-      wr_clear <= !wr_reader_ready && (wr_ptr == 6'd0) && (wr_rd_ptr == 6'd0);
+      wr_clear <= wr_ready && !wr_reader_ready && (wr_ptr == 6'd0);
       ev_overflow <= pair_valid && wr_open && wr_full;
     end
   end
@@ -232,7 +246,6 @@
   // reset value of the synchronizers from passing for either.
   always_ff @(posedge rd_clk) begin
     if (!rd_rst_n || !rd_writer_ready) begin
-      rd_ptr <= 6'd0;
       rd_hold <= 1'b1;
       rd_ready <= 1'b0;
       rd_settle <= 2'd0;
@@ -244,13 +257,12 @@
       if (rd_hold) begin
         if (rd_settle != 2'd2) begin
           rd_settle <= rd_settle + 2'd1;
-        end else if (rd_writer_cleared && rd_wr_ptr == 6'd0) begin
+        end else if (rd_writer_cleared && rd_wr_ptr == 6'd0 && rd_ptr == 6'd0) begin
           rd_hold <= 1'b0;
           rd_ready <= 1'b1;
         end
       end
       if (rd_take) begin
-        rd_ptr <= johnson_next(rd_ptr);
         last_ended <= ends_packet(rd_entry_data[CODE_BITS +: 9], rd_entry_data[CODE_BITS + 193 +: 8]);
       end else if (!rd_locked) begin
         // A packet cut off by a lock loss never ends, so an empty FIFO
@@ -263,6 +275,30 @@
     end
   end
 
+  // Count the first cycles after a client reset, while the synchronizers
+  // still show their reset values
+  always_ff @(posedge rd_clk) begin
+    if (!rd_rst_n) begin
+      rd_wake <= 2'd0;
+    end else if (rd_wake != 2'd2) begin
+      rd_wake <= rd_wake + 2'd1;
+    end
+  end
+
+  // The writer reads the read pointer until it sees the reader not ready, so
+  // the pointer keeps its state through a client reset. It is cleared, in
+  // one step, only while the writer reads no read pointer: while the reader
+  // sees the writer not ready, or holds and sees the writer's clear flag.
+  assign rd_free = (rd_wake == 2'd2) && (!rd_writer_ready || (rd_hold && rd_writer_cleared));
+
+  always_ff @(posedge rd_clk) begin
+    if (rd_free) begin
+      rd_ptr <= 6'd0;
+    end else if (rd_take && rd_rst_n && rd_writer_ready) begin
+      rd_ptr <= johnson_next(rd_ptr);
+    end
+  end
+
   // Register the client data, an idle pair when no entry is taken
   always_ff @(posedge rd_clk) begin
     cli_data <= rd_take ? rd_entry_data : {IDLE_BLOCK, IDLE_BLOCK};
