// Client FIFO

module rfa_cli_fifo
  import rfa_pkg::*;
(
  // Write side, line clock
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_reader_ready,
  input  logic         pair_valid,
  input  logic [513:0] pair_data,
  output logic [2:0]   fifo_view,
  output logic         wr_clear,
  output logic         wr_ready,
  output logic         ev_overflow,

  // Read side, client clock
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  input  logic         rd_writer_ready,
  input  logic         rd_locked,
  output logic         rd_ready,
  output logic         cli_valid,
  output logic [513:0] cli_data,
  output logic         ev_idle_inserted,
  output logic         ev_underrun
);

  localparam int CLEAR_EXTENSION = 15;

  // Step a Johnson code
  function automatic logic [5:0] johnson_next(input logic [5:0] code);
    return {code[4:0], ~code[5]};
  endfunction

  // Decode the entry a Johnson code points at, one-hot
  function automatic logic [FIFO_ENTRIES-1:0] johnson_entry(input logic [5:0] code);
    logic [FIFO_ENTRIES-1:0] entry;
    entry[0] = code[0] == code[5];
    for (int i = 1; i < FIFO_ENTRIES; i++) begin
      entry[i] = code[i] != code[i - 1];
    end
    return entry;
  endfunction

  // Find whether a block ends a packet. IDLE_BLOCK needs no compare of its
  // own, because its last sub-block is an idle control type.
  function automatic logic ends_packet(input logic [8:0] header, input logic [7:0] last_type);
    logic last_control;
    logic terminal;
    last_control = !header[0] && !header[4];
    if (header[3:1] == 3'b111) begin
      case (header[8:5])
        4'h1, 4'h2, 4'h4, 4'h7, 4'h9, 4'ha, 4'hb, 4'hc, 4'he, 4'hf: terminal = 1'b1;
        default: terminal = 1'b0;
      endcase
    end else begin
      case (last_type)
        8'h87, 8'h99, 8'haa, 8'hb4, 8'hcc, 8'hd2, 8'he1, 8'hff, 8'h1e, 8'h4b: terminal = 1'b1;
        default: terminal = 1'b0;
      endcase
    end
    return last_control && terminal;
  endfunction

  // Entries
  logic [FIFO_ENTRIES-1:0][513:0] entry_data;

  // Write side
  logic [5:0]              wr_ptr;
  logic [5:0]              wr_rd_ptr;
  logic [FIFO_ENTRIES-1:0] wr_entry;
  logic                    wr_full;
  logic                    wr_open;
  logic [1:0]              wr_settle;
  logic                    wr_answered;
  logic [3:0]              wr_clear_count;
  logic                    wr_accept;
  logic [5:0]              wr_distance;
  logic [2:0]              wr_fill;
  logic [2:0]              wr_view_next;

  // Read side
  logic [5:0]              rd_ptr;
  logic [5:0]              rd_wr_ptr;
  logic [FIFO_ENTRIES-1:0] rd_entry;
  logic                    rd_hold;
  logic [1:0]              rd_settle;
  logic                    rd_writer_cleared;
  logic                    rd_empty;
  logic                    rd_take;
  logic                    rd_insert;
  logic                    rd_underrun;
  logic                    last_ended;
  logic [513:0]            rd_entry_data;

  // Synchronize the read pointer into the write clock
  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_sync_rd_ptr
    rfa_sync #(
      .RESET_VALUE(1'b0)
    ) u_sync (
      .clk  (wr_clk),
      .rst_n(wr_rst_n),
      .d    (rd_ptr[bit_index]),
      .q    (wr_rd_ptr[bit_index])
    );
  end

  // Synchronize the write pointer into the read clock
  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_sync_wr_ptr
    rfa_sync #(
      .RESET_VALUE(1'b0)
    ) u_sync (
      .clk  (rd_clk),
      .rst_n(rd_rst_n),
      .d    (wr_ptr[bit_index]),
      .q    (rd_wr_ptr[bit_index])
    );
  end

  // Synchronize the writer's clear flag into the read clock
  rfa_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync_wr_clear (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (wr_clear),
    .q    (rd_writer_cleared)
  );

  // Accept a pair unless the writer sees six entries. State s + 6 of a
  // Johnson code is the complement of state s, so full is a bitwise compare.
  assign wr_full = wr_ptr == ~wr_rd_ptr;
  assign wr_open = wr_ready && wr_reader_ready && (wr_clear_count == 4'd0);
  assign wr_accept = pair_valid && wr_open && !wr_full;
  assign wr_entry = johnson_entry(wr_ptr);

  always_ff @(posedge wr_clk) begin
    for (int i = 0; i < FIFO_ENTRIES; i++) begin
      if (wr_accept && wr_entry[i]) begin
        entry_data[i] <= pair_data;
      end
    end
  end

  // Count the fill as the writer sees it, including this cycle's write.
  // Johnson states d apart differ in exactly d bits for d up to 6.
  assign wr_distance = wr_ptr ^ wr_rd_ptr;

  always_comb begin
    wr_fill = '0;
    for (int i = 0; i < 6; i++) begin
      wr_fill = wr_fill + {2'd0, wr_distance[i]};
    end
    wr_view_next = wr_open ? wr_fill + {2'd0, wr_accept} : 3'd0;
  end

  // Keep the write side cleared for 15 more cycles once the reader is ready
  // again, so the first pairs after a client reset meet settled pointers.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || !wr_reader_ready) begin
      wr_clear_count <= 4'(CLEAR_EXTENSION);
    end else if (wr_clear_count != 4'd0) begin
      wr_clear_count <= wr_clear_count - 4'd1;
    end
  end

  // Hold the writer after a line reset until the reader has answered it.
  // The reader clears its pointer and drops its ready flag while it sees the
  // writer not ready, so a line reset reaches the read side even when it
  // falls entirely inside a stop of the client clock. A read pointer that
  // merely happens to be at the cleared state is no answer, so the writer
  // waits for the reader's flag to fall first. Two settling cycles keep the
  // reset value of the synchronizers from passing for either.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_ready <= 1'b0;
      wr_settle <= 2'd0;
      wr_answered <= 1'b0;
    end else if (!wr_ready) begin
      if (wr_settle != 2'd2) begin
        wr_settle <= wr_settle + 2'd1;
      end else if (!wr_answered) begin
        wr_answered <= !wr_reader_ready;
      end else if (wr_rd_ptr == 6'd0) begin
        wr_ready <= 1'b1;
      end
    end
  end

  // Advance the write pointer, cleared by either reset
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_ptr <= 6'd0;
      fifo_view <= 3'd0;
      wr_clear <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      if (!wr_open) begin
        wr_ptr <= 6'd0;
      end else if (wr_accept) begin
        wr_ptr <= johnson_next(wr_ptr);
      end
      fifo_view <= wr_view_next;
      wr_clear <= !wr_reader_ready && (wr_ptr == 6'd0) && (wr_rd_ptr == 6'd0);
      ev_overflow <= pair_valid && wr_open && wr_full;
    end
  end

  // Select the entry at the read pointer. Only the read pointer and the
  // synchronized write pointer qualify this data across the clocks.
  assign rd_entry = johnson_entry(rd_ptr);

  always_comb begin
    rd_entry_data = '0;
    for (int i = 0; i < FIFO_ENTRIES; i++) begin
      rd_entry_data = rd_entry_data | (entry_data[i] & {514{rd_entry[i]}});
    end
  end

  // Choose between an entry, an inserted idle pair and an empty cycle
  assign rd_empty = rd_ptr == rd_wr_ptr;
  assign rd_take = !rd_hold && !rd_empty;
  assign rd_insert = !rd_hold && rd_empty && rd_locked && last_ended;
  assign rd_underrun = !rd_hold && rd_empty && rd_locked && !last_ended;

  // Hold the reader after a reset until the writer has answered it. A
  // running writer passes through the cleared pointer state every twelve
  // pairs, so that state alone is no answer: the reader waits for the
  // writer's clear flag, which rises only while the writer sees the reader
  // not ready and holds its pointer cleared. Two settling cycles keep the
  // reset value of the synchronizers from passing for either.
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || !rd_writer_ready) begin
      rd_ptr <= 6'd0;
      rd_hold <= 1'b1;
      rd_ready <= 1'b0;
      rd_settle <= 2'd0;
      last_ended <= 1'b1;
      cli_valid <= 1'b0;
      ev_idle_inserted <= 1'b0;
      ev_underrun <= 1'b0;
    end else begin
      if (rd_hold) begin
        if (rd_settle != 2'd2) begin
          rd_settle <= rd_settle + 2'd1;
        end else if (rd_writer_cleared && rd_wr_ptr == 6'd0) begin
          rd_hold <= 1'b0;
          rd_ready <= 1'b1;
        end
      end
      if (rd_take) begin
        rd_ptr <= johnson_next(rd_ptr);
        last_ended <= ends_packet(rd_entry_data[CODE_BITS +: 9], rd_entry_data[CODE_BITS + 193 +: 8]);
      end else if (!rd_locked) begin
        // A packet cut off by a lock loss never ends, so an empty FIFO
        // while unlocked starts the next lock between packets.
        last_ended <= 1'b1;
      end
      cli_valid <= rd_take || rd_insert;
      ev_idle_inserted <= rd_insert;
      ev_underrun <= rd_underrun;
    end
  end

  // Register the client data, an idle pair when no entry is taken
  always_ff @(posedge rd_clk) begin
    cli_data <= rd_take ? rd_entry_data : {IDLE_BLOCK, IDLE_BLOCK};
  end

endmodule
