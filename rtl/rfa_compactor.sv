// Slot compactor and word gearbox

module rfa_compactor
  import rfa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cap_valid,
  input  logic [63:0]  cap_strip,
  input  logic [511:0] cap_data,
  input  logic         slip_valid,
  input  logic [5:0]   slip_offset,
  output logic         cmp_valid,
  output logic [511:0] cmp_data
);

  localparam int GROUP_SLOTS = 8;
  localparam int GROUPS = SLOTS / GROUP_SLOTS;

  // Kept slots and dropped slots below each slot in its group
  logic [SLOTS-1:0]      keep;
  logic [SLOTS-1:0][2:0] local_shift;

  assign keep = cap_valid ? ~cap_strip : '0;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int slot = 0; slot < GROUP_SLOTS; slot++) begin
        local_shift[group * GROUP_SLOTS + slot] = '0;
        for (int below = 0; below < slot; below++) begin
          local_shift[group * GROUP_SLOTS + slot] += 3'(!keep[group * GROUP_SLOTS + below]);
        end
      end
    end
  end

  // Compact each group in three levels. Moving by the lowest shift bit first
  // never lands two kept slots on one place, so each level is a 2:1 select.
  logic [SLOTS-1:0][7:0] group_data [0:3];
  logic [SLOTS-1:0]      group_valid [0:3];
  logic [SLOTS-1:0][2:0] group_shift [0:3];

  always_comb begin
    group_data[0] = cap_data;
    group_valid[0] = keep;
    group_shift[0] = local_shift;
    for (int level = 0; level < 3; level++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic stay;
        logic take;
        stay = group_valid[level][slot] & !group_shift[level][slot][level];
        take = 1'b0;
        if ((slot % GROUP_SLOTS) + (1 << level) < GROUP_SLOTS) begin
          take = group_valid[level][slot + (1 << level)] & group_shift[level][slot + (1 << level)][level];
        end
        group_valid[level + 1][slot] = stay | take;
        if (take) begin
          group_data[level + 1][slot] = group_data[level][slot + (1 << level)];
          group_shift[level + 1][slot] = group_shift[level][slot + (1 << level)];
        end else begin
          group_data[level + 1][slot] = group_data[level][slot];
          group_shift[level + 1][slot] = group_shift[level][slot];
        end
      end
    end
  end

  // Count dropped slots per group and below each group
  logic [GROUPS-1:0][3:0] group_drop;
  logic [3:0][4:0]        pair_drop;
  logic [1:0][5:0]        quad_drop;
  logic [GROUPS-1:1][5:0] group_base;
  logic [6:0]             total_drop;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_drop[group] = '0;
      for (int slot = 0; slot < GROUP_SLOTS; slot++) begin
        group_drop[group] += 4'(!keep[group * GROUP_SLOTS + slot]);
      end
    end
  end

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_drop[pair] = 5'(group_drop[2 * pair]) + 5'(group_drop[2 * pair + 1]);
    end
    quad_drop[0] = 6'(pair_drop[0]) + 6'(pair_drop[1]);
    quad_drop[1] = 6'(pair_drop[2]) + 6'(pair_drop[3]);
    group_base[1] = 6'(group_drop[0]);
    group_base[2] = 6'(pair_drop[0]);
    group_base[3] = 6'(pair_drop[0]) + 6'(group_drop[2]);
    group_base[4] = quad_drop[0];
    group_base[5] = quad_drop[0] + 6'(group_drop[4]);
    group_base[6] = quad_drop[0] + 6'(pair_drop[2]);
    group_base[7] = quad_drop[0] + 6'(pair_drop[2]) + 6'(group_drop[6]);
    total_drop = 7'(quad_drop[0]) + 7'(quad_drop[1]);
  end

  // Stage 1 registers
  logic [SLOTS-1:0][7:0]       packed_data;
  logic [SLOTS-1:0]            packed_valid;
  logic [GROUPS-1:1][5:0]      packed_base;
  logic [6:0]                  packed_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packed_count <= '0;
    end else begin
      packed_count <= 7'(SLOTS) - total_drop;
    end
  end

  always_ff @(posedge clk) begin
    packed_data <= group_data[3];
    packed_valid <= group_valid[3];
    packed_base <= group_base;
  end

  // Close the gaps between groups in six levels
  logic [SLOTS-1:0][7:0] chunk_data [0:6];
  logic [SLOTS-1:0]      chunk_valid [0:6];
  logic [SLOTS-1:0][5:0] chunk_shift [0:6];

  always_comb begin
    chunk_data[0] = packed_data;
    chunk_valid[0] = packed_valid;
    for (int slot = 0; slot < SLOTS; slot++) begin
      chunk_shift[0][slot] = (slot < GROUP_SLOTS) ? 6'd0 : packed_base[slot / GROUP_SLOTS];
    end
    for (int level = 0; level < 6; level++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic stay;
        logic take;
        stay = chunk_valid[level][slot] & !chunk_shift[level][slot][level];
        take = 1'b0;
        if (slot + (1 << level) < SLOTS) begin
          take = chunk_valid[level][slot + (1 << level)] & chunk_shift[level][slot + (1 << level)][level];
        end
        chunk_valid[level + 1][slot] = stay | take;
        if (take) begin
          chunk_data[level + 1][slot] = chunk_data[level][slot + (1 << level)];
          chunk_shift[level + 1][slot] = chunk_shift[level][slot + (1 << level)];
        end else begin
          chunk_data[level + 1][slot] = chunk_data[level][slot];
          chunk_shift[level + 1][slot] = chunk_shift[level][slot];
        end
      end
    end
  end

  // Track the fill of the word being built
  logic [5:0] fill;
  logic       drop_pending;
  logic [6:0] fill_total;
  logic [5:0] slip_fill;
  logic       slip_borrow;

  assign fill_total = 7'(fill) + packed_count;
  assign {slip_borrow, slip_fill} = {1'b0, fill_total[5:0]} - {1'b0, slip_offset};

  // Apply a slip after the current chunk. When the word being built holds
  // fewer symbols than the slip, move the fill forward instead and discard
  // the next word, so exactly slip_offset symbols leave the stream either way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      drop_pending <= 1'b0;
    end else begin
      if (slip_valid) begin
        fill <= slip_fill;
      end else begin
        fill <= fill_total[5:0];
      end
      drop_pending <= (drop_pending & !fill_total[6]) | (slip_valid & slip_borrow);
    end
  end

  // Stage 2 registers
  logic [511:0] chunk;
  logic [5:0]   chunk_place;
  logic [5:0]   chunk_carry;
  logic         chunk_emit;
  logic         chunk_discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_emit <= 1'b0;
      chunk_discard <= 1'b0;
    end else begin
      chunk_emit <= fill_total[6];
      chunk_discard <= fill_total[6] & drop_pending;
    end
  end

  always_ff @(posedge clk) begin
    chunk <= chunk_data[6];
    chunk_place <= fill;
    chunk_carry <= fill_total[6] ? fill_total[5:0] : 6'd0;
  end

  // Rotate the chunk up to the fill position
  logic [511:0] rotate_level [0:6];

  always_comb begin
    rotate_level[0] = chunk;
    for (int level = 0; level < 6; level++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (chunk_place[level]) begin
          rotate_level[level + 1][8 * slot +: 8] = rotate_level[level][8 * ((slot + SLOTS - (1 << level)) % SLOTS) +: 8];
        end else begin
          rotate_level[level + 1][8 * slot +: 8] = rotate_level[level][8 * slot +: 8];
        end
      end
    end
  end

  // Stage 3 registers
  logic [511:0] rotated;
  logic [5:0]   rotated_place;
  logic [5:0]   rotated_carry;
  logic         rotated_emit;
  logic         rotated_discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotated_emit <= 1'b0;
      rotated_discard <= 1'b0;
    end else begin
      rotated_emit <= chunk_emit;
      rotated_discard <= chunk_discard;
    end
  end

  always_ff @(posedge clk) begin
    rotated <= rotate_level[6];
    rotated_place <= chunk_place;
    rotated_carry <= chunk_carry;
  end

  // Merge with the symbols already held. Slots below the carry of a full
  // word already belong to the next word, so they are taken from the chunk.
  logic [511:0] held;
  logic [511:0] held_next;
  logic [511:0] merged;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot < rotated_place) begin
        merged[8 * slot +: 8] = held[8 * slot +: 8];
      end else begin
        merged[8 * slot +: 8] = rotated[8 * slot +: 8];
      end
      if (slot < rotated_place && slot >= rotated_carry) begin
        held_next[8 * slot +: 8] = held[8 * slot +: 8];
      end else begin
        held_next[8 * slot +: 8] = rotated[8 * slot +: 8];
      end
    end
  end

  // Load the output every cycle, because it is read only with cmp_valid
  always_ff @(posedge clk) begin
    held <= held_next;
    cmp_data <= merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= rotated_emit & !rotated_discard;
    end
  end

endmodule
