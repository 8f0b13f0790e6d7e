// Region clock control

module rfa_clock_control (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_enable,
  input  logic locked,
  input  logic cli_rst_n,
  input  logic fifo_wr_clear,
  output logic run,
  output logic en_ingress,
  output logic en_banks,
  output logic en_decport,
  output logic en_deframer
);

  localparam int DRAIN_CYCLES = 4;
  localparam int CLEAR_CYCLES = 4;

  logic [1:0] drain_count;
  logic       downstream_next;
  logic       ingress_idle;
  logic       ingress_wait;
  logic       ingress_next;
  logic       client_hold;
  logic       client_done;
  logic [1:0] clear_count;
  logic       hold_next;
  logic       done_next;

  // Drain the downstream regions before they close
  always_comb begin
    downstream_next = en_banks;
    if (locked) begin
      downstream_next = 1'b1;
    end else if (drain_count == 2'(DRAIN_CYCLES - 1)) begin
      downstream_next = 1'b0;
    end
  end

  // Close ingress last, two cycles after the downstream regions
  assign ingress_idle = !cfg_enable && !locked && !en_banks;

  always_comb begin
    ingress_next = en_ingress;
    if (cfg_enable) begin
      ingress_next = 1'b1;
    end else if (ingress_wait && ingress_idle) begin
      ingress_next = 1'b0;
    end
  end

  // Hold the deframer open through a client reset
  // The hold lasts at least CLEAR_CYCLES even when fifo_wr_clear is already high, because that flag is
  // a register behind the closed gate and may still show the previous reset.
  always_comb begin
    hold_next = client_hold;
    done_next = client_done;
    if (client_hold) begin
      if (clear_count == 2'(CLEAR_CYCLES - 1) && (fifo_wr_clear || cli_rst_n)) begin
        hold_next = 1'b0;
        done_next = !cli_rst_n;
      end
    end else if (client_done) begin
      done_next = !cli_rst_n;
    end else if (!cli_rst_n) begin
      hold_next = 1'b1;
    end
  end

  // Register every enable beside its gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      en_ingress <= 1'b1;
      en_banks <= 1'b1;
      en_decport <= 1'b1;
      en_deframer <= 1'b1;
      drain_count <= '0;
      ingress_wait <= 1'b0;
      client_hold <= 1'b0;
      client_done <= 1'b0;
      clear_count <= '0;
    end else begin
      run <= locked;
      en_ingress <= ingress_next;
      en_banks <= downstream_next;
      en_decport <= downstream_next;
      en_deframer <= downstream_next || hold_next;
      ingress_wait <= ingress_idle;
      client_hold <= hold_next;
      client_done <= done_next;

      if (locked || run || !en_banks) begin
        drain_count <= '0;
      end else begin
        drain_count <= drain_count + 2'd1;
      end

      if (!client_hold) begin
        clear_count <= '0;
      end else if (clear_count != 2'(CLEAR_CYCLES - 1)) begin
        clear_count <= clear_count + 2'd1;
      end
    end
  end

endmodule
