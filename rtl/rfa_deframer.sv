// Return deframer

module rfa_deframer
  import rfa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,

  // Corrected rows
  input  logic         ret_valid,
  input  logic         ret_sof,
  input  logic [511:0] ret_data,

  // Block pairs to the client FIFO
  input  logic [2:0]   fifo_view,
  output logic         pair_valid,
  output logic [513:0] pair_data,
  output logic [1:0]   ev_idle_deleted
);

  localparam int OFFSET_GROUPS = CODE_BITS / 16 + 1;

  // Row position in the frame
  logic       started;
  logic [2:0] row_phase;
  logic [9:0] info_row;
  logic [8:0] row_offset;

  logic       row_start;
  logic       row_taken;
  logic       row_is_info;
  logic [2:0] current_phase;
  logic [9:0] current_info_row;
  logic [8:0] current_offset;
  logic [8:0] following_offset;

  // Gearbox pipeline
  logic           shift_valid;
  logic [8:0]     shift_offset;
  logic [511:0]   shift_data;
  logic [511:0]   shift_rotated;
  logic           align_valid;
  logic [8:0]     align_offset;
  logic [511:0]   align_data;
  logic [511:0]   align_rotated;
  logic [16:0]    group_above;
  logic [16:0]    group_equal;
  logic [15:0]    low_at_or_above;
  logic [256:0]   from_row;
  logic           two_blocks;
  logic [255:0]   leftover;
  logic [255:0]   leftover_next;
  logic [256:0]   block_first;
  logic [256:0]   block_second;

  // Completed blocks
  logic           out_valid_first;
  logic           out_valid_second;
  logic           out_idle_first;
  logic           out_idle_second;
  logic [256:0]   out_first;
  logic [256:0]   out_second;

  // Pairing
  logic           delete_enable;
  logic           delete_first;
  logic           delete_second;
  logic           keep_first;
  logic           keep_second;
  logic           held;
  logic [256:0]   held_block;
  logic           held_load;

  // Locate the row in its frame, restarting on every start of frame
  assign row_start = ret_valid && ret_sof;
  assign row_taken = run && ret_valid && (ret_sof || started);
  assign current_phase = row_start ? 3'd0 : row_phase;
  assign current_info_row = row_start ? 10'd0 : info_row;
  assign current_offset = row_start ? 9'd0 : row_offset;
  assign row_is_info = current_phase != 3'(PARITY_PERIOD - 1);

  // Step the block offset by 512 mod 257, that is, back by 2 bits
  assign following_offset = (current_offset >= 9'd2) ? current_offset - 9'd2 : current_offset + 9'd255;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      started <= 1'b0;
      row_phase <= 3'd0;
      info_row <= 10'd0;
      row_offset <= 9'd0;
    end else if (row_taken) begin
      started <= 1'b1;
      row_phase <= (current_phase == 3'(PARITY_PERIOD - 1)) ? 3'd0 : current_phase + 3'd1;
      if (row_is_info) begin
        if (current_info_row == 10'(INFO_ROWS - 1)) begin
          info_row <= 10'd0;
          row_offset <= 9'd0;
        end else begin
          info_row <= current_info_row + 10'd1;
          row_offset <= following_offset;
        end
      end else begin
        info_row <= current_info_row;
        row_offset <= current_offset;
      end
    end
  end

  // Rotate the row left by the low four offset bits
  always_comb begin
    shift_rotated = ret_data;
    for (int level = 0; level < 4; level++) begin
      if (current_offset[level]) begin
        shift_rotated = (shift_rotated << (1 << level)) | (shift_rotated >> (ROW_BITS - (1 << level)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= row_taken && row_is_info;
    end
  end

  always_ff @(posedge clk) begin
    shift_offset <= current_offset;
    shift_data <= shift_rotated;
  end

  // Rotate by the high five offset bits
  always_comb begin
    align_rotated = shift_data;
    for (int level = 4; level < 9; level++) begin
      if (shift_offset[level]) begin
        align_rotated = (align_rotated << (1 << level)) | (align_rotated >> (ROW_BITS - (1 << level)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    align_offset <= shift_offset;
    align_data <= align_rotated;
  end

  // Mark the block bits at or above the offset, which come from this row
  always_comb begin
    for (int group = 0; group < OFFSET_GROUPS; group++) begin
      group_above[group] = 5'(group) > align_offset[8:4];
      group_equal[group] = 5'(group) == align_offset[8:4];
    end
    for (int low = 0; low < 16; low++) begin
      low_at_or_above[low] = 4'(low) >= align_offset[3:0];
    end
    for (int position = 0; position < CODE_BITS; position++) begin
      from_row[position] = group_above[position / 16] || (group_equal[position / 16] && low_at_or_above[position % 16]);
    end
  end

  // Assemble the blocks of this row
  assign two_blocks = align_offset >= 9'd2;
  assign block_second = {align_data[1:0], align_data[511:257]};

  always_comb begin
    for (int position = 0; position < CODE_BITS - 1; position++) begin
      block_first[position] = from_row[position] ? align_data[position] : leftover[position];
    end
    block_first[CODE_BITS - 1] = align_data[CODE_BITS - 1];
  end

  // Keep the unfinished block for the next info row. Its bits above the
  // next offset are never used, so they are left unmasked.
  assign leftover_next = two_blocks ? align_data[257:2] : {align_data[0], align_data[511:257]};

  always_ff @(posedge clk) begin
    if (align_valid) begin
      leftover <= leftover_next;
    end
  end

  // Register completed blocks and their idle compare
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      out_valid_first <= 1'b0;
      out_valid_second <= 1'b0;
    end else begin
      out_valid_first <= align_valid;
      out_valid_second <= align_valid && two_blocks;
    end
  end

  always_ff @(posedge clk) begin
    out_first <= block_first;
    out_second <= block_second;
    out_idle_first <= block_first == IDLE_BLOCK;
    out_idle_second <= block_second == IDLE_BLOCK;
  end

  // Delete idle blocks while the FIFO looks full
  assign delete_enable = fifo_view >= 3'(DELETE_LEVEL);
  assign delete_first = out_valid_first && out_idle_first && delete_enable;
  assign delete_second = out_valid_second && out_idle_second && delete_enable;
  assign keep_first = out_valid_first && !delete_first;
  assign keep_second = out_valid_second && !delete_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_idle_deleted <= 2'd0;
    end else begin
      ev_idle_deleted <= run ? {1'b0, delete_first} + {1'b0, delete_second} : 2'd0;
    end
  end

  // Pair the kept blocks, holding an odd one for the next cycle
  assign pair_valid = run && (held ? (keep_first || keep_second) : (keep_first && keep_second));
  assign pair_data[256:0] = held ? held_block : out_first;
  assign pair_data[513:257] = (held && keep_first) ? out_first : out_second;
  assign held_load = held ? (keep_first && keep_second) : (keep_first != keep_second);

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      held <= 1'b0;
    end else begin
      held <= held ^ (keep_first != keep_second);
    end
  end

  always_ff @(posedge clk) begin
    if (held_load) begin
      held_block <= (!held && keep_first) ? out_first : out_second;
    end
  end

endmodule
