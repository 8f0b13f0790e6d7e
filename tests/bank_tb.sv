// Bank model check

`timescale 1ns/1ps

module bank_tb;

  logic         clk = 1'b0;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [127:0] wdata = '0;
  logic [127:0] rdata;

  int unsigned checks = 0;
  int unsigned failures = 0;

  always #0.5 clk = ~clk;

  rfa_sram_256x128 dut (
    .clk  (clk),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wdata(wdata),
    .rdata(rdata)
  );

  task automatic check(input bit condition, input string message);
    checks++;
    if (condition) begin
      $display("bank: ok: %s", message);
    end else begin
      failures++;
      $display("bank: FAIL: %s at %t", message, $realtime);
    end
  endtask

  // Drive one cycle of the port, changing inputs away from the rising edge
  task automatic access(input logic enable, input logic write, input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    ce = enable;
    we = write;
    addr = address;
    wdata = data;
    @(posedge clk);
    #0.1;
  endtask

  localparam logic [127:0] WORD_A = 128'hffff_0000_a5a5_5a5a_0f0f_f0f0_1234_5678;
  localparam logic [127:0] WORD_B = 128'h0000_ffff_5a5a_a5a5_f0f0_0f0f_8765_4321;
  localparam logic [127:0] WORD_C = 128'h3c3c_3c3c_c3c3_c3c3_dead_beef_0bad_f00d;
  localparam logic [7:0]   ADDRESS = 8'd77;
  localparam logic [7:0]   NEIGHBOUR = 8'd78;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("bank: start");

    // Write A then B to one address, and C beside it
    access(1'b1, 1'b1, ADDRESS, WORD_A);
    access(1'b1, 1'b1, NEIGHBOUR, WORD_C);
    $display("bank: wrote A to %0d and C to %0d", ADDRESS, NEIGHBOUR);
    access(1'b1, 1'b1, ADDRESS, WORD_B);
    check(rdata === WORD_A, $sformatf("write of B returns the old word A first (rd_out %h)", rdata));

    // Read B back, which must not be A | B
    access(1'b1, 1'b0, ADDRESS, '0);
    check(rdata === WORD_B, $sformatf("read returns B, overwritten and not ORed with A (rd_out %h)", rdata));
    access(1'b1, 1'b0, NEIGHBOUR, '0);
    check(rdata === WORD_C, $sformatf("neighbouring word C is untouched (rd_out %h)", rdata));

    // Hold rd_out with ce low while the other inputs move
    access(1'b1, 1'b0, ADDRESS, '0);
    $display("bank: ce low for 8 cycles after a read of B");
    for (int i = 0; i < 8; i++) begin
      access(1'b0, i[0], 8'(i), {4{32'(i) ^ 32'hffff_ffff}});
      check(rdata === WORD_B, $sformatf("rd_out holds B in cycle %0d with ce low (rd_out %h)", i, rdata));
    end

    // Check that nothing was written while ce was low
    for (int i = 0; i < 8; i += 2) begin
      access(1'b1, 1'b0, 8'(i + 1), '0);
      check(rdata !== {4{32'(i + 1) ^ 32'hffff_ffff}}, $sformatf("no write to %0d while ce was low", i + 1));
    end
    access(1'b1, 1'b0, ADDRESS, '0);
    check(rdata === WORD_B, $sformatf("B still stored after the idle cycles (rd_out %h)", rdata));

    // Report
    $display("bank: %0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("BANK PASS");
      $finish;
    end else begin
      $display("BANK FAIL");
      $fatal(1, "bank model check failed");
    end
  end

  // Stop a hung run
  initial begin
    #1000;
    $display("BANK FAIL");
    $fatal(1, "bank check timed out");
  end

endmodule
