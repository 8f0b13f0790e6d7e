// Two-flop synchronizer

module rfa_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync_first;
  logic sync_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_first <= RESET_VALUE;
      sync_last <= RESET_VALUE;
    end else begin
      sync_first <= d;
      sync_last <= sync_first;
    end
  end

  assign q = sync_last;

endmodule
