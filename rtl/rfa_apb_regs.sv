// APB registers

module rfa_apb_regs
  import rfa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic [7:0]  line_status,
  input  logic        line_rst_n,
  input  logic        cli_rst_n,
  output logic        line_req,
  output logic        line_req_write,
  output logic [3:0]  line_req_addr,
  output logic [31:0] line_req_wdata,
  input  logic        line_ack,
  input  logic [31:0] line_ack_rdata,
  input  logic        line_rst_flag,
  output logic        line_rst_ack,
  output logic        cli_req,
  output logic        cli_req_write,
  output logic [3:0]  cli_req_addr,
  output logic [31:0] cli_req_wdata,
  input  logic        cli_ack,
  input  logic [31:0] cli_ack_rdata,
  input  logic        cli_rst_flag,
  output logic        cli_rst_ack,
  output logic        apb_rst_flag_line,
  input  logic        apb_rst_ack_line,
  output logic        apb_rst_flag_cli,
  input  logic        apb_rst_ack_cli
);

  localparam int LINE = 0;
  localparam int CLIENT = 1;
  localparam int DOMAINS = 2;
  localparam int TIMER_BITS = $clog2(APB_TIMEOUT);

  logic [DOMAINS-1:0] ack_in;
  logic [DOMAINS-1:0] rst_flag_in;
  logic [DOMAINS-1:0] apb_rst_ack_in;
  logic [DOMAINS-1:0] domain_rst_in_n;
  logic [DOMAINS-1:0] ack_seen;
  logic [DOMAINS-1:0] rst_flag_seen;
  logic [DOMAINS-1:0] apb_rst_ack_seen;
  logic [DOMAINS-1:0] domain_rst_seen_n;
  logic [DOMAINS-1:0] req_q;
  logic [DOMAINS-1:0] rst_ack_q;
  logic [DOMAINS-1:0] apb_rst_flag_q;
  logic [DOMAINS-1:0] blocked;
  logic [DOMAINS-1:0] launch;
  logic [DOMAINS-1:0][3:0] req_addr_q;

  logic [4:0] status_in;
  logic [4:0] status_seen;

  logic                  start;
  logic                  to_line;
  logic                  to_client;
  logic [3:0]            index;
  logic                  local_error;
  logic [31:0]           local_rdata;
  logic                  refused;
  logic                  busy;
  logic                  wait_client;
  logic                  wait_write;
  logic [TIMER_BITS-1:0] timer;
  logic                  returned;
  logic                  aborted;

  logic       write_enable;
  logic [3:0] write_threshold;
  logic [2:0] write_miss_limit;
  logic [31:0] status_word;

  // Gather both domains
  assign ack_in = {cli_ack, line_ack};
  assign rst_flag_in = {cli_rst_flag, line_rst_flag};
  assign apb_rst_ack_in = {apb_rst_ack_cli, apb_rst_ack_line};
  assign domain_rst_in_n = {cli_rst_n, line_rst_n};

  // Synchronize the domain side
  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    rfa_sync #(
      .RESET_VALUE(1'b0)
    ) u_sync_ack (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (ack_in[d]),
      .q    (ack_seen[d])
    );

    rfa_sync #(
      .RESET_VALUE(1'b0)
    ) u_sync_rst_flag (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (rst_flag_in[d]),
      .q    (rst_flag_seen[d])
    );

    rfa_sync #(
      .RESET_VALUE(1'b0)
    ) u_sync_apb_rst_ack (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (apb_rst_ack_in[d]),
      .q    (apb_rst_ack_seen[d])
    );

    rfa_sync #(
      .RESET_VALUE(1'b0)
    ) u_sync_domain_rst (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (domain_rst_in_n[d]),
      .q    (domain_rst_seen_n[d])
    );

    // Refuse at once while the domain is in reset, flagged or still answering
    assign blocked[d] = !domain_rst_seen_n[d]
                     || rst_flag_seen[d]
                     || rst_ack_q[d]
                     || apb_rst_flag_q[d]
                     || apb_rst_ack_seen[d]
                     || (req_q[d] != ack_seen[d]);

    // Toggle the request
    // The APB reset leaves the toggle alone, so that the domain never sees a phantom request. The flag
    // handshakes clear it instead.
    always_ff @(posedge clk) begin
      if (rst_flag_seen[d] || (apb_rst_flag_q[d] && apb_rst_ack_seen[d])) begin
        req_q[d] <= 1'b0;
      end else if (launch[d]) begin
        req_q[d] <= !req_q[d];
      end
    end

    always_ff @(posedge clk) begin
      if (launch[d]) begin
        req_addr_q[d] <= index;
      end
    end

    // Run both reset-flag handshakes
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rst_ack_q[d] <= 1'b0;
        apb_rst_flag_q[d] <= 1'b1;
      end else begin
        rst_ack_q[d] <= rst_flag_seen[d] && !req_q[d];
        if (apb_rst_ack_seen[d] && !req_q[d] && !ack_seen[d]) begin
          apb_rst_flag_q[d] <= 1'b0;
        end
      end
    end
  end

  assign line_req = req_q[LINE];
  assign line_req_addr = req_addr_q[LINE];
  assign line_rst_ack = rst_ack_q[LINE];
  assign apb_rst_flag_line = apb_rst_flag_q[LINE];
  assign cli_req = req_q[CLIENT];
  assign cli_req_addr = req_addr_q[CLIENT];
  assign cli_rst_ack = rst_ack_q[CLIENT];
  assign apb_rst_flag_cli = apb_rst_flag_q[CLIENT];

  // Hold the CONTROL write for the line domain
  always_ff @(posedge clk) begin
    if (launch[LINE]) begin
      line_req_write <= apb_pwrite;
      write_enable <= apb_pwdata[0];
      write_threshold <= apb_pwdata[7:4];
      write_miss_limit <= apb_pwdata[10:8];
    end
  end

  assign line_req_wdata = {21'b0, write_miss_limit, write_threshold, 3'b0, write_enable};
  assign cli_req_write = 1'b0;
  assign cli_req_wdata = '0;

  // Synchronize the status bits
  assign status_in = {line_status[7:4], line_status[0]};

  for (genvar i = 0; i < 5; i++) begin : g_status
    rfa_sync #(
      .RESET_VALUE(1'b0)
    ) u_sync_status (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (status_in[i]),
      .q    (status_seen[i])
    );
  end

  assign status_word = {24'b0, status_seen[4:1], 1'b0, !domain_rst_seen_n[CLIENT], !domain_rst_seen_n[LINE], status_seen[0]};

  // Decode the setup phase
  // A transfer whose setup phase fell inside the synchronized reset is taken
  // from its access phase in the first cycles after the reset ends.
  logic missed_setup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      missed_setup <= 1'b1;
    end else if (!(apb_psel && apb_penable) || start) begin
      missed_setup <= 1'b0;
    end
  end

  assign start = rst_n && apb_psel && (!apb_penable || missed_setup) && !busy && !apb_pready;

  always_comb begin
    to_line = 1'b0;
    to_client = 1'b0;
    index = 4'd0;
    local_error = 1'b0;
    local_rdata = '0;
    case (apb_paddr)
      ADDR_ID: begin
        local_error = apb_pwrite;
        local_rdata = ID_VALUE;
      end
      ADDR_CONTROL: begin
        to_line = 1'b1;
        index = 4'd8;
      end
      ADDR_STATUS: begin
        local_error = apb_pwrite;
        local_rdata = status_word;
      end
      ADDR_LOCK_LOSS: begin
        to_line = !apb_pwrite;
        local_error = apb_pwrite;
        index = 4'd0;
      end
      ADDR_FAW_MISS: begin
        to_line = !apb_pwrite;
        local_error = apb_pwrite;
        index = 4'd1;
      end
      ADDR_IDLE_DELETED: begin
        to_line = !apb_pwrite;
        local_error = apb_pwrite;
        index = 4'd2;
      end
      ADDR_OVERFLOW: begin
        to_line = !apb_pwrite;
        local_error = apb_pwrite;
        index = 4'd3;
      end
      ADDR_IDLE_INSERTED: begin
        to_client = !apb_pwrite;
        local_error = apb_pwrite;
        index = 4'd0;
      end
      ADDR_UNDERRUN: begin
        to_client = !apb_pwrite;
        local_error = apb_pwrite;
        index = 4'd1;
      end
      default: begin
        local_error = 1'b1;
      end
    endcase
  end

  assign launch[LINE] = start && to_line && !blocked[LINE];
  assign launch[CLIENT] = start && to_client && !blocked[CLIENT];
  assign refused = (to_line && blocked[LINE]) || (to_client && blocked[CLIENT]);

  // Watch the domain that owes an answer
  assign returned = wait_client ? (ack_seen[CLIENT] == req_q[CLIENT]) : (ack_seen[LINE] == req_q[LINE]);
  assign aborted = wait_client ? (rst_flag_seen[CLIENT] || !domain_rst_seen_n[CLIENT])
                               : (rst_flag_seen[LINE] || !domain_rst_seen_n[LINE]);

  // Complete each transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      wait_client <= 1'b0;
      wait_write <= 1'b0;
      timer <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (busy) begin
        timer <= timer + 1'b1;
        if (returned) begin
          busy <= 1'b0;
          apb_pready <= 1'b1;
          if (!wait_write) begin
            apb_prdata <= wait_client ? cli_ack_rdata : line_ack_rdata;
          end
        end else if (aborted || timer == TIMER_BITS'(APB_TIMEOUT - 1)) begin
          busy <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end
      end else if (start) begin
        if (launch != '0) begin
          busy <= 1'b1;
          wait_client <= to_client;
          wait_write <= apb_pwrite;
          timer <= TIMER_BITS'(1);
        end else begin
          apb_pready <= 1'b1;
          apb_pslverr <= local_error || refused;
          if (!apb_pwrite && !local_error && !refused) begin
            apb_prdata <= local_rdata;
          end
        end
      end
    end
  end

endmodule
