// Frame lock and row numbering

module rfa_framer
  import rfa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_enable,
  input  logic [2:0]   cfg_miss_limit,
  input  logic         cmp_valid,
  input  logic         hunt_valid,
  input  logic         hunt_match,
  input  logic [5:0]   hunt_offset,
  input  logic         hunt_zero_match,
  input  logic         hunt_data_valid,
  input  logic [511:0] hunt_data,
  output logic         hunt_advance,
  output logic         slip_valid,
  output logic [5:0]   slip_offset,
  output logic         row_valid,
  output logic         row_sof,
  output logic [511:0] row_data,
  output logic         locked,
  output logic         ev_lock_loss,
  output logic         ev_faw_miss
);

  localparam int POSITION_BITS = $clog2(FRAME_WORDS);
  localparam int GAP_BITS = $clog2(LOS_LIMIT);

  // Frame state
  logic [POSITION_BITS-1:0] position;
  logic                     started;
  logic [2:0]               miss_count;
  logic [GAP_BITS-1:0]      gap_count;

  // Decide lock, checks and rows for the word at the hunter output
  logic at_faw;
  logic at_first_row;
  logic acquire;
  logic check;
  logic miss;
  logic miss_loss;
  logic signal_loss;
  logic release_lock;
  logic send;

  assign at_faw = position == '0;
  assign at_first_row = position == POSITION_BITS'(1);
  assign acquire = !locked && cfg_enable && hunt_valid && hunt_match;
  assign check = locked && started && hunt_valid && at_first_row;
  assign miss = check && !hunt_zero_match;
  assign miss_loss = miss && ({1'b0, miss_count} + 4'd1 >= {1'b0, cfg_miss_limit});
  assign signal_loss = locked && !cmp_valid && (gap_count == GAP_BITS'(LOS_LIMIT - 1));
  assign release_lock = locked && (!cfg_enable || miss_loss || signal_loss);
  assign send = locked && started && hunt_data_valid && !at_faw && !release_lock;

  // Lock state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      hunt_advance <= 1'b0;
      started <= 1'b0;
    end else begin
      if (acquire) begin
        locked <= 1'b1;
        started <= 1'b0;
      end else if (release_lock) begin
        locked <= 1'b0;
        started <= 1'b0;
      end else if (locked && hunt_data_valid && at_faw) begin
        started <= 1'b1;
      end
      hunt_advance <= cfg_enable && !acquire && !(locked && !release_lock);
    end
  end

  // Count words through the frame. The matching word is word 1 of its frame,
  // because the window at the reported offset started in the word before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (acquire) begin
      position <= POSITION_BITS'(2);
    end else if (hunt_data_valid) begin
      if (position == POSITION_BITS'(FRAME_WORDS - 1)) begin
        position <= '0;
      end else begin
        position <= position + 1'b1;
      end
    end
  end

  // Count consecutive FAW misses
  always_ff @(posedge clk) begin
    if (!rst_n || !locked) begin
      miss_count <= '0;
    end else if (check) begin
      if (miss) begin
        miss_count <= miss_count + 1'b1;
      end else begin
        miss_count <= '0;
      end
    end
  end

  // Count line cycles without a compacted word
  always_ff @(posedge clk) begin
    if (!rst_n || !locked || cmp_valid) begin
      gap_count <= '0;
    end else begin
      gap_count <= gap_count + 1'b1;
    end
  end

  // Request the slip and report events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slip_valid <= 1'b0;
      ev_lock_loss <= 1'b0;
      ev_faw_miss <= 1'b0;
    end else begin
      slip_valid <= acquire;
      ev_lock_loss <= locked && cfg_enable && (miss_loss || signal_loss);
      ev_faw_miss <= miss && cfg_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slip_offset <= '0;
    end else if (acquire) begin
      slip_offset <= hunt_offset;
    end
  end

  // Rows out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_sof <= 1'b0;
    end else begin
      row_valid <= send;
      row_sof <= send && at_first_row;
    end
  end

  always_ff @(posedge clk) begin
    row_data <= hunt_data;
  end

endmodule
