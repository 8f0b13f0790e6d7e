// Two-SRAM bank check

`timescale 1ns/1ps

module bank_halves_tb;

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

  // Compare each half on its own, so that a failure names the half
  task automatic check_word(input logic [127:0] expected, input string what);
    string wrong = "";
    checks++;
    if (rdata[63:0] !== expected[63:0]) begin
      wrong = $sformatf(" low half mismatch (63:0 reads %h, expected %h)", rdata[63:0], expected[63:0]);
    end
    if (rdata[127:64] !== expected[127:64]) begin
      wrong = {wrong, wrong == "" ? "" : " and", $sformatf(" high half mismatch (127:64 reads %h, expected %h)", rdata[127:64], expected[127:64])};
    end
    if (wrong == "") begin
      $display("bank: ok: %s (rdata %h)", what, rdata);
    end else begin
      failures++;
      $display("bank: FAIL: %s:%s at %t", what, wrong, $realtime);
    end
  endtask

  task automatic check_unknown(input string what);
    check($isunknown(rdata[63:0]), $sformatf("%s: low half unknown (63:0 reads %h)", what, rdata[63:0]));
    check($isunknown(rdata[127:64]), $sformatf("%s: high half unknown (127:64 reads %h)", what, rdata[127:64]));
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

  // Build a word with unlike halves from address and salt
  function automatic logic [127:0] word(input logic [7:0] address, input logic [7:0] salt);
    return {16'hc3a5, salt, address, 32'h9e37_79b9 ^ {4{address}},
            16'h5a3c, ~salt, ~address, 32'h7f4a_7c15 ^ {4{salt}}};
  endfunction

  // Every address bit is tested from both 0 and 255
  localparam int ADDRESS_COUNT = 18;
  logic [7:0]   addresses [ADDRESS_COUNT];
  logic [127:0] stored [256];

  // Write and read back one word, for a known array after the X cases
  task automatic rewrite(input logic [7:0] address, input logic [7:0] salt, input string what);
    access(1'b1, 1'b1, address, word(address, salt));
    access(1'b1, 1'b0, address, '0);
    check_word(word(address, salt), $sformatf("%s: word rewritten at %0d", what, address));
  endtask

  initial begin
    logic [127:0] old_word;
    logic [127:0] new_word;

    $timeformat(-9, 1, " ns", 0);
    $display("bank: start");

    addresses[0] = 8'd0;
    addresses[1] = 8'd255;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      addresses[2 + bit_index] = 8'(1 << bit_index);
      addresses[10 + bit_index] = ~8'(1 << bit_index);
    end

    // Write every test address, then read each back whole
    $display("bank: writing %0d words with differing halves", ADDRESS_COUNT);
    for (int i = 0; i < ADDRESS_COUNT; i++) begin
      stored[addresses[i]] = word(addresses[i], 8'h11);
      access(1'b1, 1'b1, addresses[i], stored[addresses[i]]);
    end
    for (int i = 0; i < ADDRESS_COUNT; i++) begin
      access(1'b1, 1'b0, addresses[i], '0);
      check_word(stored[addresses[i]], $sformatf("read of %0d", addresses[i]));
    end

    // Hold rdata with ce low while the other inputs move
    access(1'b1, 1'b0, 8'd255, '0);
    $display("bank: ce low for 8 cycles after a read of 255");
    for (int i = 0; i < 8; i++) begin
      access(1'b0, i[0], addresses[i], word(addresses[i], 8'hee));
      check_word(stored[255], $sformatf("rdata held in cycle %0d with ce low", i));
    end

    // Read with we low and new data on wdata
    for (int i = 0; i < ADDRESS_COUNT; i += 3) begin
      access(1'b1, 1'b0, addresses[i], word(addresses[i], 8'h77));
      check_word(stored[addresses[i]], $sformatf("read of %0d with we low and other data on wdata", addresses[i]));
    end

    // Confirm that neither half was written by the idle or read cycles
    for (int i = 0; i < ADDRESS_COUNT; i++) begin
      access(1'b1, 1'b0, addresses[i], '0);
      check_word(stored[addresses[i]], $sformatf("word at %0d unchanged after ce low and we low", addresses[i]));
    end

    // Write over a stored word, which returns the old one
    new_word = word(8'd128, 8'h22);
    access(1'b1, 1'b1, 8'd128, new_word);
    check_word(stored[128], "write to 128 returns the old word in the same access");
    stored[128] = new_word;
    access(1'b1, 1'b0, 8'd128, '0);
    check_word(stored[128], "read of the new word at 128");

    // Change only bits 127:64, then only bits 63:0
    old_word = stored[127];
    new_word = {~old_word[127:64], old_word[63:0]};
    access(1'b1, 1'b1, 8'd127, new_word);
    check_word(old_word, "write of a new high half to 127 returns the old word");
    access(1'b1, 1'b0, 8'd127, '0);
    check_word(new_word, "read of 127 after a high half change");
    old_word = new_word;
    new_word = {old_word[127:64], ~old_word[63:0]};
    access(1'b1, 1'b1, 8'd127, new_word);
    check_word(old_word, "write of a new low half to 127 returns the old word");
    access(1'b1, 1'b0, 8'd127, '0);
    check_word(new_word, "read of 127 after a low half change");
    stored[127] = new_word;
    access(1'b1, 1'b0, 8'd0, '0);
    check_word(stored[0], "word at 0 untouched by the writes to 127 and 128");

    // Unknown ce corrupts both SRAMs
    access(1'b1, 1'b0, 8'd64, '0);
    check_word(stored[64], "known rdata before ce goes unknown");
    access(1'bx, 1'b0, 8'd64, '0);
    check_unknown("ce unknown");
    access(1'b1, 1'b0, 8'd4, '0);
    check_unknown("read of 4 after ce unknown");

    // Unknown we with ce high
    rewrite(8'd32, 8'h33, "before we unknown");
    access(1'b1, 1'bx, 8'd32, word(8'd32, 8'h44));
    check_unknown("we unknown with ce high");

    // Unknown address bit with ce high
    rewrite(8'd16, 8'h55, "before address unknown");
    access(1'b1, 1'b0, 8'b0001_x000, '0);
    check_unknown("address bit 3 unknown with ce high");

    // Report
    $display("bank: %0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("BANK PASS");
      $finish;
    end else begin
      $display("BANK FAIL");
      $fatal(1, "two-SRAM bank check failed");
    end
  end

  // Stop a hung run
  initial begin
    #2000;
    $display("BANK FAIL");
    $fatal(1, "two-SRAM bank check timed out");
  end

endmodule
