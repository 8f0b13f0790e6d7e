// Client FIFO restart testbench

`timescale 1ns/1ps

module fifo_reset_tb;
  import rfa_pkg::*;

  // Clocks, in ps, from the command line
`ifndef LINE_PS_VALUE
`define LINE_PS_VALUE 0
`endif
`ifndef CLIENT_PS_VALUE
`define CLIENT_PS_VALUE 0
`endif
  localparam longint LINE_PS = `LINE_PS_VALUE;
  localparam longint CLIENT_PS = `CLIENT_PS_VALUE;

  // Run the clocks in a pattern of five line and four client cycles. The last client cycle of each pattern
  // is stretched to fill it, so that the two clocks keep one phase relation. It is 1 ps longer at 909 and
  // 1136 ps, which have no small common multiple, and not stretched at 1000 and 1250 ps.
  localparam int     LINE_PHASES = 5;
  localparam int     CLIENT_PHASES = 4;
  localparam longint PATTERN_PS = LINE_PHASES * LINE_PS;
  localparam longint CLIENT_STRETCH_PS = PATTERN_PS - CLIENT_PHASES * CLIENT_PS;
  localparam longint CLIENT_LONGEST_PS = CLIENT_PS + CLIENT_STRETCH_PS;

  // Client edges of a pattern follow the line edges before them by CLIENT_START_PS plus a whole number of
  // steps, placed in the middle of the line period
  localparam longint CLIENT_STEP_PS = CLIENT_PS - LINE_PS;
  localparam longint CLIENT_START_PS = (LINE_PS - (CLIENT_PHASES - 1) * CLIENT_STEP_PS) / 2;

  // Crossing wires: write pointer bits 0 to 5, read pointer bits 6 to 11, then the flags
  localparam int WIRES = 15;
  localparam int WR_READY_WIRE = 12;
  localparam int WR_CLEAR_WIRE = 13;
  localparam int RD_READY_WIRE = 14;

  // Wirings: ready and clear flags slower than the pointer bits, up to 95% of a line period, then equal
  // wires with late capture, each equal delay in several rounds of draws. Each equal delay lands a change
  // 25 ps before a capturing edge at one phase of either clock (100, 350, 600 and 850 ps at 1000 and 1250 ps).
  localparam int SKEWED = 6;
  localparam int EQUAL = 4;
  localparam int ROUNDS = 6;
  localparam int WIRINGS = SKEWED + EQUAL * ROUNDS;
  localparam int FLAG_PERCENT [SKEWED] = '{0, 20, 40, 60, 80, 95};
  localparam int EARLY_PS = 25;
  localparam int LATE_WINDOW_PS = 40;

  // Check that the periods fit the pattern, with the stretch below 1% of a client cycle
  localparam bit PERIODS_FIT = LINE_PS > 0 && CLIENT_STEP_PS > 0 && CLIENT_START_PS > LATE_WINDOW_PS
    && CLIENT_STRETCH_PS >= 0 && 100 * CLIENT_STRETCH_PS < CLIENT_PS;

  // Pairs
  localparam logic [31:0]  DATA_MARK = 32'hda7a_da7a;
  localparam logic [513:0] IDLE_PAIR = {IDLE_BLOCK, IDLE_BLOCK};
  localparam int           TRIAL_TAGS = 1000;

  localparam int PRINT_LIMIT = 3;
  localparam int OPEN_TIMEOUT = 600;

  typedef enum int {
    K_VALID, K_REPEAT, K_ORDER, K_OLD, K_UNKNOWN, K_RD_HELD, K_WR_HELD, K_RD_STEP, K_WR_STEP,
    K_VIEW, K_OVERFLOW, K_RESTART, K_SETUP, KINDS
  } kind_t;

  localparam string KIND_NAMES [KINDS] = '{
    "cli_valid high", "repeated pair", "pair out of order", "old pair", "unknown pair",
    "read pointer not held", "write pointer not held", "read pointer step", "write pointer step",
    "fifo_view", "overflow", "restart", "setup"
  };

  logic         wr_clk = 1'b0;
  logic         rd_clk = 1'b0;
  logic         wr_rst_n = 1'b0;
  logic         rd_rst_n = 1'b0;
  logic         rd_locked = 1'b0;
  logic         pair_valid = 1'b0;
  logic [513:0] pair_data = '0;
  logic         wr_reader_ready;
  logic         rd_writer_ready;
  logic [2:0]   fifo_view;
  logic         wr_clear;
  logic         wr_ready;
  logic         ev_overflow;
  logic         rd_ready;
  logic         cli_valid;
  logic [513:0] cli_data;
  logic         ev_idle_inserted;
  logic         ev_underrun;

  logic [WIRES-1:0] launch;
  logic [WIRES-1:0] late;

  rfa_cli_fifo u_dut (
    .wr_clk          (wr_clk),
    .wr_rst_n        (wr_rst_n),
`ifdef FIFO_TEST_ENABLE
    .test_en         (1'b0),
`endif
    .wr_reader_ready (wr_reader_ready),
    .pair_valid      (pair_valid),
    .pair_data       (pair_data),
    .fifo_view       (fifo_view),
    .wr_clear        (wr_clear),
    .wr_ready        (wr_ready),
    .ev_overflow     (ev_overflow),
    .rd_clk          (rd_clk),
    .rd_rst_n        (rd_rst_n),
    .rd_writer_ready (rd_writer_ready),
    .rd_locked       (rd_locked),
    .rd_ready        (rd_ready),
    .cli_valid       (cli_valid),
    .cli_data        (cli_data),
    .ev_idle_inserted(ev_idle_inserted),
    .ev_underrun     (ev_underrun)
  );

  // Synchronize the ready flags as the top level does
  rfa_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync_reader_ready (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (late[RD_READY_WIRE]),
    .q    (wr_reader_ready)
  );

  rfa_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync_writer_ready (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (late[WR_READY_WIRE]),
    .q    (rd_writer_ready)
  );

  function automatic real ns(input longint ps);
    return real'(ps) / 1000.0;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Run the line clock from a first edge one period in, and the client clock CLIENT_START_PS after the line
  // edge at the start of each pattern, so that no two edges of the two clocks meet
  initial begin
    if (PERIODS_FIT) begin
      #(ns(LINE_PS));
      forever begin
        wr_clk = 1'b1;
        #(ns(LINE_PS / 2));
        wr_clk = 1'b0;
        #(ns(LINE_PS - LINE_PS / 2));
      end
    end
  end

  initial begin
    if (PERIODS_FIT) begin
      #(ns(CLIENT_START_PS + CLIENT_PS));
      forever begin
        for (int phase = 1; phase <= CLIENT_PHASES; phase++) begin
          rd_clk = 1'b1;
          #(ns(CLIENT_PS / 2));
          rd_clk = 1'b0;
          #(ns(CLIENT_PS - CLIENT_PS / 2 + (phase == CLIENT_PHASES - 1 ? CLIENT_STRETCH_PS : 0)));
        end
      end
    end
  end

  // Find the first client edge after a time later than CLIENT_START_PS
  function automatic longint next_client_edge(input longint at_ps);
    longint pattern_start;
    longint phase;
    pattern_start = CLIENT_START_PS + (at_ps - CLIENT_START_PS) / PATTERN_PS * PATTERN_PS;
    phase = (at_ps - pattern_start) / CLIENT_PS + 1;
    return phase < CLIENT_PHASES ? pattern_start + phase * CLIENT_PS : pattern_start + PATTERN_PS;
  endfunction

  // Johnson code helpers
  function automatic int johnson_index(input logic [5:0] code);
    logic [5:0] state;
    state = 6'd0;
    for (int i = 0; i < 12; i++) begin
      if (code === state) return i;
      state = {state[4:0], ~state[5]};
    end
    return -1;
  endfunction

  function automatic bit steps_within(input logic [5:0] earlier, input logic [5:0] later, input int limit);
    int from_index;
    int to_index;
    from_index = johnson_index(earlier);
    to_index = johnson_index(later);
    if (from_index < 0 || to_index < 0) return 1'b0;
    return (to_index - from_index + 12) % 12 <= limit;
  endfunction

  // Crossing wire delays
  int          delay_ps [WIRES];
  int          late_window_ps = 0;
  int unsigned seed = 1;
  int unsigned round = 0;
  string       wiring_name = "power-up";
  longint      rd_window_ps;
  longint      wr_window_ps;
  longint      view_lag_ps;

  assign launch = {rd_ready, wr_clear, wr_ready, u_dut.rd_ptr, u_dut.wr_ptr};

  function automatic bit to_client(input int wire_index);
    return wire_index < 6 || wire_index == WR_READY_WIRE || wire_index == WR_CLEAR_WIRE;
  endfunction

  // Draw a late capture from the seed, the wire and the arrival time alone, so that the draw
  // does not depend on the order in which the simulator runs the wires
  function automatic bit late_draw(input int wire_index, input longint at_ps);
    longint unsigned mix;
    mix = (64'(seed) << 32) ^ (64'(round) << 48) ^ (64'(wire_index) << 56) ^ 64'(at_ps);
    mix = (mix ^ (mix >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    mix = (mix ^ (mix >> 27)) * 64'h94d0_49bb_1331_11eb;
    mix = mix ^ (mix >> 31);
    return mix[40];
  endfunction

  // Give the delay of a change launched now. A change that lands within the window before a
  // capturing edge may be moved to just after it, as a first flop that resolves late would
  // pass it on one cycle later.
  function automatic real arrival_ns(input int wire_index);
    longint launched;
    longint arrives;
    longint capture;
    launched = now_ps();
    arrives = launched + delay_ps[wire_index];
    if (late_window_ps > 0 && arrives > CLIENT_START_PS) begin
      capture = to_client(wire_index) ? next_client_edge(arrives) : (arrives / LINE_PS + 1) * LINE_PS;
      if (capture - arrives <= late_window_ps && late_draw(wire_index, arrives)) begin
        arrives = capture + 1;
      end
    end
    return real'(arrives - launched) / 1000.0;
  endfunction

  // Delay each crossing wire on its way to the first synchronizer flop. The delay is a
  // transport delay, so a pulse shorter than it still arrives.
  for (genvar wire_index = 0; wire_index < WIRES; wire_index++) begin : g_wire
    always @(launch[wire_index]) begin
      late[wire_index] <= #(arrival_ns(wire_index)) launch[wire_index];
    end
  end

  // Feed the FIFO's own synchronizers from the delayed wires
  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_force
    initial begin
      force u_dut.g_sync_wr_ptr[bit_index].u_sync.d = late[bit_index];
      force u_dut.g_sync_rd_ptr[bit_index].u_sync.d = late[6 + bit_index];
    end
  end

  initial force u_dut.u_sync_wr_clear.d = late[WR_CLEAR_WIRE];

  // Set the delays of one wiring and the windows that the checks allow for them. The flag delays are rounded
  // to whole ps.
  task automatic set_wiring(input int wiring);
    int flag_ps;
    int equal_ps;
    int wr_max;
    int rd_max;
    if (wiring < SKEWED) begin
      flag_ps = (LINE_PS * FLAG_PERCENT[wiring] + 50) / 100;
      for (int b = 0; b < 6; b++) begin
        delay_ps[b] = 10 * b;
        delay_ps[6 + b] = 50 - 10 * b;
      end
      delay_ps[WR_READY_WIRE] = flag_ps;
      delay_ps[WR_CLEAR_WIRE] = flag_ps;
      delay_ps[RD_READY_WIRE] = flag_ps;
      late_window_ps = 0;
      round = 0;
      wiring_name = $sformatf("flags %0d ps, pointer bits 0 to 50 ps", flag_ps);
    end else begin
      equal_ps = CLIENT_START_PS + (wiring - SKEWED) % EQUAL * CLIENT_STEP_PS - EARLY_PS;
      for (int w = 0; w < WIRES; w++) begin
        delay_ps[w] = equal_ps;
      end
      late_window_ps = LATE_WINDOW_PS;
      round = (wiring - SKEWED) / EQUAL + 1;
      wiring_name = $sformatf("all wires %0d ps, late capture within %0d ps, round %0d", equal_ps, LATE_WINDOW_PS,
        round);
    end
    wr_max = 0;
    rd_max = 0;
    for (int b = 0; b < 6; b++) begin
      if (delay_ps[b] > wr_max) wr_max = delay_ps[b];
      if (delay_ps[6 + b] > rd_max) rd_max = delay_ps[6 + b];
    end

    // The copy that a writer edge uses shows its source as it was at most three line cycles and
    // the wire delay earlier, the copy that a reader edge uses three client cycles and the wire
    // delay earlier, and a late capture adds a cycle to either. The history windows allow one
    // cycle more.
    view_lag_ps = 3 * LINE_PS + rd_max + (late_window_ps > 0 ? LINE_PS + late_window_ps + 1 : 0) + 50;
    rd_window_ps = view_lag_ps + LINE_PS;
    wr_window_ps = 3 * CLIENT_LONGEST_PS + wr_max + (late_window_ps > 0 ? CLIENT_LONGEST_PS + late_window_ps + 1 : 0)
      + 50 + CLIENT_LONGEST_PS;
  endtask

  // Failures
  int    trial = 0;
  string group_name = "power-up";
  string phase_name = "before the first trial";
  int    failures = 0;
  int    group_failures = 0;
  int    group_printed [KINDS];
  bit    trial_kinds [KINDS];
  bit    checking = 1'b0;

  function automatic void fail(input kind_t kind, input string message);
    failures++;
    group_failures++;
    trial_kinds[kind] = 1'b1;
    if (group_printed[kind] < PRINT_LIMIT) begin
      group_printed[kind]++;
      $display("fifo_reset: FAIL: %s, %s, %s: %s at %0.3f ns", group_name, phase_name, wiring_name, message,
        $realtime);
    end
  endfunction

  // Tagged pairs. The tag sits in the zero fill above the last idle type of the second block, so a
  // tagged pair ends a packet as an idle pair does and the reader inserts idle pairs when it runs dry.
  int next_tag = 1;
  int offer_left = 0;
  int offer_share = 4;
  int slot = 0;

  function automatic logic [513:0] data_pair(input int tag);
    logic [256:0] first_block;
    logic [256:0] second_block;
    first_block = IDLE_BLOCK;
    first_block[256 -: 32] = DATA_MARK;
    second_block = IDLE_BLOCK;
    second_block[256 -: 32] = 32'(tag);
    return {second_block, first_block};
  endfunction

  function automatic string tag_name(input int tag);
    return $sformatf("tag %0d (pair %0d of trial %0d)", tag, tag % TRIAL_TAGS, tag / TRIAL_TAGS);
  endfunction

  // Offer pairs in offer_share of every five line cycles
  always @(negedge wr_clk) begin
    if (offer_left > 0 && slot < offer_share) begin
      pair_valid = 1'b1;
      pair_data = data_pair(next_tag);
      next_tag++;
      offer_left--;
    end else begin
      pair_valid = 1'b0;
    end
    slot = (slot + 1) % 5;
  end

  // Client port
  bit     quiet = 1'b0;
  string  quiet_reason = "";
  int     old_limit = 0;
  int     last_tag = 0;
  int     mark_tag = 0;
  int     accepted_marked = 0;
  int     delivered_marked = 0;
  bit     delivered [int];
  longint delivered_ps [$];
  int     delivered_top [$];
  int     delivered_floor = 0;
  int     pairs_seen = 0;
  int     idles_seen = 0;

  // Check each pair at the port: a tag never seen before and above every earlier one, no pair
  // written before a reset once the reset has reached the reader, nothing in a quiet window
  always @(negedge rd_clk) begin
    int tag;
    if (checking) begin
      if (cli_valid === 1'b1) begin
        if (cli_data === IDLE_PAIR) begin
          idles_seen++;
          if (quiet) fail(K_VALID, $sformatf("cli_valid high with an idle pair %s", quiet_reason));
        end else if (cli_data[225 +: 32] === DATA_MARK && !$isunknown(cli_data[482 +: 32])) begin
          tag = cli_data[482 +: 32];
          pairs_seen++;
          if (quiet) fail(K_VALID, $sformatf("cli_valid high with pair %s %s", tag_name(tag), quiet_reason));
          if (delivered.exists(tag)) begin
            fail(K_REPEAT, $sformatf("repeated pair %s with cli_valid high", tag_name(tag)));
          end else if (tag < last_tag) begin
            fail(K_ORDER, $sformatf("pair %s after tag %0d", tag_name(tag), last_tag));
          end
          if (tag < old_limit) begin
            fail(K_OLD, $sformatf("old pair %s, written before the reset, after the reset reached the reader",
              tag_name(tag)));
          end
          delivered[tag] = 1'b1;
          if (tag > last_tag) last_tag = tag;
          if (mark_tag > 0 && tag >= mark_tag) delivered_marked++;
          delivered_ps.push_back(now_ps() - CLIENT_PS / 2);
          delivered_top.push_back(last_tag);
          if (delivered_ps.size() > 64) begin
            delivered_floor = delivered_top.pop_front();
            void'(delivered_ps.pop_front());
          end
        end else begin
          fail(K_UNKNOWN, $sformatf("cli_valid high with a pair that is neither tagged nor idle: %h", cli_data));
        end
      end else if (cli_valid !== 1'b0) begin
        fail(K_UNKNOWN, "cli_valid unknown");
      end
    end
  end

  // Find the highest tag sent by a given time
  function automatic int delivered_by(input longint at_ps);
    int top;
    top = delivered_floor;
    foreach (delivered_ps[i]) begin
      if (delivered_ps[i] <= at_ps) top = delivered_top[i];
    end
    return top;
  endfunction

  // Fill and overflow against the pairs in flight. The writer's view trails the reader by the
  // crossing, so a pair counts as gone only once it left the port view_lag_ps before the edge.
  // Pairs lost to a reset stay counted until a later pair is sent, which only loosens the bound.
  int accepted [$];
  int view_bound = 6;
  int full_bound = 6;
  int overflows = 0;

  always @(posedge wr_clk) begin
    int gone;
    if (checking) begin
      if (!$isunknown(fifo_view) && fifo_view > view_bound) begin
        fail(K_VIEW, $sformatf("fifo_view %0d with at most %0d pairs in flight", fifo_view, view_bound));
      end
      if (ev_overflow === 1'b1) overflows++;
      if (ev_overflow === 1'b1 && full_bound < FIFO_ENTRIES) begin
        fail(K_OVERFLOW, $sformatf("overflow counted with at most %0d pairs in flight", full_bound));
      end
    end
    gone = delivered_by(now_ps() - view_lag_ps);
    while (accepted.size() > 0 && accepted[0] <= gone) begin
      void'(accepted.pop_front());
    end
    full_bound = accepted.size();
    if (u_dut.wr_accept === 1'b1) begin
      accepted.push_back(pair_data[482 +: 32]);
      if (mark_tag > 0 && pair_data[482 +: 32] >= mark_tag) accepted_marked++;
    end
    view_bound = accepted.size();
  end

  // Pointer histories, as changes and their times
  logic [5:0] wr_ptr_value [$];
  longint     wr_ptr_since [$];
  logic [5:0] rd_ptr_value [$];
  longint     rd_ptr_since [$];

  always @(u_dut.wr_ptr) begin
    wr_ptr_value.push_back(u_dut.wr_ptr);
    wr_ptr_since.push_back(now_ps());
    if (wr_ptr_value.size() > 40) begin
      void'(wr_ptr_value.pop_front());
      void'(wr_ptr_since.pop_front());
    end
  end

  always @(u_dut.rd_ptr) begin
    rd_ptr_value.push_back(u_dut.rd_ptr);
    rd_ptr_since.push_back(now_ps());
    if (rd_ptr_value.size() > 40) begin
      void'(rd_ptr_value.pop_front());
      void'(rd_ptr_since.pop_front());
    end
  end

  function automatic bit held_since(input logic [5:0] values [$], input longint since [$], input logic [5:0] code,
                                    input longint from_ps);
    for (int i = 0; i < values.size(); i++) begin
      if (values[i] === code && (i == values.size() - 1 || since[i + 1] > from_ps)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Check each copy of a pointer in every cycle in which its side trusts it: a state that the
  // source held within the window, reached from the last trusted copy by forward steps only, at
  // most one per line cycle and two per client cycle. The reader trusts its copy while it runs,
  // except in a cycle that ends in its reset branch, where the copy reaches no register.
  bit         writer_trusted = 1'b0;
  logic [5:0] writer_copy;
  int         writer_checks = 0;
  bit         reader_trusted = 1'b0;
  logic [5:0] reader_copy;
  int         reader_checks = 0;

  always @(posedge wr_clk) begin
    if (checking && u_dut.wr_open === 1'b1) begin
      writer_checks++;
      if (!held_since(rd_ptr_value, rd_ptr_since, u_dut.wr_rd_ptr, now_ps() - rd_window_ps)) begin
        fail(K_RD_HELD, $sformatf("writer open with read pointer %b, a state the reader did not hold in the last %0d ps",
          u_dut.wr_rd_ptr, rd_window_ps));
      end
      if (writer_trusted && !steps_within(writer_copy, u_dut.wr_rd_ptr, 1)) begin
        fail(K_RD_STEP, $sformatf("writer open while its read pointer stepped from %b to %b", writer_copy,
          u_dut.wr_rd_ptr));
      end
      writer_trusted = 1'b1;
      writer_copy = u_dut.wr_rd_ptr;
    end else begin
      writer_trusted = 1'b0;
    end
  end

  always @(posedge rd_clk) begin
    if (checking && u_dut.rd_hold === 1'b0 && rd_rst_n === 1'b1 && rd_writer_ready === 1'b1) begin
      reader_checks++;
      if (!held_since(wr_ptr_value, wr_ptr_since, u_dut.rd_wr_ptr, now_ps() - wr_window_ps)) begin
        fail(K_WR_HELD, $sformatf("reader running with write pointer %b, a state the writer did not hold in the last %0d ps",
          u_dut.rd_wr_ptr, wr_window_ps));
      end
      if (reader_trusted && !steps_within(reader_copy, u_dut.rd_wr_ptr, 2)) begin
        fail(K_WR_STEP, $sformatf("reader running while its write pointer stepped from %b to %b", reader_copy,
          u_dut.rd_wr_ptr));
      end
      reader_trusted = 1'b1;
      reader_copy = u_dut.rd_wr_ptr;
    end else begin
      reader_trusted = 1'b0;
    end
  end

  // Drive the lock state on the client clock
  task automatic set_locked(input logic locked);
    @(negedge rd_clk);
    rd_locked = locked;
  endtask

  // Wait until the writer accepts pairs and the reader takes them
  task automatic wait_open(input string what);
    int cycles;
    cycles = 0;
    while (!(u_dut.wr_open === 1'b1 && u_dut.rd_hold === 1'b0) && cycles < OPEN_TIMEOUT) begin
      @(posedge wr_clk);
      cycles++;
    end
    if (cycles >= OPEN_TIMEOUT) fail(K_RESTART, $sformatf("no restart within %0d line cycles %s", OPEN_TIMEOUT, what));
  endtask

  // Wait until the writer stops accepting pairs
  task automatic wait_closed(input string what);
    int cycles;
    cycles = 0;
    while (u_dut.wr_open !== 1'b0 && cycles < 100) begin
      @(posedge wr_clk);
      cycles++;
    end
    if (cycles >= 100) fail(K_RESTART, $sformatf("the writer stayed open %s", what));
  endtask

  // Reset both sides together and wait for the restart
  task automatic reset_both();
    offer_left = 0;
    quiet = 1'b0;
    old_limit = 0;
    mark_tag = 0;
    @(negedge wr_clk);
    wr_rst_n = 1'b0;
    @(negedge rd_clk);
    rd_rst_n = 1'b0;
    repeat (6) @(negedge wr_clk);
    wr_rst_n = 1'b1;
    @(negedge rd_clk);
    rd_rst_n = 1'b1;
    wait_open("after the reset of both sides");
  endtask

  // Hold the line reset from line edge `phase` of the pattern for four line cycles
  int reset_tag;

  task automatic line_reset(input int phase);
    do @(posedge wr_clk); while ((now_ps() + LINE_PS) % PATTERN_PS != phase * LINE_PS);
    @(negedge wr_clk);
    wr_rst_n = 1'b0;
    @(posedge wr_clk);
    reset_tag = next_tag;
    repeat (3) @(posedge wr_clk);
    @(negedge wr_clk);
    wr_rst_n = 1'b1;
  endtask

  // Hold the client reset from client edge `phase` of the pattern for four client cycles, with the
  // port quiet from its first edge until three cycles after it ends
  task automatic client_reset(input int phase);
    do @(posedge rd_clk); while (((now_ps() - CLIENT_START_PS) % PATTERN_PS / CLIENT_PS + 1) % CLIENT_PHASES != phase);
    @(negedge rd_clk);
    rd_rst_n = 1'b0;
    @(posedge rd_clk);
    reset_tag = next_tag;
    old_limit = reset_tag;
    quiet = 1'b1;
    quiet_reason = "during the client reset";
    repeat (3) @(posedge rd_clk);
    @(negedge rd_clk);
    rd_rst_n = 1'b1;
    repeat (4) @(posedge rd_clk);
    quiet = 1'b0;
  endtask

  // Watch a line reset reach the reader: the port is quiet from the edge after the reader sees the
  // writer not ready until three cycles after it sees it ready again, and no pair written before
  // the reset may follow
  task automatic line_reset_reach();
    fork : f_reach
      wait (rd_writer_ready === 1'b0);
      repeat (60) @(posedge rd_clk);
    join_any
    disable f_reach;
    if (rd_writer_ready !== 1'b0) begin
      fail(K_RESTART, "the reader never saw the writer not ready");
      return;
    end
    @(posedge rd_clk);
    quiet = 1'b1;
    quiet_reason = "after the line reset reached the reader";
    old_limit = reset_tag;
    fork : f_ready
      wait (rd_writer_ready === 1'b1);
      repeat (OPEN_TIMEOUT) @(posedge rd_clk);
    join_any
    disable f_ready;
    repeat (3) @(posedge rd_clk);
    quiet = 1'b0;
  endtask

  // Stop the traffic, drain the FIFO and check that every pair accepted after the restart came out
  task automatic drain_and_count(input string what);
    offer_left = 0;
    repeat (40) @(posedge rd_clk);
    if (accepted_marked == 0 || delivered_marked != accepted_marked) begin
      fail(K_RESTART, $sformatf("%0d of %0d pairs accepted %s came out", delivered_marked, accepted_marked, what));
    end
    mark_tag = 0;
  endtask

  // Start counting pairs from the next tag
  task automatic mark_restart();
    mark_tag = next_tag;
    accepted_marked = 0;
    delivered_marked = 0;
  endtask

  // Line reset with the FIFO empty and the line unlocked, after nine pairs that leave both
  // pointers at 111000
  task automatic empty_unlocked(input int phase);
    int first;
    reset_both();
    set_locked(1'b1);
    first = next_tag;
    offer_share = 2;
    offer_left = 9;
    wait (offer_left == 0);
    repeat (16) @(posedge rd_clk);
    for (int i = 0; i < 9; i++) begin
      if (!delivered.exists(first + i)) fail(K_SETUP, $sformatf("pair %s missing before the reset", tag_name(first + i)));
    end
    if (u_dut.wr_ptr !== 6'b111000 || u_dut.rd_ptr !== 6'b111000) begin
      fail(K_SETUP, $sformatf("pointers at %b and %b before the reset, not 111000", u_dut.wr_ptr, u_dut.rd_ptr));
    end
    set_locked(1'b0);
    repeat (3) @(posedge rd_clk);
    quiet = 1'b1;
    quiet_reason = "while unlocked and empty";
    line_reset(phase);
    wait_open("after the line reset");
    repeat (8) @(posedge rd_clk);
    quiet = 1'b0;

    // Send three pairs through the restarted FIFO
    mark_restart();
    offer_left = 3;
    wait (offer_left == 0);
    drain_and_count("after the restart");
  endtask

  // Line reset with pairs in flight. Pairs are offered in three or four of every five line cycles,
  // from trial to trial, and the traffic runs a number of cycles that changes from trial to trial
  // first, so that the resets meet the pointers at different states. At four in five the reader
  // takes pairs as fast as they come, but the writer's view trails it and reaches six entries.
  task automatic line_in_traffic(input int phase);
    reset_both();
    set_locked(1'b1);
    offer_share = 3 + trial % 2;
    offer_left = TRIAL_TAGS / 2;
    repeat (20 + trial % 12) @(posedge wr_clk);
    fork
      line_reset(phase);
      line_reset_reach();
    join
    wait_open("after the line reset");
    mark_restart();
    repeat (80) @(posedge wr_clk);
    drain_and_count("after the restart");
  endtask

  // Client reset with pairs in flight
  task automatic client_in_traffic(input int phase);
    reset_both();
    set_locked(1'b1);
    offer_share = 3 + trial % 2;
    offer_left = TRIAL_TAGS / 2;
    repeat (20 + trial % 12) @(posedge wr_clk);
    fork
      client_reset(phase);
      wait_closed("after the client reset");
    join
    wait_open("after the client reset");
    mark_restart();
    repeat (80) @(posedge wr_clk);
    drain_and_count("after the restart");
  endtask

  // Run one scenario at every phase and wiring, and list the phases that failed
  int resets = 0;

  task automatic run_group(input int scenario);
    int    phases;
    int    group_resets;
    int    failing;
    bit    wiring_kinds [KINDS];
    string failed_phases;
    string kinds;
    case (scenario)
      1: group_name = "line reset, empty and unlocked";
      2: group_name = "line reset in traffic";
      default: group_name = "client reset in traffic";
    endcase
    phases = scenario == 3 ? CLIENT_PHASES : LINE_PHASES;
    group_failures = 0;
    group_resets = 0;
    failing = 0;
    foreach (group_printed[k]) group_printed[k] = 0;
    for (int wiring = 0; wiring < WIRINGS; wiring++) begin
      set_wiring(wiring);
      failed_phases = "";
      foreach (wiring_kinds[k]) wiring_kinds[k] = 1'b0;
      for (int phase = 0; phase < phases; phase++) begin
        trial++;
        next_tag = trial * TRIAL_TAGS + 1;
        phase_name = scenario == 3 ? $sformatf("client edge %0d of %0d", phase, CLIENT_PHASES)
          : $sformatf("line edge %0d of %0d", phase, LINE_PHASES);
        foreach (trial_kinds[k]) trial_kinds[k] = 1'b0;
        case (scenario)
          1: empty_unlocked(phase);
          2: line_in_traffic(phase);
          default: client_in_traffic(phase);
        endcase
        group_resets++;
        if (trial_kinds.or()) begin
          failing++;
          failed_phases = $sformatf("%s %0d", failed_phases, phase);
          foreach (trial_kinds[k]) wiring_kinds[k] |= trial_kinds[k];
        end
      end
      if (failed_phases != "") begin
        kinds = "";
        foreach (wiring_kinds[k]) begin
          if (wiring_kinds[k]) kinds = {kinds, kinds == "" ? "" : ", ", KIND_NAMES[k]};
        end
        $display("fifo_reset: %s, %s: fails at %s%s (%s)", group_name, wiring_name,
          scenario == 3 ? "client edges" : "line edges", failed_phases, kinds);
      end
    end
    resets += group_resets;
    $display("fifo_reset: %s: %0d resets, %0d failing, %0d failures, at %0.1f us", group_name, group_resets, failing,
      group_failures, $realtime / 1000.0);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    if (!PERIODS_FIT) begin
      $display("fifo_reset: FAIL: clk_line %0d ps and clk_cli %0d ps do not fit a pattern of %0d line and %0d client cycles",
        LINE_PS, CLIENT_PS, LINE_PHASES, CLIENT_PHASES);
      $fatal(1, "fifo_reset: clock periods");
    end
    $display("fifo_reset: seed %0d, %0d wirings, clk_line %0d ps and clk_cli %0d ps, writer and reader phases of the %0g ns pattern%s",
      seed, WIRINGS, LINE_PS, CLIENT_PS, ns(PATTERN_PS), CLIENT_STRETCH_PS == 0 ? ""
      : $sformatf(", with its last client cycle %0d ps longer", CLIENT_STRETCH_PS));
    set_wiring(0);
    reset_both();
    checking = 1'b1;
    run_group(1);
    run_group(2);
    run_group(3);
    $display("fifo_reset: %0d resets in three groups, %0d tagged and %0d idle pairs at the port, %0d overflows",
      resets, pairs_seen, idles_seen, overflows);
    $display("fifo_reset: %0d writer cycles and %0d reader cycles with the pointer copy checked", writer_checks,
      reader_checks);
    if (failures == 0) begin
      $display("FIFO RESET PASS");
      $finish;
    end else begin
      $display("FIFO RESET FAIL: %0d failures", failures);
      $fatal(1, "fifo_reset: failed");
    end
  end

  // Stop a run that hangs, without a verdict
  initial begin
    #200_000;
    $display("fifo_reset: FAIL: still running at 200 us");
    $fatal(1, "fifo_reset: time limit");
  end

endmodule
