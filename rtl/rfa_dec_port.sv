// Decoder port registers

module rfa_dec_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,

  // Deinterleaved rows to the decoder
  input  logic         dil_valid,
  input  logic         dil_sof,
  input  logic [511:0] dil_data,
  output logic         dec_out_valid,
  output logic         dec_out_sof,
  output logic [511:0] dec_out_data,

  // Corrected rows from the decoder
  input  logic         dec_in_valid,
  input  logic         dec_in_sof,
  input  logic [511:0] dec_in_data,
  output logic         ret_valid,
  output logic         ret_sof,
  output logic [511:0] ret_data
);

  // Register outgoing row flags, cleared while stopped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_out_valid <= 1'b0;
      dec_out_sof <= 1'b0;
    end else begin
      dec_out_valid <= run && dil_valid;
      dec_out_sof <= run && dil_valid && dil_sof;
    end
  end

  // Register outgoing row data
  always_ff @(posedge clk) begin
    dec_out_data <= dil_data;
  end

  // Capture returning row flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_sof <= 1'b0;
    end else begin
      ret_valid <= run && dec_in_valid;
      ret_sof <= run && dec_in_valid && dec_in_sof;
    end
  end

  // Capture returning row data
  always_ff @(posedge clk) begin
    ret_data <= dec_in_data;
  end

endmodule
