// Snowbell-RFA testbench

module rfa_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rfa_pkg::*;
  import rfa_model_pkg::*;

  // Ports
  logic         clk_line = 1'b0;
  logic         rst_line_n = 1'b0;
  logic         line_valid = 1'b0;
  logic [63:0]  line_strip = '0;
  logic [511:0] line_data = '0;
  logic         dec_out_valid;
  logic         dec_out_sof;
  logic [511:0] dec_out_data;
  logic         dec_in_valid = 1'b0;
  logic         dec_in_sof = 1'b0;
  logic [511:0] dec_in_data = '0;
  logic         clk_cli = 1'b0;
  logic         rst_cli_n = 1'b0;
  logic         cli_valid;
  logic [513:0] cli_data;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  snowbell_rfa dut (
    .clk_line     (clk_line),
    .rst_line_n   (rst_line_n),
    .line_valid   (line_valid),
    .line_strip   (line_strip),
    .line_data    (line_data),
    .dec_out_valid(dec_out_valid),
    .dec_out_sof  (dec_out_sof),
    .dec_out_data (dec_out_data),
    .dec_in_valid (dec_in_valid),
    .dec_in_sof   (dec_in_sof),
    .dec_in_data  (dec_in_data),
    .clk_cli      (clk_cli),
    .rst_cli_n    (rst_cli_n),
    .cli_valid    (cli_valid),
    .cli_data     (cli_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Register fields
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0381;
  localparam logic [31:0] STATUS_LOCKED = 32'h01;
  localparam logic [31:0] STATUS_LINE_RESET = 32'h02;
  localparam logic [31:0] STATUS_CLI_RESET = 32'h04;
  localparam logic [31:0] STATUS_INGRESS = 32'h10;
  localparam logic [31:0] STATUS_DOWNSTREAM = 32'he0;
  localparam logic [31:0] STATUS_BANKS_DECPORT = 32'h60;
  localparam logic [31:0] STATUS_DEFRAMER = 32'h80;
  localparam logic [31:0] STATUS_RUNNING = 32'hf1;

  localparam int FRAME_CYCLES = FRAME_WORDS;
  localparam int LOCK_LATENCY = 100;

  // Rows driven on the return port reach the FIFO writer five line cycles later (capture, two rotate
  // stages, block register). The stale check in a clk_line stop takes the write set from this.
  localparam int RETURN_WRITE_LATENCY = 5;
  localparam int WRITE_HOLD_CYCLES = 15;
  localparam int HUNT_BOUND = 4 * FRAME_WORDS + LOCK_LATENCY;

  function automatic logic [31:0] control_value(bit enable, int threshold, int miss_limit);
    return {21'b0, 3'(miss_limit), 4'(threshold), 3'b000, enable};
  endfunction

  localparam logic [11:0] COUNTER_ADDRESSES [6] = '{ADDR_LOCK_LOSS, ADDR_FAW_MISS, ADDR_IDLE_DELETED, ADDR_OVERFLOW,
                                                   ADDR_IDLE_INSERTED, ADDR_UNDERRUN};

  // Run state
  string test_name;
  longint unsigned seed;
  int failures;
  bit keep_going;
  bit outputs_live = 1'b0;
  real watchdog_ns;

  // Clock times in ps
  // The start offsets keep the edges of the three clocks apart. Off-nominal client half periods and
  // phase steps are even numbers of ps, so client edges stay on odd ps and never meet another edge.
  real period_ns;
  int line_half_ps = 500;
  int apb_half_ps = 5000;
  int cli_high_ps = 625;
  int cli_low_ps = 625;
  int cli_stretch_ps = 0;
  bit line_clock_on = 1'b1;
  bit cli_clock_on = 1'b1;
  bit clocks_ready = 1'b0;

  // Line driver state
  rfa_line_source line_source;
  rfa_random line_random;
  bit line_send;
  int strip_mode;
  int line_gap_percent;
  longint line_cycle;
  longint line_words;
  int faws_seen;
  longint faw_cycle [int];
  event line_tick;

  // Return driver state
  rfa_return_source return_source;
  rfa_random return_random;
  bit return_send;
  bit return_close_request;
  bit return_closing;
  bit return_drop_sof;
  int return_gap_percent;
  longint return_rows;
  longint return_frames;
  longint return_start_cycle;
  longint return_base;
  longint return_mark;
  longint return_marks [64];

  // Steady window for the throughput figures
  bit window_on;
  longint window_cycles;
  longint window_line_words;
  longint window_return_rows;

  // Decoder output check
  rfa_row_checker row_checker;
  longint dec_window_start;
  longint dec_window_rows;
  longint expected_first_frame;
  longint dec_quiet_from;
  longint dec_quiet_until;
  longint dec_last_valid_cycle;
  longint dec_rows;
  int dec_alignments;
  longint dec_alignment_cycle;
  longint dec_alignment_frame;

  // Client output check
  rfa_client_checker client_checker;
  longint cli_cycle;
  bit cli_seen_valid;
  bit cli_gap_check;
  bit cli_must_be_low;
  bit cli_idle_only;
  longint cli_stop_valid;
  longint cli_underruns_seen;
  longint cli_valid_cycles;
  event cli_tick;

  // Report a failed check
  task automatic fail(input string message);
    failures++;
    if (failures <= 40) begin
      $display("BENCH FAIL: [%t, line cycle %0d] %s", $realtime, line_cycle, message);
    end
    if (!keep_going) begin
      $error("%s", message);
    end
  endtask

  task automatic note(input string message);
    $display("[%t, line cycle %0d] %s", $realtime, line_cycle, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (condition) begin
      $display("[%t, line cycle %0d] ok: %s", $realtime, line_cycle, message);
    end else begin
      fail(message);
    end
  endtask

  // Clocks
  initial begin
    wait (clocks_ready);
    forever begin
      #(line_half_ps * 1ps);
      if (line_clock_on || clk_line) clk_line = ~clk_line;
    end
  end

  initial begin
    wait (clocks_ready);
    #(201ps);
    forever begin
      #(cli_low_ps * 1ps);
      if (cli_stretch_ps > 0) begin
        #(cli_stretch_ps * 1ps);
        cli_stretch_ps = 0;
      end
      if (cli_clock_on) begin
        clk_cli = 1'b1;
        #(cli_high_ps * 1ps);
        clk_cli = 1'b0;
      end
    end
  end

  initial begin
    wait (clocks_ready);
    #(370ps);
    forever begin
      pclk = 1'b1;
      #(apb_half_ps * 1ps);
      pclk = 1'b0;
      #(apb_half_ps * 1ps);
    end
  end

  // Watchdog
  initial begin
    #1ps;
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // Pick a strip pattern for one line word
  function automatic logic [63:0] strip_pattern();
    logic [63:0] strip;
    int kind;
    int phase;
    int start;
    int length;
    strip = '0;
    if (strip_mode == 0) return strip;
    kind = line_random.below(100);
    if (kind < 40) begin
      phase = line_random.below(16);
      for (int i = 0; i < SLOTS; i++) strip[i] = (i % 16 == phase);
    end else if (kind < 65) begin
      strip = '0;
    end else if (kind < 85) begin
      for (int i = 0; i < SLOTS; i++) strip[i] = line_random.chance(25);
    end else if (kind < 95) begin
      start = line_random.below(SLOTS);
      length = 8 + line_random.below(25);
      for (int i = 0; i < SLOTS; i++) strip[i] = (i >= start && i < start + length);
    end else begin
      strip = '1;
    end
    return strip;
  endfunction

  // Sample the decoder output, then drive the line and return ports
  always @(negedge clk_line) begin
    bit sof;
    row_t data;
    string message;
    line_cycle++;

    // Check the decoder output
    if (outputs_live) begin
      if ($isunknown(dec_out_valid) || $isunknown(dec_out_sof)) begin
        fail("dec_out_valid or dec_out_sof is unknown");
      end else if (dec_out_valid) begin
        dec_rows++;
        if (window_on && dec_window_start > 0) dec_window_rows++;
        dec_last_valid_cycle = line_cycle;
        if (line_cycle >= dec_quiet_from && line_cycle < dec_quiet_until) begin
          fail($sformatf("dec_out_valid high %0d cycles into a quiet window that began at cycle %0d",
                         line_cycle - dec_quiet_from, dec_quiet_from));
        end
        if (row_checker != null && line_source != null) begin
          message = row_checker.row(dec_out_sof, dec_out_data, line_source.frame);
          if (message != "") begin
            fail({"dec_out: ", message});
          end else if (row_checker.alignments != dec_alignments) begin
            dec_alignments = row_checker.alignments;
            dec_alignment_cycle = line_cycle;
            dec_alignment_frame = row_checker.frame;
            note($sformatf("dec_out starts with row 0 of frame %0d", row_checker.frame));
            if (expected_first_frame >= 0 && row_checker.frame != expected_first_frame) begin
              fail($sformatf("dec_out starts with frame %0d, expected frame %0d (the first frame after lock)",
                             row_checker.frame, expected_first_frame));
            end
            expected_first_frame = -1;
          end
        end
      end else if (dec_out_sof) begin
        fail("dec_out_sof high without dec_out_valid");
      end
      if (line_cycle == dec_quiet_from && row_checker != null) begin
        row_checker.expect_restart();
      end
    end

    // Drive the line port
    if (line_send && line_source != null && !(line_gap_percent > 0 && line_random.chance(line_gap_percent))) begin
      line_strip = strip_pattern();
      line_data = line_source.line_word(line_strip);
      line_valid = 1'b1;
      line_words++;
      while (faws_seen < line_source.faws_sent) begin
        faw_cycle[faws_seen] = line_cycle;
        faws_seen++;
      end
    end else begin
      line_valid = 1'b0;
      line_strip = '0;
      line_data = line_random.row();
    end

    // Drive the return port
    if (return_send && return_source != null && !(return_gap_percent > 0 && return_random.chance(return_gap_percent))) begin
      if (return_source.row == 0 && return_close_request) begin
        return_source.source.closing = 1'b1;
        return_close_request = 1'b0;
        return_closing = 1'b1;
      end
      return_source.next_row(sof, data);
      if (sof && return_drop_sof) begin
        sof = 1'b0;
        return_drop_sof = 1'b0;
        note("return row 0 sent without dec_in_sof");
      end
      dec_in_valid = 1'b1;
      dec_in_sof = sof;
      dec_in_data = data;
      return_rows++;
      if (return_source.started.size() > 0) return_base = client_checker.added;
      while (return_source.started.size() > 0) begin
        client_checker.add(return_source.started.pop_front());
      end
      return_mark = return_base + return_source.complete;
      if (return_source.row == 0) begin
        return_frames++;
        if (return_source.faults != 0) fail("return frame builder lost its block alignment");
        if (return_closing) begin
          return_send = 1'b0;
          return_closing = 1'b0;
        end
      end
    end else begin
      dec_in_valid = 1'b0;
      dec_in_sof = 1'b0;
      dec_in_data = return_random.row();
    end

    return_marks[line_cycle % 64] = return_mark;

    if (window_on) begin
      window_cycles++;
      if (line_valid) window_line_words++;
      if (dec_in_valid) window_return_rows++;
    end
    -> line_tick;
  end

  // Check the client stream
  always @(negedge clk_cli) begin
    string message;
    cli_cycle++;
    if (outputs_live) begin
      if ($isunknown(cli_valid)) begin
        fail("cli_valid is unknown");
      end else if (cli_valid) begin
        cli_valid_cycles++;
        if (cli_must_be_low) begin
          fail($sformatf("cli_valid high while it must be low (data %h)", cli_data));
        end
        if (cli_idle_only) begin
          cli_stop_valid++;
          if (cli_data !== {IDLE_BLOCK, IDLE_BLOCK}) begin
            fail($sformatf("data pair on the client port where only inserted idle pairs may come (%h)", cli_data));
          end
        end
        message = client_checker.pair(cli_data);
        if (message != "") fail({"cli: ", message});
        cli_seen_valid = 1'b1;
      end else if (cli_gap_check && cli_seen_valid) begin
        if (client_checker.last_ended) begin
          fail("cli_valid low between packets while locked");
        end else begin
          cli_underruns_seen++;
        end
      end
    end
    -> cli_tick;
  end

  // Wait tasks
  task automatic wait_lines(input longint count);
    repeat (count) @(line_tick);
  endtask

  task automatic wait_clis(input longint count);
    repeat (count) @(cli_tick);
  endtask

  task automatic wait_faw(input int frame);
    while (faws_seen <= frame) @(line_tick);
  endtask

  task automatic wait_dec_rows(input longint count, input longint limit, input string what);
    longint start;
    start = line_cycle;
    while (row_checker.rows < count && line_cycle - start < limit) @(line_tick);
    if (row_checker.rows < count) begin
      fail($sformatf("%s: only %0d of %0d decoder rows seen within %0d cycles", what, row_checker.rows, count, limit));
    end
  endtask

  // Drive APB 3 ns after the rising edge and sample it 8 ns after
  task automatic apb_edge();
    @(posedge pclk);
    #(apb_half_ps * 0.6ps);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waits);
    apb_edge();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_edge();
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #(apb_half_ps * 1ps);
      if (presetn && $isunknown(apb_pready)) begin
        fail($sformatf("apb_pready unknown at address %h", address));
      end
      if (apb_pready === 1'b1) break;
      if (presetn && apb_prdata !== 32'h0) begin
        fail($sformatf("apb_prdata %h while apb_pready is low", apb_prdata));
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to %h got no apb_pready within 400 cycles", address));
        break;
      end
      apb_edge();
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(apb_pslverr) || $isunknown(apb_prdata)) begin
      fail($sformatf("apb_pslverr or apb_prdata unknown at the end of an access to %h", address));
    end
    if (write && !error && apb_prdata !== 32'h0) begin
      fail($sformatf("apb_prdata %h on a write to %h", apb_prdata, address));
    end
    apb_edge();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Read four registers in back-to-back transfers, with no idle cycle between them
  task automatic apb_read_burst(input logic [11:0] addresses [4], output logic [31:0] values [4], output bit errors [4]);
    int waits;
    apb_edge();
    for (int i = 0; i < 4; i++) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = addresses[i];
      apb_edge();
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        #(apb_half_ps * 1ps);
        if (apb_pready === 1'b1 || waits > 400) break;
        waits++;
        apb_edge();
      end
      if (waits > 400) fail($sformatf("back-to-back read of %h got no apb_pready", addresses[i]));
      values[i] = apb_prdata;
      errors[i] = apb_pslverr;
      apb_edge();
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Read, retrying while the domain is in reset or busy
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    for (int attempt = 0; attempt < 60; attempt++) begin
      apb_access(1'b0, address, 32'h0, data, error, waits);
      if (!error) return;
      repeat (4) @(posedge pclk);
    end
    fail($sformatf("read of %h kept failing with apb_pslverr", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bit error;
    int waits;
    logic [31:0] unused;
    for (int attempt = 0; attempt < 60; attempt++) begin
      apb_access(1'b1, address, data, unused, error, waits);
      if (!error) return;
      repeat (4) @(posedge pclk);
    end
    fail($sformatf("write of %h to %h kept failing with apb_pslverr", data, address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    check(data === value, $sformatf("%s reads %h (expected %h)", what, data, value));
  endtask

  // Expect an access to end at once with apb_pslverr
  task automatic reg_expect_error(input bit write, input logic [11:0] address, input int max_waits, input string what);
    logic [31:0] data;
    bit error;
    int waits;
    apb_access(write, address, 32'hffff_ffff, data, error, waits);
    check(error && waits <= max_waits,
          $sformatf("%s ends with apb_pslverr after %0d wait cycles (error %0d, at most %0d waits)", what, waits, error, max_waits));
  endtask

  // Poll STATUS until its masked value matches
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input longint limit,
                             input string what, output longint cycles);
    logic [31:0] data;
    longint start;
    start = line_cycle;
    forever begin
      reg_read(ADDR_STATUS, data);
      if ((data & mask) == value) break;
      if (line_cycle - start > limit) begin
        fail($sformatf("%s: STATUS %h after %0d line cycles (want %h under mask %h)", what, data, line_cycle - start, value, mask));
        break;
      end
    end
    cycles = line_cycle - start;
    note($sformatf("%s: STATUS %h after %0d line cycles", what, data, cycles));
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    check((data & mask) == value, $sformatf("%s: STATUS %h (want %h under mask %h)", what, data, value, mask));
  endtask

  // Assert all three resets together, then release each away from its clock edge
  task automatic power_up();
    rst_line_n = 1'b0;
    rst_cli_n = 1'b0;
    presetn = 1'b0;
    #(300ns);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk_cli);
    rst_cli_n = 1'b1;
    @(negedge clk_line);
    rst_line_n = 1'b1;
    wait_lines(40);
    outputs_live = 1'b1;
    note("resets released");
  endtask

  // Start the transmit stream with frame 0 after offset symbols and junk words
  task automatic start_line(input int offset, input int junk_words, input int faw_errors);
    line_source = new(seed, offset, junk_words);
    line_source.default_faw_errors = faw_errors;
    row_checker = new(seed);
    faws_seen = 0;
    line_send = 1'b1;
    note($sformatf("line stream starts: FAW at symbol offset %0d, frame 0 after %0d words", offset, junk_words));
  endtask

  // Start a new return stream at row 0 of a frame
  task automatic start_return(input int max_packet, input int max_gap);
    return_source = new(seed ^ 64'(return_frames + 1) ^ 64'h7200, max_packet, max_gap);
    client_checker.new_epoch();
    return_close_request = 1'b0;
    return_closing = 1'b0;
    return_start_cycle = line_cycle;
    @(line_tick);
    return_send = 1'b1;
    note("return stream starts");
  endtask

  task automatic stop_return();
    return_send = 1'b0;
    note("return stream stops");
  endtask

  // Finish the return stream after one more frame that ends in idles
  task automatic close_return();
    return_close_request = 1'b1;
    while (return_send) @(line_tick);
    note($sformatf("return stream ends after %0d frames", return_frames));
  endtask

  // Cut the return frame short and start the next one at once
  task automatic abort_return_frame();
    code_t lost [$];
    string message;
    int cut_row;
    cut_row = return_source.row;
    return_source.abort(lost);
    message = client_checker.retract(lost);
    if (message != "") fail(message);
    note($sformatf("return frame cut after row %0d, %0d blocks not sent whole", cut_row, lost.size()));
  endtask

  task automatic wait_lock(input longint limit, input string what, output longint cycles);
    wait_status(STATUS_RUNNING, STATUS_RUNNING, limit, what, cycles);
  endtask

  // Next frame whose FAW is not yet built
  function automatic int next_faw_frame();
    return (line_source.word == 0) ? line_source.frame : line_source.frame + 1;
  endfunction

  // Expect the decoder output to stop, then restart at a frame
  task automatic expect_dec_restart(input longint from_cycle, input longint length);
    dec_quiet_from = from_cycle;
    dec_quiet_until = from_cycle + length;
  endtask

  // Drain the return stream, disable to stop insertion, and balance the idle blocks
  task automatic client_accounting(input bit exact_underruns);
    logic [31:0] deleted;
    logic [31:0] inserted;
    logic [31:0] underruns;
    logic [31:0] overflows;
    longint lhs;
    longint rhs;
    longint cycles;
    close_return();
    window_on = 1'b0;
    wait_lines(300);
    cli_gap_check = 1'b0;
    reg_write(ADDR_CONTROL, control_value(1'b0, 8, 3));
    expect_dec_restart(line_cycle + 4, 900);
    wait_status(STATUS_RUNNING, 32'h0, 400, "disable after traffic", cycles);
    wait_clis(200);
    reg_read(ADDR_IDLE_DELETED, deleted);
    reg_read(ADDR_IDLE_INSERTED, inserted);
    reg_read(ADDR_UNDERRUN, underruns);
    reg_read(ADDR_OVERFLOW, overflows);
    note($sformatf("client stream: %0d pairs, %0d non-idle blocks matched, %0d idle blocks sent, %0d idle blocks out",
                   client_checker.pairs, client_checker.matched, client_checker.in_idle, client_checker.out_idle));
    note($sformatf("counters: IDLE_DELETED %0d, IDLE_INSERTED %0d, UNDERRUN %0d, OVERFLOW %0d",
                   deleted, inserted, underruns, overflows));
    check(overflows == 0, "OVERFLOW is 0");
    check(client_checker.expected.size() == 0,
          $sformatf("every non-idle block reached the client (%0d missing)", client_checker.expected.size()));
    check(client_checker.dropped == 0, $sformatf("no non-idle block was skipped (%0d)", client_checker.dropped));
    lhs = client_checker.out_idle + longint'(deleted);
    rhs = client_checker.in_idle + 2 * longint'(inserted);
    check(lhs == rhs || lhs + 1 == rhs,
          $sformatf("idle balance: out %0d + deleted %0d = %0d, in %0d + 2 x inserted %0d = %0d (one half pair may be discarded)",
                    client_checker.out_idle, deleted, lhs, client_checker.in_idle, inserted, rhs));
    if (exact_underruns) begin
      check(longint'(underruns) == cli_underruns_seen,
            $sformatf("UNDERRUN %0d equals the empty cycles inside packets seen at the port (%0d)", underruns, cli_underruns_seen));
    end
  endtask

  // Workload run
  task automatic run_workload();
    longint cycles;
    int faults;
    real line_rate;
    real return_rate;

    // Check the model's own pieces
    faults = interleaver_self_test(seed, 2 * TOTAL_DELAY + 200);
    check(faults == 0, $sformatf("model interleaver and deinterleaver agree with the closed form (%0d faults)", faults));
    check(idle_block() == IDLE_BLOCK, "model idle block equals IDLE_BLOCK");

    power_up();
    reg_write(ADDR_CONTROL, control_value(1'b1, 0, 3));
    start_line(13, 2, 0);
    expected_first_frame = 1;
    wait_lock(2 * FRAME_CYCLES, "lock at threshold 0", cycles);
    start_return(48, 6);
    cli_gap_check = 1'b1;
    window_on = 1'b1;

    // Run until branch 0 has wrapped twice and been read back
    wait_dec_rows(1, 3 * FRAME_CYCLES, "first decoder row");
    dec_window_start = line_cycle;
    wait_dec_rows(TOTAL_DELAY + 200, 4 * FRAME_CYCLES, "workload");
    while (return_frames < 2) @(line_tick);
    client_accounting(1'b1);

    line_rate = 100.0 * window_line_words / window_cycles;
    return_rate = 100.0 * window_return_rows / window_cycles;
    note($sformatf("steady window of %0d line cycles: %0d line words, %0d return rows, %0d decoder rows",
                   window_cycles, window_line_words, window_return_rows, dec_rows));
    $display("FIGURE line_rate_pct %0.1f", line_rate);
    $display("FIGURE return_rate_pct %0.1f", return_rate);
    check(line_rate >= 100.0 && return_rate >= 100.0, "both ports carried a word in every cycle of the steady window");
    check(dec_window_rows * FRAME_WORDS >= (window_cycles - (dec_window_start - return_start_cycle)) * FRAME_ROWS - FRAME_WORDS,
          $sformatf("decoder output kept one row per row slot: %0d rows in %0d cycles", dec_window_rows,
                    window_cycles - (dec_window_start - return_start_cycle)));
    check(row_checker.rows >= TOTAL_DELAY + 200, $sformatf("%0d decoder rows checked", row_checker.rows));
  endtask

  // Hunt run
  // Latest frame whose FAW was sent before a cycle
  function automatic int faw_before(longint cycle);
    int frame;
    frame = -1;
    while (faw_cycle.exists(frame + 1) && faw_cycle[frame + 1] <= cycle) frame++;
    return frame;
  endfunction

  task automatic run_hunt();
    longint cycles;
    longint start;
    logic [31:0] data;
    int frame;
    int lock_frame;
    int sets;
    longint longest;

    power_up();
    reg_write(ADDR_CONTROL, control_value(1'b1, 15, 3));
    reg_expect(ADDR_CONTROL, control_value(1'b1, 15, 3), "CONTROL with threshold 15");

    // Frames 0 to 3 carry T + 1 errors at offset 63, later frames exactly T
    start_line(63, 0, 15);
    for (int f = 0; f < 4; f++) line_source.faw_errors[f] = 16;
    while (faws_seen < 4) begin
      reg_read(ADDR_STATUS, data);
      if (data & STATUS_LOCKED) begin
        fail($sformatf("locked on a FAW with 16 bit errors at threshold 15 (STATUS %h)", data));
        break;
      end
      if (data & STATUS_DOWNSTREAM) begin
        fail($sformatf("downstream gate enabled while the line hunts (STATUS %h)", data));
        break;
      end
    end
    wait_lines(LOCK_LATENCY);
    expect_status(STATUS_RUNNING, STATUS_INGRESS, "no lock after four frames with threshold + 1 errors, ingress gate alone open");

    // Lock on exactly T errors within four frame periods
    start = faw_cycle[3];
    wait_lock(HUNT_BOUND, "lock with 15 errors at threshold 15", cycles);
    cycles = line_cycle - start;
    check(cycles <= HUNT_BOUND, $sformatf("lock %0d cycles after the first FAW with threshold errors (bound %0d)", cycles, HUNT_BOUND));

    // Infer the number of searched sets from the locking frame, since offset 63 lies in the last set
    lock_frame = faw_before(line_cycle);
    sets = lock_frame - 3;
    check(sets == 1 || sets == 2 || sets == 4,
          $sformatf("lock on the FAW of frame %0d fits searched sets of 64, 32 or 16 offsets", lock_frame));
    if (sets < 1) sets = 1;
    note($sformatf("lock on frame %0d: %0d offsets searched per word", lock_frame, 64 / sets));

    // Check the slip with two FAWs in lock
    frame = next_faw_frame();
    wait_faw(frame + 1);
    wait_lines(LOCK_LATENCY);
    reg_expect(ADDR_FAW_MISS, 32'h0, "FAW_MISS after two frames in lock");
    expect_status(STATUS_LOCKED, STATUS_LOCKED, "still locked");

    // Hunt afresh at threshold 0 from several stream phases
    line_source.default_faw_errors = 0;
    longest = 0;
    hunt_again(57, longest);
    hunt_again(20, longest);
    hunt_again(40, longest);
    $display("FIGURE hunt_lock_cycles %0d", longest);
  endtask

  // Disable after a FAW, shift the stream while ingress is closed, then enable and lock afresh
  // The phase that the compactor keeps across a disable is not specified, so only the bound is checked.
  task automatic hunt_again(input int junk, inout longint longest);
    longint cycles;
    longint start;
    int frame;
    int lock_frame;
    int alignments;

    // Disable just after a FAW has passed
    frame = next_faw_frame();
    wait_faw(frame);
    reg_write(ADDR_CONTROL, control_value(1'b0, 0, 3));
    expect_dec_restart(line_cycle + 4, 3 * FRAME_CYCLES);
    wait_status(STATUS_RUNNING, 32'h0, 400, "disable", cycles);
    line_source.insert_junk(junk);
    note($sformatf("%0d junk symbols put into the stream while disabled", junk));
    wait_faw(frame + 1);
    wait_lines(30);

    // Enable and expect a fresh hunt
    start = line_cycle;
    alignments = dec_alignments;
    reg_write(ADDR_CONTROL, control_value(1'b1, 0, 3));
    expect_status(STATUS_LOCKED | STATUS_INGRESS, STATUS_INGRESS, "hunting after the enable");
    wait_lock(HUNT_BOUND + 200, "lock at threshold 0 after the enable", cycles);
    cycles = line_cycle - start;
    lock_frame = faw_before(line_cycle);
    note($sformatf("hunt started %0d cycles after the FAW of frame %0d and locked on frame %0d",
                   start - faw_cycle[frame + 1], frame + 1, lock_frame));
    if (cycles > longest) longest = cycles;
    check(cycles <= HUNT_BOUND, $sformatf("lock %0d cycles after the hunt started (bound %0d, four frames plus latency)", cycles, HUNT_BOUND));
    reg_expect(ADDR_LOCK_LOSS, 32'h0, "LOCK_LOSS after a disable");
    reg_expect(ADDR_FAW_MISS, 32'h0, "FAW_MISS after the fresh lock");

    // Check rows from the first frame after the new lock
    while (dec_alignments == alignments && line_cycle - start < HUNT_BOUND + 3 * FRAME_CYCLES) @(line_tick);
    check(dec_alignments != alignments, "decoder output restarted after the fresh lock");
    check(dec_alignment_frame == lock_frame + 1,
          $sformatf("output restarts at frame %0d, the first after the lock on frame %0d", dec_alignment_frame, lock_frame));
    wait_dec_rows(row_checker.rows + 64, 200, "rows after the fresh lock");
  endtask

  // Lock loss run
  task automatic run_lockloss();
    longint cycles;
    longint loss_cycle;
    int frame;
    int alignments;

    power_up();
    reg_write(ADDR_CONTROL, control_value(1'b1, 8, 2));

    // Put T errors in every FAW and corrupt frames 2, 4 and 5
    start_line(1, 2, 8);
    line_source.faw_errors[2] = 128;
    line_source.faw_errors[4] = 128;
    line_source.faw_errors[5] = 128;
    expected_first_frame = 1;
    wait_lock(2 * FRAME_CYCLES, "lock", cycles);
    start_return(48, 6);

    wait_faw(2);
    wait_lines(LOCK_LATENCY);
    expect_status(STATUS_RUNNING, STATUS_RUNNING, "locked after one missed FAW");
    reg_expect(ADDR_FAW_MISS, 32'd1, "FAW_MISS after one miss");
    wait_faw(4);
    wait_lines(LOCK_LATENCY);
    expect_status(STATUS_RUNNING, STATUS_RUNNING, "locked after a good FAW and one more miss");
    reg_expect(ADDR_FAW_MISS, 32'd2, "FAW_MISS after two misses");

    // Lose lock on the second miss in a row
    wait_faw(5);
    loss_cycle = faw_cycle[5];
    expect_dec_restart(loss_cycle + 32, 900);
    stop_return();
    wait_status(STATUS_RUNNING, STATUS_INGRESS, 300, "lock loss after miss_limit misses", cycles);
    note($sformatf("last decoder row %0d cycles after the FAW", dec_last_valid_cycle - loss_cycle));
    reg_expect(ADDR_LOCK_LOSS, 32'd1, "LOCK_LOSS after the loss");
    reg_expect(ADDR_FAW_MISS, 32'd3, "FAW_MISS after the loss");
    wait_lock(HUNT_BOUND, "re-lock", cycles);
    start_return(48, 6);

    // Repeat the word before a FAW, so the FAW comes one word late
    reg_write(ADDR_CONTROL, control_value(1'b1, 8, 1));
    frame = next_faw_frame();
    line_source.repeat_before[frame] = 1'b1;
    alignments = dec_alignments;
    wait_faw(frame);
    loss_cycle = faw_cycle[frame] - 1;
    expect_dec_restart(loss_cycle + 32, 900);
    stop_return();
    note($sformatf("word before the FAW of frame %0d sent twice", frame));
    wait_lock(HUNT_BOUND, "locked again after the late FAW", cycles);
    start_return(48, 6);
    reg_expect(ADDR_LOCK_LOSS, 32'd2, "LOCK_LOSS after the late FAW");
    reg_expect(ADDR_FAW_MISS, 32'd4, "FAW_MISS after the late FAW");

    // Check that the output resumes at a later frame
    while (dec_alignments == alignments && line_cycle - loss_cycle < 6 * FRAME_CYCLES + TOTAL_DELAY) @(line_tick);
    check(dec_alignments != alignments, "decoder output resumed after the late FAW");
    check(dec_alignment_frame > frame && dec_alignment_frame <= frame + 5,
          $sformatf("output resumes at frame %0d (late FAW in frame %0d)", dec_alignment_frame, frame));
    note($sformatf("output resumed %0d cycles after the late FAW", dec_alignment_cycle - loss_cycle));
    if (dec_alignment_frame == frame + 1) note("lock was found on the late FAW itself, during the drain");
    wait_dec_rows(row_checker.rows + 64, 200, "rows after the late FAW");
    check(client_checker.matched > 0, $sformatf("%0d client blocks matched", client_checker.matched));
  endtask

  // Disable run
  task automatic run_disable();
    longint cycles;
    longint issued;
    longint done;
    longint matched;
    int frame;

    power_up();
    start_line(6, 2, 8);
    expected_first_frame = 1;
    wait_lock(2 * FRAME_CYCLES, "lock with threshold errors", cycles);
    start_return(48, 6);
    cli_gap_check = 1'b1;
    wait_dec_rows(200, 3 * FRAME_CYCLES, "before disable");

    // Clear enable in mid-traffic
    cli_gap_check = 1'b0;
    issued = line_cycle;
    reg_write(ADDR_CONTROL, control_value(1'b0, 8, 3));
    done = line_cycle;
    expect_dec_restart(done + 4, 900);
    stop_return();
    wait_lines(8);
    check(dec_last_valid_cycle <= done + 4,
          $sformatf("dec_out_valid low within 4 cycles of the write completing (last row %0d cycles after the write was issued, write took %0d)",
                    dec_last_valid_cycle - issued, done - issued));
    wait_status(32'hf1, 32'h0, 300, "disabled: hunt state and every gate closed", cycles);
    reg_expect(ADDR_LOCK_LOSS, 32'h0, "LOCK_LOSS after a disable");

    // Check that no FAW locks while disabled
    frame = next_faw_frame();
    wait_faw(frame);
    wait_lines(LOCK_LATENCY);
    expect_status(32'hf1, 32'h0, "still disabled after a FAW passed");

    // Enable again
    reg_write(ADDR_CONTROL, control_value(1'b1, 8, 3));
    wait_status(STATUS_INGRESS, STATUS_INGRESS, 100, "ingress gate open after enable", cycles);
    wait_lock(HUNT_BOUND, "lock after enable", cycles);
    start_return(48, 6);
    matched = client_checker.matched;
    wait_dec_rows(row_checker.rows + 64, 3 * FRAME_CYCLES + 200, "rows after enable");
    check(dec_alignments >= 2, "decoder output restarted after enable");
    check(client_checker.matched > matched, $sformatf("client blocks after enable (%0d)", client_checker.matched - matched));
  endtask

  // Gaps run
  task automatic run_gaps();
    longint cycles;
    longint stop_cycle;
    longint matched;
    longint frame;
    logic [31:0] data;

    power_up();
    strip_mode = 1;
    line_gap_percent = 8;
    return_gap_percent = 15;
    start_line(44, 3, 8);
    wait_lock(8 * FRAME_CYCLES, "lock with strips and gaps", cycles);
    start_return(48, 6);

    // Cut two return frames short
    while (return_source.row < 517) @(line_tick);
    abort_return_frame();
    wait_lines(300);
    while (return_source.row < 333) @(line_tick);
    abort_return_frame();
    wait_dec_rows(200, 6 * FRAME_CYCLES, "with strips and gaps");
    check(client_checker.dropped == 0 && client_checker.matched > 0,
          $sformatf("client stream intact across cut frames (%0d blocks matched, %0d skipped)", client_checker.matched, client_checker.dropped));

    // Send the next return frame without dec_in_sof, so it follows row 1019 of the last
    frame = return_frames;
    return_drop_sof = 1'b1;
    while (return_frames < frame + 2) @(line_tick);
    check(client_checker.dropped == 0, $sformatf("client stream intact across a frame without dec_in_sof (%0d blocks matched)", client_checker.matched));

    // Stop the line well short of the limit
    line_send = 1'b0;
    wait_lines(900);
    line_send = 1'b1;
    wait_lines(50);
    expect_status(STATUS_RUNNING, STATUS_RUNNING, "locked after a 900-cycle line stop");
    reg_expect(ADDR_LOCK_LOSS, 32'h0, "LOCK_LOSS after a 900-cycle line stop");
    wait_dec_rows(row_checker.rows + 150, 2 * FRAME_CYCLES, "after the short stop");

    // Stop the line past the limit
    line_send = 1'b0;
    stop_cycle = line_cycle;
    wait_lines(LOS_LIMIT - 100);
    expect_status(STATUS_LOCKED, STATUS_LOCKED, "locked before the stop reaches the limit");
    expect_dec_restart(line_cycle, 2 * FRAME_CYCLES);
    while (line_cycle - stop_cycle < LOS_LIMIT + 200) @(line_tick);
    stop_return();
    expect_status(STATUS_RUNNING, STATUS_INGRESS, $sformatf("line stop of %0d cycles", line_cycle - stop_cycle));
    reg_expect(ADDR_LOCK_LOSS, 32'd1, "LOCK_LOSS after the long stop");

    // Resume the line
    line_send = 1'b1;
    wait_lock(8 * FRAME_CYCLES, "re-lock after the stop", cycles);
    start_return(48, 6);
    matched = client_checker.matched;
    wait_lines(1500);
    check(client_checker.matched > matched, $sformatf("client blocks after re-lock (%0d)", client_checker.matched - matched));
  endtask

  // Rate run
  task automatic run_rate();
    longint cycles;
    int steps [3] = '{250, 440, 130};

    power_up();
    start_line(cli_high_ps > 625 ? 2 : 11, 2, 8);
    expected_first_frame = 1;
    wait_lock(2 * FRAME_CYCLES, "lock with threshold errors", cycles);
    start_return(48, 6);
    cli_gap_check = 1'b1;
    window_on = 1'b1;
    for (int i = 0; i < 3; i++) begin
      wait_lines(900);
      cli_stretch_ps = steps[i];
      note($sformatf("client clock phase moved by %0d ps", steps[i]));
    end
    while (return_frames < 3) @(line_tick);
    client_accounting(1'b1);
    if (cli_high_ps + cli_low_ps > 2 * line_half_ps * 5 / 4) run_overflow();
  endtask

  // Overflow a slow client with packets that have no idle between them
  task automatic run_overflow();
    longint cycles;
    longint dropped;
    logic [31:0] overflows;
    reg_write(ADDR_CONTROL, control_value(1'b1, 8, 3));
    wait_lock(HUNT_BOUND, "re-lock for the overflow phase", cycles);
    client_checker.lossy = 1'b1;
    dropped = client_checker.dropped;
    start_return(1200, 0);
    while (return_source.frames < 2) @(line_tick);
    close_return();
    wait_lines(300);
    reg_read(ADDR_OVERFLOW, overflows);
    note($sformatf("overflow phase: %0d non-idle blocks missing from the client stream, OVERFLOW %0d",
                   client_checker.dropped - dropped, overflows));
    check(overflows > 0, "OVERFLOW counts pairs dropped at a full FIFO with no idle to delete");
    check(client_checker.dropped - dropped == 2 * longint'(overflows),
          $sformatf("blocks missing (%0d) are exactly the overflowed pairs (%0d)", client_checker.dropped - dropped, overflows));
    check(client_checker.expected.size() == 0, $sformatf("every other block arrived (%0d missing)", client_checker.expected.size()));
  endtask

  // Pulse the line reset while clk_cli is stopped, then restart clk_cli
  // The reader's synchronizers still hold their values from before the stop, so the first two client
  // edges may send pairs that it had already seen, in order. From the third edge on no pair written
  // before the reset may come out. cli_valid stays low until the first FAW after the reset has been
  // sent, since no lock comes before it, and then carries only inserted idles until the re-lock shows.
  task automatic line_reset_in_cli_stop(input int before_ns, input int pulse_ns, input int after_ns, input bit fill, input string what);
    longint reset_cycle;
    longint cycles;
    longint matched;
    longint relock_cycle;
    int alignments;
    int faws;

    // Stop clk_cli after a falling edge
    @(cli_tick);
    cli_clock_on = 1'b0;
    if (fill) start_return(48, 6);
    #(before_ns * 1ns);

    // Pulse the line reset
    @(negedge clk_line);
    #(300ps);
    rst_line_n = 1'b0;
    reset_cycle = line_cycle;
    expect_dec_restart(reset_cycle + 8, pulse_ns + TOTAL_DELAY);
    #(pulse_ns * 1ns);
    @(negedge clk_line);
    #(300ps);
    rst_line_n = 1'b1;
    faws = faws_seen;
    #(after_ns * 1ns);

    // Restart clk_cli
    client_checker.skip_allowed = 1'b0;
    alignments = dec_alignments;
    cli_clock_on = 1'b1;
    note($sformatf("%s: line reset of %0d ns inside a clk_cli stop of %0d ns", what, pulse_ns, before_ns + pulse_ns + after_ns));
    wait_clis(2);
    client_checker.stale_below = return_marks[reset_cycle % 64];
    cli_idle_only = 1'b1;
    cli_must_be_low = 1'b1;

    // Lock again and check both outputs
    fork
      begin
        while (faws_seen == faws) @(line_tick);
        cli_must_be_low = 1'b0;
      end
      begin
        wait_lock(HUNT_BOUND, {what, ": re-lock"}, cycles);
      end
    join
    cli_idle_only = 1'b0;
    client_checker.skip_allowed = 1'b1;
    client_checker.last_ended = 1'b1;
    matched = client_checker.matched;
    relock_cycle = line_cycle;
    while (dec_alignments == alignments && line_cycle - relock_cycle < 2 * FRAME_CYCLES + LOCK_LATENCY) @(line_tick);
    check(dec_alignments != alignments, {what, ": decoder output restarted after the re-lock"});
    wait_dec_rows(row_checker.rows + 64, 200, {what, ": rows after the re-lock"});
    while (client_checker.matched == matched && line_cycle - relock_cycle < 2 * FRAME_CYCLES) @(line_tick);
    check(client_checker.matched > matched, $sformatf("%s: client blocks after the re-lock (%0d skipped)", what, client_checker.dropped));
    client_checker.skip_allowed = 1'b0;
  endtask

  // Line reset run
  task automatic run_reset_line();
    longint cycles;
    longint reset_cycle;
    longint relock_cycle;
    logic [31:0] before_inserted;
    logic [31:0] data;
    int frame;
    int alignments;
    bit error;
    int waits;
    int offsets [5] = '{2, 8, 14, 20, 26};
    int cli_stops [4][3] = '{'{60, 20, 150}, '{150, 3, 220}, '{20, 90, 120}, '{240, 7, 300}};

    power_up();
    reg_write(ADDR_CONTROL, control_value(1'b1, 3, 2));
    start_line(14, 2, 3);
    line_source.faw_errors[2] = 128;
    expected_first_frame = 1;
    wait_lock(2 * FRAME_CYCLES, "lock", cycles);
    start_return(48, 6);
    wait_faw(2);
    wait_lines(LOCK_LATENCY);
    reg_expect(ADDR_FAW_MISS, 32'd1, "FAW_MISS before the line reset");
    reg_read(ADDR_IDLE_INSERTED, before_inserted);
    wait_dec_rows(100, 2 * FRAME_CYCLES, "before the line reset");

    // Reset the line just after a FAW word, while the return port keeps sending
    // The line pauses first, so the last compacted word before the reset holds the FAW and a hunter
    // that compared against it after the reset would lock on a stale word.
    frame = next_faw_frame();
    wait_faw(frame);
    wait_lines(1);
    line_send = 1'b0;
    wait_lines(20);
    rst_line_n = 1'b0;
    reset_cycle = line_cycle;
    note($sformatf("rst_line_n asserted 20 cycles after the FAW word of frame %0d", frame));
    expect_dec_restart(reset_cycle + 8, 3 * FRAME_CYCLES);
    client_checker.skip_allowed = 1'b1;
    wait_clis(12);
    cli_must_be_low = 1'b1;
    wait_status(STATUS_LINE_RESET, STATUS_LINE_RESET, 100, "line reset seen in STATUS", cycles);
    reg_expect_error(1'b0, ADDR_FAW_MISS, 2, "read of FAW_MISS during the line reset");
    expect_status(STATUS_RUNNING | STATUS_LINE_RESET | STATUS_CLI_RESET, STATUS_INGRESS | STATUS_DOWNSTREAM | STATUS_LINE_RESET,
                  "every gate enabled during the line reset");
    while (line_cycle - reset_cycle < 120) @(line_tick);
    rst_line_n = 1'b1;
    line_send = 1'b1;
    note("rst_line_n released, line word in the next cycle");
    frame = next_faw_frame();
    line_source.faw_errors[frame] = 4;
    if (FRAME_WORDS - line_source.word < 60) begin
      frame++;
      line_source.faw_errors[frame] = 4;
    end
    wait_status(STATUS_LINE_RESET, 32'h0, 200, "line reset gone from STATUS", cycles);

    // Check counters and configuration
    reg_expect(ADDR_FAW_MISS, 32'h0, "FAW_MISS after the line reset");
    reg_expect(ADDR_LOCK_LOSS, 32'h0, "LOCK_LOSS after the line reset");
    reg_expect(ADDR_OVERFLOW, 32'h0, "OVERFLOW after the line reset");
    reg_expect(ADDR_IDLE_DELETED, 32'h0, "IDLE_DELETED after the line reset");
    reg_read(ADDR_IDLE_INSERTED, data);
    check(data >= before_inserted, $sformatf("IDLE_INSERTED kept through the line reset (%0d, before %0d)", data, before_inserted));
    reg_expect(ADDR_CONTROL, control_value(1'b1, 3, 2), "CONTROL after the line reset");

    // Check that threshold 3 still applies
    wait_faw(frame);
    wait_lines(LOCK_LATENCY);
    expect_status(STATUS_RUNNING, STATUS_INGRESS, "no lock on a FAW with 4 errors at threshold 3, ingress gate alone open");
    cli_must_be_low = 1'b0;
    wait_lock(HUNT_BOUND, "re-lock after the line reset", cycles);
    alignments = dec_alignments;
    relock_cycle = line_cycle;
    while (dec_alignments == alignments && line_cycle - relock_cycle < 2 * FRAME_CYCLES + LOCK_LATENCY) @(line_tick);
    check(dec_alignments != alignments, "decoder output restarted after the line reset");
    wait_dec_rows(row_checker.rows + 64, 200, "rows after the line reset");
    check(dec_alignment_frame > frame, $sformatf("output restarts at frame %0d, after the FAW of frame %0d", dec_alignment_frame, frame));
    check(client_checker.skip_allowed == 1'b0, "client stream resumed after the line reset");

    // Reset the line inside clk_cli stops in mid-traffic
    foreach (cli_stops[i]) begin
      wait_lines(200 + 71 * i);
      line_reset_in_cli_stop(cli_stops[i][0], cli_stops[i][1], cli_stops[i][2], 1'b0, $sformatf("clk_cli stop %0d", i));
    end

    // Fill the FIFO from read pointer 0 while clk_cli is stopped, then reset the line
    // A line reset with the return port idle leaves the reader at pointer 0, and it takes nothing
    // until the next return stream, which then fills all six entries behind the stopped reader.
    stop_return();
    wait_lines(300);
    rst_line_n = 1'b0;
    expect_dec_restart(line_cycle + 8, 3 * FRAME_CYCLES);
    wait_lines(60);
    rst_line_n = 1'b1;
    client_checker.close_epochs();
    wait_lock(HUNT_BOUND, "re-lock with the return port idle", cycles);
    wait_clis(100);
    line_reset_in_cli_stop(300, 20, 200, 1'b1, "clk_cli stop with a full FIFO");

    // Pulse the line reset during a CONTROL write
    // A write that ends OKAY must have taken effect, whatever the pulse hit.
    expect_dec_restart(line_cycle + 8, 200);
    stop_return();
    foreach (offsets[i]) begin
      fork
        begin
          apb_access(1'b1, ADDR_CONTROL, control_value(1'b0, 3, 2), data, error, waits);
        end
        begin
          #(offsets[i] * 1ns);
          @(negedge clk_line);
          rst_line_n = 1'b0;
          #(3ns);
          rst_line_n = 1'b1;
        end
      join
      wait_lines(300);
      reg_read(ADDR_STATUS, data);
      if (!error) begin
        check((data & STATUS_INGRESS) == 0,
              $sformatf("write OKAY across a 3 ns line reset %0d ns into the access: enable cleared (STATUS %h)", offsets[i], data));
      end else begin
        note($sformatf("write across a 3 ns line reset %0d ns into the access ended with apb_pslverr (STATUS %h)", offsets[i], data));
      end
      reg_write(ADDR_CONTROL, control_value(1'b1, 3, 2));
      wait_status(STATUS_INGRESS, STATUS_INGRESS, 100, "enabled again", cycles);
    end
  endtask

  // Pulse the client reset while clk_line is stopped in mid-traffic, then restart clk_line
  // Pairs that the writer had taken before the stop must never come out after the reset. While
  // clk_line is stopped nothing new can reach the FIFO, so the reader may only send inserted idles.
  task automatic client_reset_in_line_stop(input int settle_clis, input int offset_ps, input int pulse_ps, input int stop_ns);
    longint stop_cycle;
    longint stale_from;
    longint rise_tick;
    longint matched;
    longint dropped;
    realtime stopped_at;

    // Stop clk_line after a rising edge
    @(line_tick);
    line_clock_on = 1'b0;
    stop_cycle = line_cycle;
    stopped_at = $realtime;
    stale_from = return_marks[(stop_cycle - RETURN_WRITE_LATENCY) % 64] - 1;
    matched = client_checker.matched;
    dropped = client_checker.dropped;
    wait_clis(settle_clis + 1);
    #(offset_ps * 1ps);

    // Pulse the reset pin in a low phase of clk_cli, expecting cli_valid low from the third client
    // edge after it falls until two cycles after the synchronized release
    rst_cli_n = 1'b0;
    cli_stop_valid = 0;
    fork
      begin
        wait_clis(2);
        cli_must_be_low = 1'b1;
        cli_idle_only = 1'b1;
        cli_seen_valid = 1'b0;
        client_checker.last_ended = 1'b1;
        client_checker.skip_allowed = 1'b1;
        client_checker.stale_below = stale_from;
      end
      begin
        #(pulse_ps * 1ps);
        rst_cli_n = 1'b1;
        rise_tick = cli_cycle;
      end
    join
    while (cli_cycle < rise_tick + 6) @(cli_tick);
    cli_must_be_low = 1'b0;

    // Restart clk_line and expect the stream to resume
    #(stop_ns * 1ns - ($realtime - stopped_at));
    note($sformatf("client reset of %0d ps, %0d client cycles into a %0d ns clk_line stop: %0d idle pairs sent after it in the stop",
                   pulse_ps, settle_clis, stop_ns, cli_stop_valid));
    cli_idle_only = 1'b0;
    line_clock_on = 1'b1;
    wait_lines(400);
    check(client_checker.matched > matched,
          $sformatf("client blocks resume after the client reset in a clk_line stop (%0d blocks, %0d skipped)",
                    client_checker.matched - matched, client_checker.dropped - dropped));
    client_checker.skip_allowed = 1'b0;
  endtask

  // Check where the client stream resumes after a client reset pin pulse
  // The write side drops pairs for 15 line cycles after it sees the reader ready, so the first block
  // out must have reached the writer after that. The reader flag is taken to rise up to two client
  // cycles before the first cli_valid and the writer to see it one line cycle later, which leaves 4
  // cycles of slack. One more block covers a pair that straddles two rows.
  task automatic expect_fresh_start(input string what);
    longint ready_cycle;
    longint fresh_from;
    longint waited;

    // Wait for the reset to clear cli_valid, then for the first pair after it
    wait_clis(3);
    while (cli_valid !== 1'b0) @(cli_tick);
    client_checker.watch_resume();
    while (cli_valid !== 1'b1) @(cli_tick);
    ready_cycle = line_cycle;

    // Take the first block delivered after the reader came back
    wait_lines(2 * WRITE_HOLD_CYCLES);
    fresh_from = return_marks[(ready_cycle + WRITE_HOLD_CYCLES - RETURN_WRITE_LATENCY - 4) % 64] - 1;
    waited = 0;
    while (client_checker.resume_order < 0 && waited < 300) begin
      @(line_tick);
      waited++;
    end
    check(client_checker.resume_order >= fresh_from,
          $sformatf("%s: first block after the reset is block %0d of the return stream, none before %0d may come (reader back at line cycle %0d)",
                    what, client_checker.resume_order, fresh_from, ready_cycle));
  endtask

  // Reset the client while the line hunts and follow the deframer gate in STATUS
  // Its enable must rise with the reset and fall again once the write side has cleared, while the banks
  // and decport enables stay low. The hold lasts at least four line cycles, less than a pclk period, so
  // clk_line runs twenty times slower meanwhile, which stretches the hold over several STATUS reads.
  task automatic client_reset_unlocked(input string what);
    logic [31:0] data;
    int normal_half_ps;
    int reads;
    bit opened;
    bit closed;

    // Slow clk_line, then assert the client reset
    normal_half_ps = line_half_ps;
    line_half_ps = 20 * normal_half_ps;
    wait_lines(2);
    @(cli_tick);
    rst_cli_n = 1'b0;
    note({what, ": rst_cli_n asserted with clk_line slowed"});

    // Poll STATUS until the deframer enable has risen and fallen in the reset
    opened = 1'b0;
    closed = 1'b0;
    for (reads = 0; reads < 100 && !closed; reads++) begin
      reg_read(ADDR_STATUS, data);
      if ((data & (STATUS_LOCKED | STATUS_BANKS_DECPORT)) != 0) begin
        fail($sformatf("%s: locked, or the banks or decport gate enabled (STATUS %h)", what, data));
        break;
      end
      if (data & STATUS_DEFRAMER) begin
        opened = 1'b1;
      end else if (opened && (data & STATUS_CLI_RESET)) begin
        closed = 1'b1;
      end
    end
    check(opened && closed,
          $sformatf("%s: deframer gate enabled by the reset and closed again before its end (%0d STATUS reads, open %0d, closed %0d)",
                    what, reads, opened, closed));

    // Release the reset and restore clk_line
    wait_clis(20);
    rst_cli_n = 1'b1;
    wait_clis(300);
    line_half_ps = normal_half_ps;
    wait_lines(2);
    expect_status(STATUS_CLI_RESET | STATUS_RUNNING, STATUS_INGRESS,
                  {what, ": client out of reset, still unlocked, ingress gate alone enabled"});
  endtask

  // Client reset run
  task automatic run_reset_cli();
    longint cycles;
    longint released;
    logic [31:0] before_inserted;
    logic [31:0] data;
    longint matched;
    longint pulse_cycle;
    longint dropped;
    bit error;
    int waits;
    int offsets [4] = '{3, 8, 14, 30};
    int line_stops [6][4] = '{'{0, 100, 1000, 300}, '{1, 350, 3000, 300}, '{2, 500, 40000, 400},
                              '{8, 200, 200000, 450}, '{40, 100, 12000, 250}, '{120, 300, 60000, 500}};

    power_up();
    reg_write(ADDR_CONTROL, control_value(1'b1, 0, 4));
    start_line(3, 2, 0);
    expected_first_frame = 1;
    wait_lock(2 * FRAME_CYCLES, "lock", cycles);
    start_return(48, 6);
    wait_dec_rows(100, 3 * FRAME_CYCLES, "before the client reset");
    reg_read(ADDR_IDLE_INSERTED, before_inserted);
    note($sformatf("IDLE_INSERTED %0d before the client reset", before_inserted));

    // Reset the client in mid-traffic
    @(cli_tick);
    rst_cli_n = 1'b0;
    note("rst_cli_n asserted");
    fork
      expect_fresh_start("client reset in mid-traffic");
    join_none
    wait_clis(8);
    cli_must_be_low = 1'b1;
    wait_status(STATUS_CLI_RESET, STATUS_CLI_RESET, 100, "client reset seen in STATUS", cycles);
    reg_expect_error(1'b0, ADDR_IDLE_INSERTED, 2, "read of IDLE_INSERTED during the client reset");
    wait_clis(40);
    rst_cli_n = 1'b1;
    released = cli_cycle;
    note("rst_cli_n released");
    @(cli_tick);
    check(cli_valid === 1'b0, "cli_valid low in the first client cycle after the reset");
    wait_clis(3);
    cli_must_be_low = 1'b0;
    client_checker.skip_allowed = 1'b1;
    client_checker.last_ended = 1'b1;

    reg_read(ADDR_IDLE_INSERTED, data);
    check(data <= cli_cycle - released,
          $sformatf("IDLE_INSERTED cleared by the client reset (%0d after %0d client cycles, %0d before)", data, cli_cycle - released, before_inserted));
    reg_read(ADDR_UNDERRUN, data);
    check(data <= cli_cycle - released, $sformatf("UNDERRUN cleared by the client reset (%0d)", data));
    reg_expect(ADDR_OVERFLOW, 32'h0, "OVERFLOW: pairs dropped in the reset are not counted");
    reg_expect(ADDR_CONTROL, control_value(1'b1, 0, 4), "CONTROL after the client reset");
    reg_expect(ADDR_LOCK_LOSS, 32'h0, "LOCK_LOSS after the client reset");
    expect_status(STATUS_RUNNING | STATUS_CLI_RESET, STATUS_RUNNING, "line still locked, client out of reset");
    matched = client_checker.matched;
    wait_lines(600);
    check(client_checker.matched > matched, $sformatf("client blocks after the client reset (%0d)", client_checker.matched - matched));

    // Pulse the client reset inside clk_line stops, at several points of the stop and the stream
    cli_gap_check = 1'b1;
    foreach (line_stops[i]) begin
      wait_lines(150 + 37 * i);
      client_reset_in_line_stop(line_stops[i][0], line_stops[i][1], line_stops[i][2], line_stops[i][3]);
    end
    for (int i = 0; i < 12; i++) begin
      wait_lines(100 + 29 * i);
      client_reset_in_line_stop(i % 4, 90 + 47 * i, 1000 + 2500 * i, 250);
    end
    cli_gap_check = 1'b0;
    reg_expect(ADDR_OVERFLOW, 32'h0, "OVERFLOW after the client resets inside clk_line stops");
    check(client_checker.stale_blocks == 0, $sformatf("no stale block after the client resets (%0d)", client_checker.stale_blocks));

    // Pulse the client reset for 1 ns during client counter reads
    foreach (offsets[i]) begin
      client_checker.skip_allowed = 1'b1;
      fork
        begin
          apb_access(1'b0, ADDR_IDLE_INSERTED, 32'h0, data, error, waits);
        end
        begin
          #(offsets[i] * 1ns);
          @(negedge clk_cli);
          rst_cli_n = 1'b0;
          pulse_cycle = cli_cycle;
          #(1ns);
          rst_cli_n = 1'b1;
        end
        begin
          wait (rst_cli_n === 1'b0);
          expect_fresh_start($sformatf("1 ns client reset %0d ns into a read", offsets[i]));
        end
      join
      client_checker.last_ended = 1'b1;
      note($sformatf("read of IDLE_INSERTED across a 1 ns client reset %0d ns into the access: pslverr %0d, %0d waits, data %0d",
                     offsets[i], error, waits, data));
      matched = client_checker.matched;
      wait_lines(400);
      reg_read(ADDR_UNDERRUN, data);
      check(data <= cli_cycle - pulse_cycle, $sformatf("UNDERRUN cleared by the 1 ns client reset (%0d)", data));
      check(client_checker.matched > matched,
            $sformatf("client blocks resume after a 1 ns client reset (%0d)", client_checker.matched - matched));
    end
    client_checker.skip_allowed = 1'b0;

    // Stop the line, then reset the client while unlocked
    line_send = 1'b0;
    expect_dec_restart(line_cycle + LOS_LIMIT, 2 * FRAME_CYCLES);
    wait_lines(LOS_LIMIT + 100);
    stop_return();
    wait_status(STATUS_RUNNING, STATUS_INGRESS, 300, "lock lost, downstream gates closed", cycles);
    wait_clis(100);
    cli_must_be_low = 1'b1;
    client_reset_unlocked("client reset while unlocked");
    client_checker.close_epochs();
    dropped = client_checker.dropped;
    client_checker.last_ended = 1'b1;

    // Reset the client again, while the write side still shows the clear of the first reset
    client_reset_unlocked("second client reset while unlocked");

    // Lock again with a new return stream, which must arrive whole from its first block
    cli_must_be_low = 1'b0;
    line_send = 1'b1;
    wait_lock(HUNT_BOUND, "re-lock", cycles);
    start_return(48, 6);
    matched = client_checker.matched;
    wait_lines(800);
    check(client_checker.matched > matched && client_checker.dropped == dropped,
          $sformatf("client blocks after re-lock (%0d), none skipped", client_checker.matched - matched));
    reg_expect(ADDR_LOCK_LOSS, 32'd1, "LOCK_LOSS after the line stop");
  endtask

  // APB reset run
  task automatic run_reset_apb();
    longint cycles;
    logic [31:0] before_inserted;
    logic [31:0] data;
    logic [11:0] first_addresses [4] = '{ADDR_ID, ADDR_CONTROL, ADDR_FAW_MISS, ADDR_IDLE_INSERTED};
    bit fresh;
    bit error;
    int waits;
    int frame;

    power_up();
    reg_write(ADDR_CONTROL, control_value(1'b1, 6, 2));
    start_line(5, 2, 6);
    line_source.faw_errors[2] = 128;
    expected_first_frame = 1;
    wait_lock(2 * FRAME_CYCLES, "lock", cycles);
    start_return(48, 6);
    cli_gap_check = 1'b1;
    wait_faw(2);
    wait_lines(LOCK_LATENCY);
    reg_expect(ADDR_FAW_MISS, 32'd1, "FAW_MISS before the APB reset");
    reg_read(ADDR_IDLE_INSERTED, before_inserted);

    // Reset APB and set up a read 0 to 3 cycles after the release
    foreach (first_addresses[i]) begin
      if (i > 0) reg_write(ADDR_CONTROL, control_value(1'b1, 6, 2));
      apb_edge();
      presetn = 1'b0;
      repeat (6) apb_edge();
      presetn = 1'b1;
      repeat (i) apb_edge();
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = first_addresses[i];
      note($sformatf("presetn released, read of %h set up %0d cycles later", first_addresses[i], i));
      apb_edge();
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        #(apb_half_ps * 1ps);
        if (apb_pready === 1'b1) break;
        waits++;
        if (waits > 200) break;
        apb_edge();
      end
      error = apb_pslverr;
      data = apb_prdata;
      apb_edge();
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      case (first_addresses[i])
        ADDR_ID: fresh = data === ID_VALUE;
        ADDR_CONTROL: fresh = data === CONTROL_RESET;
        ADDR_FAW_MISS: fresh = data === 32'd1;
        default: fresh = data >= before_inserted;
      endcase
      check(waits <= 200 && (error ? data === 32'h0 : fresh),
            $sformatf("first access after the APB reset: pslverr %0d, data %h, %0d waits", error, data, waits));
    end

    // Check configuration and counters
    reg_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL after the APB reset");
    reg_expect(ADDR_FAW_MISS, 32'd1, "FAW_MISS kept through the APB reset");
    reg_read(ADDR_IDLE_INSERTED, data);
    check(data >= before_inserted, $sformatf("IDLE_INSERTED kept through the APB reset (%0d, before %0d)", data, before_inserted));

    // Check the line copy with a good FAW, two misses and a FAW with 7 errors
    // The good FAW first clears the miss that was counted before the reset.
    frame = next_faw_frame();
    line_source.faw_errors[frame + 1] = 128;
    line_source.faw_errors[frame + 2] = 128;
    line_source.faw_errors[frame + 3] = 7;
    wait_faw(frame + 2);
    wait_lines(LOCK_LATENCY);
    expect_status(STATUS_RUNNING, STATUS_RUNNING, "locked after two misses in a row at miss_limit 3");
    wait_faw(frame + 3);
    wait_lines(LOCK_LATENCY);
    expect_status(STATUS_RUNNING, STATUS_RUNNING, "locked after two misses and a FAW with 7 errors");
    reg_expect(ADDR_LOCK_LOSS, 32'h0, "LOCK_LOSS after the APB reset");
    reg_expect(ADDR_FAW_MISS, 32'd3, "FAW_MISS: two misses, and 7 errors pass at threshold 8");
    reg_write(ADDR_CONTROL, control_value(1'b1, 8, 3));
    reg_expect(ADDR_CONTROL, control_value(1'b1, 8, 3), "CONTROL written after the APB reset");
    check(row_checker.rows > 2 * FRAME_ROWS, $sformatf("%0d decoder rows without a break", row_checker.rows));
    check(dec_alignments == 1, "decoder output never restarted");
  endtask

  // Register run
  task automatic read_every_register(input logic [31:0] control, input string after);
    logic [31:0] data;
    reg_expect(ADDR_ID, ID_VALUE, {"ID ", after});
    reg_expect(ADDR_CONTROL, control, {"CONTROL ", after});
    reg_read(ADDR_STATUS, data);
    check((data & 32'h06) == 0 && (data & STATUS_INGRESS) == (control[0] ? STATUS_INGRESS : 0),
          $sformatf("STATUS %s: %h", after, data));
    foreach (COUNTER_ADDRESSES[i]) begin
      reg_read(COUNTER_ADDRESSES[i], data);
      note($sformatf("counter %h %s: %0d", COUNTER_ADDRESSES[i], after, data));
    end
  endtask

  task automatic run_regs();
    longint cycles;
    logic [31:0] data;
    logic [513:0] frozen_dec;
    logic [514:0] frozen_cli;
    logic [33:0] frozen_apb;
    int moved;
    bit error;
    int waits;
    logic [11:0] unmapped [5] = '{12'h00c, 12'h028, 12'h100, 12'h800, 12'hffc};
    logic [11:0] burst_addresses [4];
    logic [31:0] burst_values [4];
    bit burst_errors [4];

    power_up();
    wait_status(32'hff, STATUS_INGRESS, 200, "idle after reset: hunting, ingress gate only", cycles);
    reg_read(ADDR_CONTROL, data);

    // Read reset values
    apb_access(1'b0, ADDR_ID, 32'h0, data, error, waits);
    check(!error && data == ID_VALUE && waits == 0, $sformatf("ID %h, error %0d, %0d waits", data, error, waits));
    apb_access(1'b0, ADDR_CONTROL, 32'h0, data, error, waits);
    check(!error && data == CONTROL_RESET && waits >= 1 && waits < APB_TIMEOUT,
          $sformatf("CONTROL reset value %h through the line handshake, error %0d, %0d waits", data, error, waits));
    foreach (COUNTER_ADDRESSES[i]) reg_expect(COUNTER_ADDRESSES[i], 32'h0, $sformatf("counter %h after reset", COUNTER_ADDRESSES[i]));

    // Check errors that end at once
    foreach (unmapped[i]) reg_expect_error(1'b0, unmapped[i], 1, $sformatf("read of unmapped %h", unmapped[i]));
    reg_expect_error(1'b1, 12'h00c, 1, "write of unmapped 00c");
    reg_expect_error(1'b1, ADDR_ID, 1, "write of ID");
    reg_expect_error(1'b1, ADDR_STATUS, 1, "write of STATUS");
    foreach (COUNTER_ADDRESSES[i]) reg_expect_error(1'b1, COUNTER_ADDRESSES[i], 1, $sformatf("write of counter %h", COUNTER_ADDRESSES[i]));
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    foreach (COUNTER_ADDRESSES[i]) reg_expect(COUNTER_ADDRESSES[i], 32'h0, $sformatf("counter %h after a write", COUNTER_ADDRESSES[i]));

    // Check CONTROL fields
    reg_write(ADDR_CONTROL, 32'hffff_ffff);
    reg_expect(ADDR_CONTROL, 32'h0000_07f1, "CONTROL after writing all ones");
    reg_write(ADDR_CONTROL, control_value(1'b0, 0, 1));
    reg_expect(ADDR_CONTROL, 32'h0000_0100, "CONTROL with enable and threshold cleared");
    wait_status(32'hf1, 32'h0, 200, "disabled: every gate closed", cycles);
    reg_write(ADDR_CONTROL, control_value(1'b1, 3, 5));
    reg_expect(ADDR_CONTROL, 32'h0000_0531, "CONTROL 531");
    wait_status(STATUS_INGRESS, STATUS_INGRESS, 100, "ingress gate open when enabled", cycles);
    reg_write(ADDR_CONTROL, CONTROL_RESET);

    // Lock and miss one FAW
    start_line(7, 2, 0);
    line_source.faw_errors[1] = 128;
    line_source.faw_errors[2] = 128;
    wait_lock(2 * FRAME_CYCLES, "lock", cycles);
    wait_faw(1);
    wait_lines(LOCK_LATENCY);
    reg_expect(ADDR_FAW_MISS, 32'd1, "FAW_MISS after one miss");

    // Read back to back across the domains
    burst_addresses = '{ADDR_ID, ADDR_FAW_MISS, ADDR_CONTROL, ADDR_LOCK_LOSS};
    apb_read_burst(burst_addresses, burst_values, burst_errors);
    check(burst_errors[0] == 0 && burst_values[0] == ID_VALUE && burst_errors[1] == 0 && burst_values[1] == 32'd1 &&
          burst_errors[2] == 0 && burst_values[2] == CONTROL_RESET && burst_errors[3] == 0 && burst_values[3] == 32'h0,
          $sformatf("back-to-back reads of ID, FAW_MISS, CONTROL, LOCK_LOSS: %h %h %h %h, errors %0d%0d%0d%0d",
                    burst_values[0], burst_values[1], burst_values[2], burst_values[3],
                    burst_errors[0], burst_errors[1], burst_errors[2], burst_errors[3]));
    burst_addresses = '{ADDR_OVERFLOW, ADDR_UNDERRUN, ADDR_STATUS, ADDR_FAW_MISS};
    apb_read_burst(burst_addresses, burst_values, burst_errors);
    check(burst_errors[0] == 0 && burst_values[0] == 32'h0 && burst_errors[1] == 0 && burst_values[1] == 32'h0 &&
          burst_errors[2] == 0 && burst_values[2] == STATUS_RUNNING && burst_errors[3] == 0 && burst_values[3] == 32'd1,
          $sformatf("back-to-back reads of OVERFLOW, UNDERRUN, STATUS, FAW_MISS: %h %h %h %h, errors %0d%0d%0d%0d",
                    burst_values[0], burst_values[1], burst_values[2], burst_values[3],
                    burst_errors[0], burst_errors[1], burst_errors[2], burst_errors[3]));

    // Stop clk_line and clk_cli for more than 64 pclk cycles
    @(line_tick);
    line_clock_on = 1'b0;
    cli_clock_on = 1'b0;
    note("clk_line and clk_cli stopped");
    apb_access(1'b0, ADDR_FAW_MISS, 32'h0, data, error, waits);
    check(error && waits >= APB_TIMEOUT - 4 && waits <= APB_TIMEOUT + 8,
          $sformatf("read of FAW_MISS with clk_line stopped: pslverr %0d after %0d waits", error, waits));
    reg_expect_error(1'b0, ADDR_LOCK_LOSS, 1, "read of LOCK_LOSS while the first request is outstanding");
    apb_access(1'b0, ADDR_IDLE_INSERTED, 32'h0, data, error, waits);
    check(error && waits >= APB_TIMEOUT - 4 && waits <= APB_TIMEOUT + 8,
          $sformatf("read of IDLE_INSERTED with clk_cli stopped: pslverr %0d after %0d waits", error, waits));
    reg_expect_error(1'b0, ADDR_UNDERRUN, 1, "read of UNDERRUN while the first request is outstanding");
    reg_expect_error(1'b1, ADDR_CONTROL, 1, "write of CONTROL while a line request is outstanding");
    apb_access(1'b0, ADDR_ID, 32'h0, data, error, waits);
    check(!error && data == ID_VALUE, "ID reads with the clocks stopped");
    apb_access(1'b0, ADDR_CONTROL, 32'h0, data, error, waits);
    check(error && waits <= 1 && data === 32'h0,
          $sformatf("read of CONTROL while a line request is outstanding: pslverr %0d after %0d waits, data %h", error, waits, data));
    line_clock_on = 1'b1;
    cli_clock_on = 1'b1;
    note("clocks restarted");
    reg_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL unchanged by the refused write");

    // Miss a second FAW and read it
    wait_faw(2);
    wait_lines(LOCK_LATENCY);
    reg_expect(ADDR_FAW_MISS, 32'd2, "FAW_MISS after the clocks restarted and a second miss");
    reg_expect(ADDR_LOCK_LOSS, 32'h0, "LOCK_LOSS after the clocks restarted");
    reg_read(ADDR_IDLE_INSERTED, data);
    note($sformatf("IDLE_INSERTED %0d", data));

    // Write CONTROL with clk_line stopped, so the write times out and lands late
    @(line_tick);
    line_clock_on = 1'b0;
    note("clk_line stopped");
    apb_access(1'b1, ADDR_CONTROL, control_value(1'b1, 9, 4), data, error, waits);
    check(error && waits >= APB_TIMEOUT - 4 && waits <= APB_TIMEOUT + 8,
          $sformatf("write of CONTROL with clk_line stopped: pslverr %0d after %0d waits", error, waits));
    apb_access(1'b0, ADDR_CONTROL, 32'h0, data, error, waits);
    check(error && waits <= 1 && data === 32'h0,
          $sformatf("read of CONTROL while the timed-out write is outstanding: pslverr %0d after %0d waits", error, waits));
    apb_access(1'b0, ADDR_STATUS, 32'h0, data, error, waits);
    check(!error && waits == 0 && (data & STATUS_RUNNING) == STATUS_RUNNING,
          $sformatf("STATUS answers at once with clk_line stopped (%h, error %0d, %0d waits)", data, error, waits));
    line_clock_on = 1'b1;
    note("clk_line restarted");
    reg_expect(ADDR_CONTROL, control_value(1'b1, 9, 4), "CONTROL after the late write");
    reg_write(ADDR_CONTROL, CONTROL_RESET);

    // Reset the line after three line transfers
    reg_read(ADDR_FAW_MISS, data);
    reg_read(ADDR_LOCK_LOSS, data);
    reg_write(ADDR_CONTROL, control_value(1'b1, 7, 4));
    @(line_tick);
    rst_line_n = 1'b0;
    expect_dec_restart(line_cycle + 8, 900);
    wait_lines(50);
    rst_line_n = 1'b1;
    wait_lines(50);
    read_every_register(control_value(1'b1, 7, 4), "after a line reset");
    reg_expect(ADDR_FAW_MISS, 32'h0, "FAW_MISS cleared by the line reset");
    wait_lock(HUNT_BOUND, "re-lock after the line reset", cycles);
    reg_write(ADDR_CONTROL, control_value(1'b1, 6, 4));
    reg_expect(ADDR_CONTROL, control_value(1'b1, 6, 4), "CONTROL written after the line reset");

    // Reset the client after one client transfer
    reg_read(ADDR_UNDERRUN, data);
    @(cli_tick);
    rst_cli_n = 1'b0;
    wait_clis(50);
    rst_cli_n = 1'b1;
    wait_clis(10);
    read_every_register(control_value(1'b1, 6, 4), "after a client reset");
    expect_status(STATUS_RUNNING, STATUS_RUNNING, "locked through the client reset");

    // Reset APB after three line transfers and one client transfer
    reg_read(ADDR_FAW_MISS, data);
    reg_read(ADDR_UNDERRUN, data);
    reg_write(ADDR_CONTROL, control_value(1'b1, 9, 5));
    reg_read(ADDR_LOCK_LOSS, data);
    apb_edge();
    presetn = 1'b0;
    repeat (5) apb_edge();
    presetn = 1'b1;
    repeat (10) apb_edge();
    read_every_register(CONTROL_RESET, "after an APB reset");
    wait_lines(300);
    expect_status(STATUS_RUNNING, STATUS_RUNNING, "still enabled and locked after the APB reset");
    reg_write(ADDR_CONTROL, control_value(1'b1, 8, 4));
    reg_expect(ADDR_CONTROL, control_value(1'b1, 8, 4), "CONTROL written after the APB reset");

    // Enter shift mode with scan_clk stopped while the client reset pin is asserted
    // Only scan_clk reaches the trees in shift mode, so no port may move, although the
    // reset synchronizers then show the released state.
    @(cli_tick);
    rst_cli_n = 1'b0;
    wait_clis(40);
    check(cli_valid === 1'b0, "cli_valid low in the client reset");
    outputs_live = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    note("shift mode with scan_clk stopped");
    frozen_dec = {dec_out_valid, dec_out_sof, dec_out_data};
    frozen_cli = {cli_valid, cli_data};
    frozen_apb = {apb_pready, apb_pslverr, apb_prdata};
    moved = 0;
    repeat (200) begin
      @(cli_tick);
      if ({dec_out_valid, dec_out_sof, dec_out_data} !== frozen_dec) moved++;
      if ({cli_valid, cli_data} !== frozen_cli) moved++;
      if ({apb_pready, apb_pslverr, apb_prdata} !== frozen_apb) moved++;
    end
    check(moved == 0, $sformatf("every output holds for 200 client cycles in shift mode with scan_clk stopped (%0d changes)", moved));
  endtask

  // Run selection
  initial begin
    longint cycles;
    int ppm;
    int half;
    string text;

    // Settings
    $timeformat(-9, 1, " ns", 0);
    failures = 0;
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 64'd1;
    seed = seed ^ mix64(64'(test_name.len())) ^ {32'h5b7a, 32'(test_name.getc(0))};
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    line_half_ps = int'(500.0 * period_ns);
    apb_half_ps = int'(5000.0 * period_ns);
    ppm = 0;
    if (!$value$plusargs("cli_ppm=%d", ppm)) ppm = 0;
    half = int'(625.0 * period_ns / (1.0 + ppm * 1.0e-6));
    if (ppm != 0 && half % 2 != 0) half++;
    cli_high_ps = half;
    cli_low_ps = half;
    cli_stretch_ps = 0;
    line_clock_on = 1'b1;
    cli_clock_on = 1'b1;
    clocks_ready = 1'b1;

    // Idle inputs
    rst_line_n = 1'b0;
    rst_cli_n = 1'b0;
    presetn = 1'b0;
    line_valid = 1'b0;
    line_strip = '0;
    line_data = '0;
    dec_in_valid = 1'b0;
    dec_in_sof = 1'b0;
    dec_in_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Bench state
    outputs_live = 1'b0;
    line_random = new(seed ^ 64'h11);
    return_random = new(seed ^ 64'h22);
    line_send = 1'b0;
    strip_mode = 0;
    line_gap_percent = 0;
    line_cycle = 0;
    line_words = 0;
    faws_seen = 0;
    return_send = 1'b0;
    return_close_request = 1'b0;
    return_closing = 1'b0;
    return_drop_sof = 1'b0;
    return_gap_percent = 0;
    return_rows = 0;
    return_frames = 0;
    window_on = 1'b0;
    window_cycles = 0;
    window_line_words = 0;
    window_return_rows = 0;
    expected_first_frame = -1;
    dec_quiet_from = 0;
    dec_quiet_until = 0;
    dec_last_valid_cycle = 0;
    dec_rows = 0;
    dec_window_start = 0;
    dec_window_rows = 0;
    dec_alignments = 0;
    dec_alignment_frame = -1;
    client_checker = new();
    cli_cycle = 0;
    cli_seen_valid = 1'b0;
    cli_gap_check = 1'b0;
    cli_must_be_low = 1'b0;
    cli_idle_only = 1'b0;
    cli_stop_valid = 0;
    return_base = 0;
    return_mark = 0;
    foreach (return_marks[i]) return_marks[i] = 0;
    cli_underruns_seen = 0;
    cli_valid_cycles = 0;

    case (test_name)
      "workload": watchdog_ns = 12000.0;
      "hunt": watchdog_ns = 48000.0;
      "lockloss": watchdog_ns = 24000.0;
      "disable": watchdog_ns = 16000.0;
      "gaps": watchdog_ns = 24000.0;
      "rate": watchdog_ns = 24000.0;
      "reset_line": watchdog_ns = 80000.0;
      "reset_cli": watchdog_ns = 45000.0;
      "reset_apb": watchdog_ns = 16000.0;
      "regs": watchdog_ns = 20000.0;
      default: watchdog_ns = 1000.0;
    endcase
    watchdog_ns = watchdog_ns * period_ns;
    note($sformatf("run %s, clk_line %0d ps, clk_cli %0d ps, pclk %0d ps", test_name,
                   2 * line_half_ps, cli_high_ps + cli_low_ps, 2 * apb_half_ps));

    case (test_name)
      "workload": run_workload();
      "hunt": run_hunt();
      "lockloss": run_lockloss();
      "disable": run_disable();
      "gaps": run_gaps();
      "rate": run_rate();
      "reset_line": run_reset_line();
      "reset_cli": run_reset_cli();
      "reset_apb": run_reset_apb();
      "regs": run_regs();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    // Verdict
    $display("FIGURE cycles %0d", line_cycle);
    note($sformatf("run %s done: %0d line words and %0d return rows sent, %0d decoder rows and %0d client pairs seen",
                   test_name, line_words, return_rows, dec_rows, cli_valid_cycles));
    note($sformatf("%0d decoder rows and %0d non-idle client blocks matched the model, %0d failed checks",
                   row_checker == null ? 0 : row_checker.rows, client_checker.matched, failures));
    if (failures != 0) begin
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
