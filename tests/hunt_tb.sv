// Hunt without lock

`timescale 1ns/1ps

module hunt_tb;

  import rfa_pkg::*;

  localparam logic [31:0] STATUS_HUNTING = 32'h10;

  // Ports of the block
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

  // Start every register at a random value, as a two-state run does
  power_start start ();

  int unsigned seed;
  int cycles;
  string vcd_file;
  longint line_cycle;
  bit window_on;
  int dec_valid_cycles;
  int cli_valid_cycles;
  int failures;

  // Clocks at the periods of the sign-off constraints, with edges kept apart
  // An odd line period in ps takes its extra ps in the high phase.
  real period_ns = 1.0;
  real line_low_ns = 0.5;
  real line_high_ns = 0.5;
  real client_half_ns = 0.625;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    line_low_ns = $floor(500.0 * period_ns) / 1000.0;
    line_high_ns = $floor(1000.0 * period_ns + 0.5) / 1000.0 - line_low_ns;
    client_half_ns = $floor(625.0 * period_ns + 0.5) / 1000.0;
  end

  always #(clk_line ? line_high_ns : line_low_ns) clk_line = ~clk_line;

  initial begin
    #0.201;
    forever #(client_half_ns) clk_cli = ~clk_cli;
  end

  initial begin
    #0.370;
    forever #5.0 pclk = ~pclk;
  end

  // Drive random line words at full rate, with every slot kept and no return rows
  always @(negedge clk_line) begin
    line_cycle++;
    if (rst_line_n) begin
      line_valid <= 1'b1;
      for (int i = 0; i < 16; i++) line_data[32*i +: 32] <= $urandom;
    end
  end

  // Count output words while the window is open
  always @(negedge clk_line) begin
    if (window_on && dec_out_valid !== 1'b0) dec_valid_cycles++;
  end

  always @(negedge clk_cli) begin
    if (window_on && cli_valid !== 1'b0) cli_valid_cycles++;
  end

  task automatic fail(input string message);
    failures++;
    $display("hunt_tb: FAIL: %s", message);
  endtask

  // Read one register, 3 ns after the rising edge of pclk
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    #3;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge pclk);
    #3;
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    data = apb_prdata;
    if (apb_pslverr !== 1'b0) fail($sformatf("read of %h ended with apb_pslverr", address));
    #3;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_hunting(input string when);
    logic [31:0] status;
    apb_read(ADDR_STATUS, status);
    if ((status & 32'hf1) !== STATUS_HUNTING) begin
      fail($sformatf("STATUS %h %s, expected %h: hunting with the ingress gate alone open", status, when, STATUS_HUNTING));
    end else begin
      $display("hunt_tb: STATUS %h %s: hunting, ingress gate alone open", status, when);
    end
  endtask

  initial begin
    logic [31:0] ignored;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "";
    ignored = $urandom(seed);
    $timeformat(-9, 1, " ns", 0);
    $display("hunt_tb: seed %0d, %0d line cycles in the window", seed, cycles);

    // Release the resets away from their clock edges, APB and client first
    #300;
    @(negedge pclk) presetn = 1'b1;
    @(negedge clk_cli) rst_cli_n = 1'b1;
    @(negedge clk_line) rst_line_n = 1'b1;
    $display("hunt_tb: resets released at %0t", $realtime);

    // Let the downstream gates close after the reset, then check that only ingress runs
    repeat (200) @(negedge clk_line);
    expect_hunting("before the window");

    // Record the activity of the block's nets over the window
    @(negedge clk_line);
    if (vcd_file != "") begin
      $dumpfile(vcd_file);
      $dumpvars(1, dut);
    end
    window_on = 1'b1;
    $display("hunt_tb: window opens at %0t, line cycle %0d", $realtime, line_cycle);
    repeat (cycles) @(negedge clk_line);
    window_on = 1'b0;

    // Close the window with a second STATUS read, which the record keeps
    if (dec_valid_cycles != 0) fail($sformatf("dec_out_valid high in %0d cycles of the window", dec_valid_cycles));
    if (cli_valid_cycles != 0) fail($sformatf("cli_valid high in %0d client cycles of the window", cli_valid_cycles));
    expect_hunting("at the end of the window");
    $display("hunt_tb: window closes at %0t, line cycle %0d", $realtime, line_cycle);
    if (failures == 0) $display("hunt_tb: PASS: the line hunted for %0d cycles without a lock", cycles);
    else $display("hunt_tb: FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule

// Workload run of the main testbench, with its activity recorded from a time given in ns to the end

module power_workload;

  rfa_tb bench ();

  // Start every register at a random value, as a two-state run does
  power_start start ();

  string vcd_file;
  real from_ns;

  initial begin
    if (!$value$plusargs("power_vcd=%s", vcd_file)) $fatal(1, "power_workload: no +power_vcd=FILE");
    if (!$value$plusargs("power_from_ns=%f", from_ns)) from_ns = 0.0;
    #(from_ns * 1ns);
    $dumpfile(vcd_file);
    $dumpvars(1, bench.dut);
    $display("power_workload: recording the block's nets from %0.1f ns", $realtime);
  end

endmodule
