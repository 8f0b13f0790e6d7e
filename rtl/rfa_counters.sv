// Event counters and register crossing

module rfa_counters
  import rfa_pkg::*;
#(
  parameter int COUNTERS = 4,
  parameter int HAS_CONFIG = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     req,
  input  logic                     req_write,
  input  logic [3:0]               req_addr,
  input  logic [31:0]              req_wdata,
  output logic                     ack,
  output logic [31:0]              ack_rdata,
  output logic                     rst_flag,
  input  logic                     rst_ack,
  input  logic                     apb_rst_flag,
  output logic                     apb_rst_ack,
  input  logic [COUNTERS-1:0][1:0] events,
  output logic                     cfg_enable,
  output logic [3:0]               cfg_threshold,
  output logic [2:0]               cfg_miss_limit
);

  logic req_seen;
  logic rst_ack_seen;
  logic apb_rst_seen;
  logic own_clear;
  logic arrived;
  logic busy;
  logic take_write;
  logic [3:0] take_addr;
  logic [COUNTERS-1:0][1:0] event_q;
  logic [COUNTERS-1:0][31:0] count;
  logic [31:0] selected;

  // Synchronize the pclk side
  rfa_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync_req (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req),
    .q    (req_seen)
  );

  rfa_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync_rst_ack (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (rst_ack),
    .q    (rst_ack_seen)
  );

  // Leave this synchronizer out of the domain reset, so that the power-up APB reset
  // sets the configuration while the domain reset is still asserted.
  rfa_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync_apb_rst (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (apb_rst_flag),
    .q    (apb_rst_seen)
  );

  // Raise the reset flag until the pclk side has cleared its request
  assign own_clear = rst_flag && rst_ack_seen && !req_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rst_flag <= 1'b1;
    end else if (own_clear && !ack) begin
      rst_flag <= 1'b0;
    end
  end

  // Answer the APB reset flag once this end is clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_rst_ack <= 1'b0;
    end else if (apb_rst_seen) begin
      if (!ack && !busy) begin
        apb_rst_ack <= 1'b1;
      end
    end else if (!req_seen) begin
      apb_rst_ack <= 1'b0;
    end
  end

  // Take a request once its toggle has crossed
  assign arrived = !rst_flag && !apb_rst_seen && !apb_rst_ack && !busy && (req_seen != ack);

  always_ff @(posedge clk) begin
    if (!rst_n || apb_rst_seen) begin
      busy <= 1'b0;
    end else begin
      busy <= arrived;
    end
  end

  always_ff @(posedge clk) begin
    if (arrived) begin
      take_write <= req_write;
      take_addr <= req_addr;
    end
  end

  // Toggle the acknowledge
  // The domain reset leaves the toggle alone, so that a reset never looks like an answer. The flag
  // handshakes clear it once the pclk side has cleared its request.
  always_ff @(posedge clk) begin
    if (apb_rst_seen || own_clear) begin
      ack <= 1'b0;
    end else if (rst_n && busy) begin
      ack <= !ack;
    end
  end

  // Count events, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
      count <= '0;
    end else begin
      event_q <= events;
      for (int i = 0; i < COUNTERS; i++) begin
        count[i] <= add_saturating(count[i], event_q[i]);
      end
    end
  end

  // Snapshot the addressed counter, or CONTROL at index 8
  always_comb begin
    selected = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (take_addr == 4'(i)) begin
        selected = count[i];
      end
    end
    if (HAS_CONFIG != 0 && take_addr == 4'd8) begin
      selected = {21'b0, cfg_miss_limit, cfg_threshold, 3'b0, cfg_enable};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && busy && !take_write) begin
      ack_rdata <= selected;
    end
  end

  // Keep the line copy of CONTROL
  if (HAS_CONFIG != 0) begin : g_config
    logic       take_enable;
    logic [3:0] take_threshold;
    logic [2:0] take_miss_limit;

    always_ff @(posedge clk) begin
      if (arrived) begin
        take_enable <= req_wdata[0];
        take_threshold <= req_wdata[7:4];
        take_miss_limit <= req_wdata[10:8];
      end
    end

    always_ff @(posedge clk) begin
      if (apb_rst_seen) begin
        cfg_enable <= CONTROL_ENABLE;
        cfg_threshold <= CONTROL_THRESHOLD;
        cfg_miss_limit <= CONTROL_MISS_LIMIT;
      end else if (rst_n && busy && take_write) begin
        cfg_enable <= take_enable;
        cfg_threshold <= take_threshold;
        cfg_miss_limit <= take_miss_limit;
      end
    end
  end else begin : g_no_config
    assign cfg_enable = CONTROL_ENABLE;
    assign cfg_threshold = CONTROL_THRESHOLD;
    assign cfg_miss_limit = CONTROL_MISS_LIMIT;
  end

  // Add at most 3, saturating
  // Overflow is decided from the top 30 bits alone, beside the adder, to keep the carry-out off the select.
  function automatic logic [31:0] add_saturating(logic [31:0] value, logic [1:0] step);
    logic [2:0] low;
    low = {1'b0, value[1:0]} + {1'b0, step};
    if (value[31:2] != '1) begin
      return value + {30'b0, step};
    end
    return low[2] ? '1 : {value[31:2], low[1:0]};
  endfunction

endmodule
