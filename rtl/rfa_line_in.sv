// Line port capture

module rfa_line_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         line_valid,
  input  logic [63:0]  line_strip,
  input  logic [511:0] line_data,
  output logic         cap_valid,
  output logic [63:0]  cap_strip,
  output logic [511:0] cap_data
);

  // Register the port beside its pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    cap_strip <= line_strip;
    cap_data <= line_data;
  end

endmodule
