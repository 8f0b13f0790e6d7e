// CFEC convolutional deinterleaver

module rfa_deinterleaver
  import rfa_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             run,
  input  logic                             row_valid,
  input  logic                             row_sof,
  input  logic [ROW_BITS-1:0]              row_data,
  output logic [BANKS-1:0]                 bank_ce,
  output logic [BANKS-1:0]                 bank_we,
  output logic [BANKS-1:0][7:0]            bank_addr,
  output logic [BANKS-1:0][BLOCK_BITS-1:0] bank_wdata,
  input  logic [BANKS-1:0][BLOCK_BITS-1:0] bank_rdata,
  output logic                             dil_valid,
  output logic                             dil_sof,
  output logic [ROW_BITS-1:0]              dil_data
);

  // Branch j delays by (15 - j) x BRANCH_STEP commutator rounds
  localparam int GROUPS = BRANCHES / LANES;
  localparam int BRANCH_STEP = FILL_ROWS / (LANES * (BRANCHES - 1));
  localparam int ADDRESS_BITS = $clog2(BANK_WORDS);
  localparam int SLOT_BITS = $clog2(FRAME_ROWS);
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(FRAME_ROWS - 1);
  localparam logic [SLOT_BITS-1:0] FIRST_OUTPUT_SLOT = SLOT_BITS'(FILL_ROWS);

  // Bank k holds branch k from address 0 and branch 15 - k above it
  function automatic int bank_of(int branch);
    return (branch < BANKS) ? branch : BRANCHES - 1 - branch;
  endfunction

  function automatic int first_address(int branch);
    return (branch < BANKS) ? 0 : branch * BRANCH_STEP;
  endfunction

  logic [LANES-1:0][BLOCK_BITS-1:0] row_lane;

  assign row_lane = row_data;

  // Row slots
  logic                 take;
  logic                 active;
  logic                 filled;
  logic [SLOT_BITS-1:0] slot;
  logic [1:0]           phase;
  logic                 first_output;

  assign take = run && row_valid && (active || row_sof);
  assign phase = slot[1:0];
  assign first_output = slot == FIRST_OUTPUT_SLOT;

  // Count slots from the first frame start
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      active <= 1'b0;
      filled <= 1'b0;
      slot <= '0;
    end else if (take) begin
      active <= 1'b1;
      if (first_output) begin
        filled <= 1'b1;
      end
      if (slot == LAST_SLOT) begin
        slot <= '0;
      end else begin
        slot <= slot + 1'b1;
      end
    end
  end

  // Check that frame starts keep the slot count
  always_ff @(posedge clk) begin
    if (rst_n && run && row_valid && row_sof && active) begin
      a_frame_start : assert (slot == '0);
    end
  end

  // Branch pointers
  // A branch address is {step, word}. The word within a 16-word step is counted once per group, and each branch keeps only the part of its step that changes, so that no pointer register is constant or equal to another.
  localparam int WORD_BITS = $clog2(BRANCH_STEP);
  localparam int STEP_BITS = ADDRESS_BITS - WORD_BITS;

  logic [WORD_BITS-1:0]    group_word [GROUPS];
  logic [ADDRESS_BITS-1:0] branch_address [BRANCHES-1];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge clk) begin
      if (!rst_n || !run) begin
        group_word[g] <= '0;
      end else if (take && phase == 2'(g)) begin
        group_word[g] <= group_word[g] + 1'b1;
      end
    end
  end

  for (genvar j = 0; j < BRANCHES - 1; j++) begin : g_branch
    localparam int GROUP = j / LANES;
    localparam int STEPS = BRANCHES - 1 - j;
    localparam logic [STEP_BITS-1:0] FIRST_STEP = STEP_BITS'(first_address(j) / BRANCH_STEP);

    if (STEPS == 1) begin : g_one_step
      assign branch_address[j] = {FIRST_STEP, group_word[GROUP]};
    end else begin : g_steps
      localparam int COUNT_BITS = $clog2(STEPS);
      localparam logic [COUNT_BITS-1:0] LAST_COUNT = COUNT_BITS'(STEPS - 1);

      logic [COUNT_BITS-1:0] step;

      // Step on to the next 16 words after the last word of a step is written
      always_ff @(posedge clk) begin
        if (!rst_n || !run) begin
          step <= '0;
        end else if (take && phase == 2'(GROUP) && (&group_word[GROUP])) begin
          if (step == LAST_COUNT) begin
            step <= '0;
          end else begin
            step <= step + 1'b1;
          end
        end
      end

      assign branch_address[j] = {FIRST_STEP + STEP_BITS'(step), group_word[GROUP]};
    end
  end

  // Bank pin registers
  // Every bank gets its own enable registers, although banks 1 to 7 share their values, so that each set can sit in its bank's pin channel.
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    localparam int LOW = k;
    localparam int HIGH = BRANCHES - 1 - k;
    localparam logic [1:0] WRITE_LOW = 2'(LOW / LANES);
    localparam logic [1:0] READ_LOW = 2'(LOW / LANES + 2);
    localparam logic [1:0] WRITE_HIGH = 2'(HIGH / LANES);

    if (HIGH == BRANCHES - 1) begin : g_single
      // Branch 15 bypasses the banks, so this bank idles in odd slots
      always_ff @(posedge clk) begin
        if (!rst_n || !run) begin
          bank_ce[k] <= 1'b0;
          bank_we[k] <= 1'b0;
        end else begin
          bank_ce[k] <= take && (phase == WRITE_LOW || phase == READ_LOW);
          bank_we[k] <= take && phase == WRITE_LOW;
        end
      end

      always_ff @(posedge clk) begin
        bank_addr[k] <= branch_address[LOW];
        bank_wdata[k] <= row_lane[LOW % LANES];
      end
    end else begin : g_pair
      always_ff @(posedge clk) begin
        if (!rst_n || !run) begin
          bank_ce[k] <= 1'b0;
          bank_we[k] <= 1'b0;
        end else begin
          bank_ce[k] <= take;
          bank_we[k] <= take && (phase == WRITE_LOW || phase == WRITE_HIGH);
        end
      end

      always_ff @(posedge clk) begin
        if (phase == WRITE_LOW || phase == READ_LOW) begin
          bank_addr[k] <= branch_address[LOW];
        end else begin
          bank_addr[k] <= branch_address[HIGH];
        end
        if (phase == WRITE_LOW) begin
          bank_wdata[k] <= row_lane[LOW % LANES];
        end else begin
          bank_wdata[k] <= row_lane[HIGH % LANES];
        end
      end
    end
  end

  // Read requests, two slots ahead
  logic       read_valid;
  logic [1:0] read_phase;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      read_valid <= 1'b0;
      read_phase <= '0;
    end else begin
      read_valid <= take;
      read_phase <= phase + 2'd2;
    end
  end

  // Output slots
  logic output_valid_1;
  logic output_sof_1;
  logic output_valid_2;
  logic output_sof_2;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      output_valid_1 <= 1'b0;
      output_sof_1 <= 1'b0;
      output_valid_2 <= 1'b0;
      output_sof_2 <= 1'b0;
      dil_valid <= 1'b0;
      dil_sof <= 1'b0;
    end else begin
      output_valid_1 <= take && (filled || first_output);
      output_sof_1 <= take && first_output;
      output_valid_2 <= output_valid_1;
      output_sof_2 <= output_sof_1;
      dil_valid <= output_valid_2;
      dil_sof <= output_sof_2;
    end
  end

  // Branch 15 skips the banks and goes straight into the prefetch buffer
  logic bypass;

  assign bypass = row_valid && phase == 2'd3;

  // Capture, prefetch and output, one lane at a time
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int READS = (l == LANES - 1) ? GROUPS - 1 : GROUPS;

    logic [READS-1:0]      select;
    logic [BLOCK_BITS-1:0] capture_next;
    logic [BLOCK_BITS-1:0] capture;
    logic [1:0]            write_next;
    logic [1:0]            write;
    logic [BLOCK_BITS-1:0] prefetch [2];
    logic                  output_entry;

    // Keep a bank select per lane to split its load
    always_ff @(posedge clk) begin
      if (!rst_n || !run) begin
        select <= '0;
      end else begin
        for (int g = 0; g < READS; g++) begin
          select[g] <= read_valid && read_phase == 2'(g);
        end
      end
    end

    // Select among the banks of the lane's group and do nothing else, because the bank read takes most of the cycle
    always_comb begin
      capture_next = '0;
      for (int g = 0; g < READS; g++) begin
        capture_next = capture_next | ({BLOCK_BITS{select[g]}} & bank_rdata[bank_of(g * LANES + l)]);
      end
    end

    always_ff @(posedge clk) begin
      capture <= capture_next;
    end

    // Mark the prefetch entry of the captured slot, by slot parity
    always_comb begin
      write_next = '0;
      for (int g = 0; g < READS; g++) begin
        write_next[g % 2] = write_next[g % 2] || select[g];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || !run) begin
        write <= '0;
      end else begin
        write <= write_next;
      end
    end

    // Hold each slot until its output
    always_ff @(posedge clk) begin
      if (write[0]) begin
        prefetch[0] <= capture;
      end
    end

    if (l == LANES - 1) begin : g_bypass
      always_ff @(posedge clk) begin
        if (bypass) begin
          prefetch[1] <= row_lane[l];
        end else if (write[1]) begin
          prefetch[1] <= capture;
        end
      end
    end else begin : g_banks_only
      always_ff @(posedge clk) begin
        if (write[1]) begin
          prefetch[1] <= capture;
        end
      end
    end

    // Keep an output entry select per lane to split its load
    always_ff @(posedge clk) begin
      if (!rst_n || !run) begin
        output_entry <= 1'b0;
      end else begin
        output_entry <= read_phase[0];
      end
    end

    always_ff @(posedge clk) begin
      dil_data[l*BLOCK_BITS +: BLOCK_BITS] <= prefetch[output_entry];
    end
  end

endmodule
