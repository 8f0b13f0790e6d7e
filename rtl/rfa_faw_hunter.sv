// Frame alignment word hunter

module rfa_faw_hunter
  import rfa_pkg::*;
#(
  parameter int FAW_OFFSETS = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   cfg_threshold,
  input  logic         cmp_valid,
  input  logic [511:0] cmp_data,
  input  logic         hunt_advance,
  output logic         hunt_valid,
  output logic         hunt_match,
  output logic [5:0]   hunt_offset,
  output logic         hunt_zero_match,
  output logic         hunt_data_valid,
  output logic [511:0] hunt_data
);

  localparam int SETS = SLOTS / FAW_OFFSETS;
  localparam int SET_BITS = (SETS > 1) ? $clog2(SETS) : 1;
  localparam int INDEX_BITS = $clog2(FAW_OFFSETS);
  localparam int FAW_SYMBOLS = 16;
  localparam int WINDOW_BITS = 8 * (FAW_OFFSETS + FAW_SYMBOLS - 1);
  localparam int REACH_BITS = 8 * (SLOTS + FAW_SYMBOLS - 1);
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 128 / GROUPS;

  function automatic logic [5:0] count_ones(input logic [GROUP_BITS-1:0] bits);
    logic [5:0] total;
    total = '0;
    for (int i = 0; i < GROUP_BITS; i++) begin
      total += 6'(bits[i]);
    end
    return total;
  endfunction

  // Keep the previous word. It also serves as the first delay stage of the
  // data, because it holds word n while stage 1 holds the counts of word n.
  logic [511:0] previous;
  logic         previous_valid;

  always_ff @(posedge clk) begin
    if (cmp_valid) begin
      previous <= cmp_data;
    end
  end

  // Skip the first pair after reset, whose previous word is stale
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else if (cmp_valid) begin
      previous_valid <= 1'b1;
    end
  end

  // Move to the next offset set after each frame of words while hunting.
  // The framer holds hunt_advance low in lock, which keeps set 0 and so
  // offset 0 for the FAW check.
  logic [SET_BITS-1:0] search_set;
  logic [9:0]          set_words;

  always_ff @(posedge clk) begin
    if (!rst_n || !hunt_advance) begin
      search_set <= '0;
      set_words <= '0;
    end else if (cmp_valid) begin
      if (set_words == 10'(FRAME_WORDS - 1)) begin
        set_words <= '0;
        if (search_set == SET_BITS'(SETS - 1)) begin
          search_set <= '0;
        end else begin
          search_set <= search_set + 1'b1;
        end
      end else begin
        set_words <= set_words + 1'b1;
      end
    end
  end

  // Select the symbols that the current set can reach
  logic [REACH_BITS-1:0]   pair;
  logic [WINDOW_BITS-1:0] window;

  assign pair = {cmp_data[REACH_BITS-512-1:0], previous};

  always_comb begin
    window = pair[WINDOW_BITS-1:0];
    for (int set = 1; set < SETS; set++) begin
      if (search_set == SET_BITS'(set)) begin
        window = pair[8 * FAW_OFFSETS * set +: WINDOW_BITS];
      end
    end
  end

  // Count differing bits per group, saturating each group at 16
  logic [FAW_OFFSETS-1:0][GROUPS-1:0][3:0] group_count;
  logic [FAW_OFFSETS-1:0]                  group_over;

  always_comb begin
    for (int offset = 0; offset < FAW_OFFSETS; offset++) begin
      logic [127:0] difference;
      logic [5:0]   count;
      difference = window[8 * offset +: 128] ^ FAW;
      group_over[offset] = 1'b0;
      for (int group = 0; group < GROUPS; group++) begin
        count = count_ones(difference[GROUP_BITS * group +: GROUP_BITS]);
        group_count[offset][group] = count[3:0];
        group_over[offset] |= |count[5:4];
      end
    end
  end

  // Stage 1 registers
  logic                                    count_valid;
  logic [SET_BITS-1:0]                     count_set;
  logic [FAW_OFFSETS-1:0][GROUPS-1:0][3:0] count_low;
  logic [FAW_OFFSETS-1:0]                  count_over;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= cmp_valid & previous_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_set <= search_set;
    count_low <= group_count;
    count_over <= group_over;
  end

  // Sum the groups and compare against the threshold
  logic [FAW_OFFSETS-1:0] candidate;

  always_comb begin
    for (int offset = 0; offset < FAW_OFFSETS; offset++) begin
      logic [5:0] total;
      total = '0;
      for (int group = 0; group < GROUPS; group++) begin
        total += 6'(count_low[offset][group]);
      end
      candidate[offset] = !count_over[offset] && (total <= 6'(cfg_threshold));
    end
  end

  // Stage 2 registers
  logic                   match_valid;
  logic [SET_BITS-1:0]    match_set;
  logic [FAW_OFFSETS-1:0] match_vector;
  logic [511:0]           match_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    match_set <= count_set;
    match_vector <= candidate;
    match_data <= previous;
  end

  // Find the lowest matching offset
  logic [INDEX_BITS-1:0] lowest;

  always_comb begin
    lowest = '0;
    for (int offset = FAW_OFFSETS - 1; offset >= 0; offset--) begin
      if (match_vector[offset]) begin
        lowest = INDEX_BITS'(offset);
      end
    end
  end

  // Stage 3 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunt_valid <= 1'b0;
      hunt_match <= 1'b0;
      hunt_zero_match <= 1'b0;
    end else begin
      hunt_valid <= match_valid;
      hunt_match <= match_valid & (|match_vector);
      hunt_zero_match <= match_valid & match_vector[0] & (match_set == '0);
    end
  end

  always_ff @(posedge clk) begin
    hunt_offset <= 6'({match_set, lowest});
    hunt_data <= match_data;
  end

  assign hunt_data_valid = hunt_valid;

endmodule
