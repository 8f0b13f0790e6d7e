// Regional clock activity check

`timescale 1ns/1ps

module gate_monitor;

  localparam string REGIONS [4] = '{"ingress", "banks", "decport", "deframer"};

  logic [3:0] enables;
  logic [3:0] gated;
  logic [3:0] latched;
  longint edges [4];
  longint stray [4];
  longint stopped [4];

  assign enables = {rfa_tb.dut.en_deframer, rfa_tb.dut.en_decport, rfa_tb.dut.en_banks, rfa_tb.dut.en_ingress};
  assign gated = {rfa_tb.dut.clk_deframer, rfa_tb.dut.clk_decport, rfa_tb.dut.clk_banks, rfa_tb.dut.clk_ingress};

  // Take each enable at the falling edge of the root, where the gate's latch holds it
  always @(negedge rfa_tb.dut.clk_line_root) begin
    latched <= enables;
  end

  // Count root edges at which a gate was told to stop
  always @(posedge rfa_tb.dut.clk_line_root) begin
    for (int i = 0; i < 4; i++) begin
      if (latched[i] === 1'b0 && rfa_tb.scan_en === 1'b0) stopped[i]++;
    end
  end

  // Count edges of each gated clock, and those that passed a stopped gate
  for (genvar i = 0; i < 4; i++) begin : g_region
    always @(posedge gated[i]) begin
      edges[i]++;
      if (latched[i] === 1'b0 && rfa_tb.scan_en === 1'b0) begin
        stray[i]++;
        if (stray[i] <= 5) begin
          $display("gate_monitor: FAIL: clk_%s rose at %t with its enable low", REGIONS[i], $realtime);
        end
      end
    end
  end

  // Report the counts when the run ends
  final begin
    longint total;
    total = 0;
    for (int i = 0; i < 4; i++) begin
      $display("gate_monitor: clk_%s: %0d edges, %0d root edges with the gate stopped, %0d edges through it",
               REGIONS[i], edges[i], stopped[i], stray[i]);
      total += stray[i];
    end
    if (total == 0 && stopped[1] > 0 && stopped[2] > 0) begin
      $display("gate_monitor: PASS: no gated clock ran while its enable was low");
    end else begin
      $display("gate_monitor: FAIL: %0d stray edges, or the downstream gates never stopped", total);
    end
  end

endmodule
