// Reset synchronizer

module rfa_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic release_first;
  logic release_last;
  logic reset_first;
  logic reset_last;

  // Capture the release on flops cleared by the pin
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_first <= 1'b0;
      release_last <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_last <= release_first;
    end
  end

  // Retime through plain flops so that assertion is synchronous too
  always_ff @(posedge clk) begin
    reset_first <= release_last;
    reset_last <= reset_first;
  end

  // Hold released in scan mode
  assign rst_out_n = reset_last | scan_mode;

endmodule
