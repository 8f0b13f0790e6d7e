// Snowbell-RFA top level

module snowbell_rfa
  import rfa_pkg::*;
#(
  parameter int FAW_OFFSETS = 16
) (
  // Line port
  input  logic         clk_line,
  input  logic         rst_line_n,
  input  logic         line_valid,
  input  logic [63:0]  line_strip,
  input  logic [511:0] line_data,

  // Decoder ports
  output logic         dec_out_valid,
  output logic         dec_out_sof,
  output logic [511:0] dec_out_data,
  input  logic         dec_in_valid,
  input  logic         dec_in_sof,
  input  logic [511:0] dec_in_data,

  // Client port
  input  logic         clk_cli,
  input  logic         rst_cli_n,
  output logic         cli_valid,
  output logic [513:0] cli_data,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic clk_line_root;
  logic clk_cli_root;
  logic pclk_root;
  logic clk_ingress;
  logic clk_banks;
  logic clk_decport;
  logic clk_deframer;

  logic line_rst_n;
  logic cli_rst_n;
  logic apb_rst_n;

  logic en_ingress;
  logic en_banks;
  logic en_decport;
  logic en_deframer;
  logic line_run;

  // Scan clock muxes at each root
  rfa_clock_mux u_mux_line (
    .clk_func (clk_line),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (clk_line_root)
  );

  rfa_clock_mux u_mux_cli (
    .clk_func (clk_cli),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (clk_cli_root)
  );

  rfa_clock_mux u_mux_apb (
    .clk_func (pclk),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (pclk_root)
  );

  // Reset synchronizers
  rfa_reset_sync u_rst_line (
    .clk      (clk_line_root),
    .rst_in_n (rst_line_n),
    .scan_mode(scan_mode),
    .rst_out_n(line_rst_n)
  );

  rfa_reset_sync u_rst_cli (
    .clk      (clk_cli_root),
    .rst_in_n (rst_cli_n),
    .scan_mode(scan_mode),
    .rst_out_n(cli_rst_n)
  );

  rfa_reset_sync u_rst_apb (
    .clk      (pclk_root),
    .rst_in_n (presetn),
    .scan_mode(scan_mode),
    .rst_out_n(apb_rst_n)
  );

  // Regional clock gates
  rfa_clock_gate u_gate_ingress (
    .clk      (clk_line_root),
    .enable   (en_ingress),
    .test_en  (scan_en),
    .clk_gated(clk_ingress)
  );

  rfa_clock_gate u_gate_banks (
    .clk      (clk_line_root),
    .enable   (en_banks),
    .test_en  (scan_en),
    .clk_gated(clk_banks)
  );

  rfa_clock_gate u_gate_decport (
    .clk      (clk_line_root),
    .enable   (en_decport),
    .test_en  (scan_en),
    .clk_gated(clk_decport)
  );

  rfa_clock_gate u_gate_deframer (
    .clk      (clk_line_root),
    .enable   (en_deframer),
    .test_en  (scan_en),
    .clk_gated(clk_deframer)
  );

  // FIFO side readiness across domains
  // Each side stays not ready from its reset until it has seen the other
  // side's cleared pointer, so a reset on one side alone reaches the other
  // side even while that side's clock is stopped.
  logic fifo_wr_ready;
  logic fifo_rd_ready;
  logic reader_ready_line;
  logic writer_ready_cli;

  rfa_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync_reader_ready (
    .clk  (clk_line_root),
    .rst_n(line_rst_n),
    .d    (fifo_rd_ready),
    .q    (reader_ready_line)
  );

  rfa_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync_writer_ready (
    .clk  (clk_cli_root),
    .rst_n(cli_rst_n),
    .d    (fifo_wr_ready),
    .q    (writer_ready_cli)
  );

  // Configuration and events in the line domain
  logic       cfg_enable;
  logic [3:0] cfg_threshold;
  logic [2:0] cfg_miss_limit;
  logic       ev_lock_loss;
  logic       ev_faw_miss;
  logic [1:0] ev_idle_deleted;
  logic       ev_overflow;
  logic       ev_idle_inserted;
  logic       ev_underrun;
  logic       locked;

  // Line capture
  logic         cap_valid;
  logic [63:0]  cap_strip;
  logic [511:0] cap_data;

  rfa_line_in u_line_in (
    .clk       (clk_ingress),
    .rst_n     (line_rst_n),
    .line_valid(line_valid),
    .line_strip(line_strip),
    .line_data (line_data),
    .cap_valid (cap_valid),
    .cap_strip (cap_strip),
    .cap_data  (cap_data)
  );

  // Compaction and slip
  logic         cmp_valid;
  logic [511:0] cmp_data;
  logic         slip_valid;
  logic [5:0]   slip_offset;

  rfa_compactor u_compactor (
    .clk        (clk_ingress),
    .rst_n      (line_rst_n),
    .cap_valid  (cap_valid),
    .cap_strip  (cap_strip),
    .cap_data   (cap_data),
    .slip_valid (slip_valid),
    .slip_offset(slip_offset),
    .cmp_valid  (cmp_valid),
    .cmp_data   (cmp_data)
  );

  // Frame search
  logic         hunt_valid;
  logic         hunt_match;
  logic [5:0]   hunt_offset;
  logic         hunt_zero_match;
  logic         hunt_advance;
  logic         hunt_data_valid;
  logic [511:0] hunt_data;

  rfa_faw_hunter #(
    .FAW_OFFSETS(FAW_OFFSETS)
  ) u_hunter (
    .clk            (clk_ingress),
    .rst_n          (line_rst_n),
    .cfg_threshold  (cfg_threshold),
    .cmp_valid      (cmp_valid),
    .cmp_data       (cmp_data),
    .hunt_advance   (hunt_advance),
    .hunt_valid     (hunt_valid),
    .hunt_match     (hunt_match),
    .hunt_offset    (hunt_offset),
    .hunt_zero_match(hunt_zero_match),
    .hunt_data_valid(hunt_data_valid),
    .hunt_data      (hunt_data)
  );

  // Framer
  logic         row_valid;
  logic         row_sof;
  logic [511:0] row_data;

  rfa_framer u_framer (
    .clk            (clk_ingress),
    .rst_n          (line_rst_n),
    .cfg_enable     (cfg_enable),
    .cfg_miss_limit (cfg_miss_limit),
    .cmp_valid      (cmp_valid),
    .hunt_valid     (hunt_valid),
    .hunt_match     (hunt_match),
    .hunt_offset    (hunt_offset),
    .hunt_zero_match(hunt_zero_match),
    .hunt_data_valid(hunt_data_valid),
    .hunt_data      (hunt_data),
    .hunt_advance   (hunt_advance),
    .slip_valid     (slip_valid),
    .slip_offset    (slip_offset),
    .row_valid      (row_valid),
    .row_sof        (row_sof),
    .row_data       (row_data),
    .locked         (locked),
    .ev_lock_loss   (ev_lock_loss),
    .ev_faw_miss    (ev_faw_miss)
  );

  // Deinterleaver and banks
  logic [7:0]         bank_ce;
  logic [7:0]         bank_we;
  logic [7:0][7:0]    bank_addr;
  logic [7:0][127:0]  bank_wdata;
  logic [7:0][127:0]  bank_rdata;
  logic               dil_valid;
  logic               dil_sof;
  logic [511:0]       dil_data;

  rfa_deinterleaver u_deinterleaver (
    .clk       (clk_banks),
    .rst_n     (line_rst_n),
    .run       (line_run),
    .row_valid (row_valid),
    .row_sof   (row_sof),
    .row_data  (row_data),
    .bank_ce   (bank_ce),
    .bank_we   (bank_we),
    .bank_addr (bank_addr),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata),
    .dil_valid (dil_valid),
    .dil_sof   (dil_sof),
    .dil_data  (dil_data)
  );

  rfa_sram_256x128 u_bank0 (
    .clk  (clk_banks),
    .ce   (bank_ce[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .wdata(bank_wdata[0]),
    .rdata(bank_rdata[0])
  );

  rfa_sram_256x128 u_bank1 (
    .clk  (clk_banks),
    .ce   (bank_ce[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .wdata(bank_wdata[1]),
    .rdata(bank_rdata[1])
  );

  rfa_sram_256x128 u_bank2 (
    .clk  (clk_banks),
    .ce   (bank_ce[2]),
    .we   (bank_we[2]),
    .addr (bank_addr[2]),
    .wdata(bank_wdata[2]),
    .rdata(bank_rdata[2])
  );

  rfa_sram_256x128 u_bank3 (
    .clk  (clk_banks),
    .ce   (bank_ce[3]),
    .we   (bank_we[3]),
    .addr (bank_addr[3]),
    .wdata(bank_wdata[3]),
    .rdata(bank_rdata[3])
  );

  rfa_sram_256x128 u_bank4 (
    .clk  (clk_banks),
    .ce   (bank_ce[4]),
    .we   (bank_we[4]),
    .addr (bank_addr[4]),
    .wdata(bank_wdata[4]),
    .rdata(bank_rdata[4])
  );

  rfa_sram_256x128 u_bank5 (
    .clk  (clk_banks),
    .ce   (bank_ce[5]),
    .we   (bank_we[5]),
    .addr (bank_addr[5]),
    .wdata(bank_wdata[5]),
    .rdata(bank_rdata[5])
  );

  rfa_sram_256x128 u_bank6 (
    .clk  (clk_banks),
    .ce   (bank_ce[6]),
    .we   (bank_we[6]),
    .addr (bank_addr[6]),
    .wdata(bank_wdata[6]),
    .rdata(bank_rdata[6])
  );

  rfa_sram_256x128 u_bank7 (
    .clk  (clk_banks),
    .ce   (bank_ce[7]),
    .we   (bank_we[7]),
    .addr (bank_addr[7]),
    .wdata(bank_wdata[7]),
    .rdata(bank_rdata[7])
  );

  // Decoder ports
  logic         ret_valid;
  logic         ret_sof;
  logic [511:0] ret_data;

  rfa_dec_port u_dec_port (
    .clk          (clk_decport),
    .rst_n        (line_rst_n),
    .run          (line_run),
    .dil_valid    (dil_valid),
    .dil_sof      (dil_sof),
    .dil_data     (dil_data),
    .dec_out_valid(dec_out_valid),
    .dec_out_sof  (dec_out_sof),
    .dec_out_data (dec_out_data),
    .dec_in_valid (dec_in_valid),
    .dec_in_sof   (dec_in_sof),
    .dec_in_data  (dec_in_data),
    .ret_valid    (ret_valid),
    .ret_sof      (ret_sof),
    .ret_data     (ret_data)
  );

  // Deframer
  logic         pair_valid;
  logic [513:0] pair_data;
  logic [2:0]   fifo_view;

  rfa_deframer u_deframer (
    .clk            (clk_deframer),
    .rst_n          (line_rst_n),
    .run            (line_run),
    .ret_valid      (ret_valid),
    .ret_sof        (ret_sof),
    .ret_data       (ret_data),
    .fifo_view      (fifo_view),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .ev_idle_deleted(ev_idle_deleted)
  );

  // Client FIFO
  logic fifo_wr_clear;
  logic locked_cli;

  rfa_sync #(
    .RESET_VALUE(1'b0)
  ) u_sync_lock_cli (
    .clk  (clk_cli_root),
    .rst_n(cli_rst_n),
    .d    (locked),
    .q    (locked_cli)
  );

  rfa_cli_fifo u_cli_fifo (
    .wr_clk          (clk_deframer),
    .wr_rst_n        (line_rst_n),
    .wr_reader_ready (reader_ready_line),
    .pair_valid      (pair_valid),
    .pair_data       (pair_data),
    .fifo_view       (fifo_view),
    .wr_clear        (fifo_wr_clear),
    .wr_ready        (fifo_wr_ready),
    .ev_overflow     (ev_overflow),
    .rd_clk          (clk_cli_root),
    .rd_rst_n        (cli_rst_n),
    .rd_writer_ready (writer_ready_cli),
    .rd_locked       (locked_cli),
    .rd_ready        (fifo_rd_ready),
    .cli_valid       (cli_valid),
    .cli_data        (cli_data),
    .ev_idle_inserted(ev_idle_inserted),
    .ev_underrun     (ev_underrun)
  );

  // Clock control
  rfa_clock_control u_clock_control (
    .clk          (clk_line_root),
    .rst_n        (line_rst_n),
    .cfg_enable   (cfg_enable),
    .locked       (locked),
    .cli_rst_n    (reader_ready_line),
    .fifo_wr_clear(fifo_wr_clear),
    .run          (line_run),
    .en_ingress   (en_ingress),
    .en_banks     (en_banks),
    .en_decport   (en_decport),
    .en_deframer  (en_deframer)
  );

  // APB crossing signals
  logic        line_req;
  logic        line_req_write;
  logic [3:0]  line_req_addr;
  logic [31:0] line_req_wdata;
  logic        line_ack;
  logic [31:0] line_ack_rdata;
  logic        line_rst_flag;
  logic        line_rst_ack;
  logic        cli_req;
  logic        cli_req_write;
  logic [3:0]  cli_req_addr;
  logic [31:0] cli_req_wdata;
  logic        cli_ack;
  logic [31:0] cli_ack_rdata;
  logic        cli_rst_flag;
  logic        cli_rst_ack;
  logic        apb_rst_flag_line;
  logic        apb_rst_ack_line;
  logic        apb_rst_flag_cli;
  logic        apb_rst_ack_cli;
  logic [7:0]  line_status;

  assign line_status = {en_deframer, en_decport, en_banks, en_ingress, 3'b000, locked};

  // Line-domain counters and configuration
  rfa_counters #(
    .COUNTERS(4),
    .HAS_CONFIG(1)
  ) u_counters_line (
    .clk           (clk_line_root),
    .rst_n         (line_rst_n),
    .req           (line_req),
    .req_write     (line_req_write),
    .req_addr      (line_req_addr),
    .req_wdata     (line_req_wdata),
    .ack           (line_ack),
    .ack_rdata     (line_ack_rdata),
    .rst_flag      (line_rst_flag),
    .rst_ack       (line_rst_ack),
    .apb_rst_flag  (apb_rst_flag_line),
    .apb_rst_ack   (apb_rst_ack_line),
    .events        ({{1'b0, ev_overflow}, ev_idle_deleted, {1'b0, ev_faw_miss}, {1'b0, ev_lock_loss}}),
    .cfg_enable    (cfg_enable),
    .cfg_threshold (cfg_threshold),
    .cfg_miss_limit(cfg_miss_limit)
  );

  // Client-domain counters
  logic       cli_cfg_enable_unused;
  logic [3:0] cli_cfg_threshold_unused;
  logic [2:0] cli_cfg_miss_limit_unused;

  rfa_counters #(
    .COUNTERS(2),
    .HAS_CONFIG(0)
  ) u_counters_cli (
    .clk           (clk_cli_root),
    .rst_n         (cli_rst_n),
    .req           (cli_req),
    .req_write     (cli_req_write),
    .req_addr      (cli_req_addr),
    .req_wdata     (cli_req_wdata),
    .ack           (cli_ack),
    .ack_rdata     (cli_ack_rdata),
    .rst_flag      (cli_rst_flag),
    .rst_ack       (cli_rst_ack),
    .apb_rst_flag  (apb_rst_flag_cli),
    .apb_rst_ack   (apb_rst_ack_cli),
    .events        ({{1'b0, ev_underrun}, {1'b0, ev_idle_inserted}}),
    .cfg_enable    (cli_cfg_enable_unused),
    .cfg_threshold (cli_cfg_threshold_unused),
    .cfg_miss_limit(cli_cfg_miss_limit_unused)
  );

  // APB registers
  rfa_apb_regs u_apb_regs (
    .clk              (pclk_root),
    .rst_n            (apb_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .line_status      (line_status),
    .line_rst_n       (line_rst_n),
    .cli_rst_n        (cli_rst_n),
    .line_req         (line_req),
    .line_req_write   (line_req_write),
    .line_req_addr    (line_req_addr),
    .line_req_wdata   (line_req_wdata),
    .line_ack         (line_ack),
    .line_ack_rdata   (line_ack_rdata),
    .line_rst_flag    (line_rst_flag),
    .line_rst_ack     (line_rst_ack),
    .cli_req          (cli_req),
    .cli_req_write    (cli_req_write),
    .cli_req_addr     (cli_req_addr),
    .cli_req_wdata    (cli_req_wdata),
    .cli_ack          (cli_ack),
    .cli_ack_rdata    (cli_ack_rdata),
    .cli_rst_flag     (cli_rst_flag),
    .cli_rst_ack      (cli_rst_ack),
    .apb_rst_flag_line(apb_rst_flag_line),
    .apb_rst_ack_line (apb_rst_ack_line),
    .apb_rst_flag_cli (apb_rst_flag_cli),
    .apb_rst_ack_cli  (apb_rst_ack_cli)
  );

  // Scan outputs, driven by the chains once they are stitched
  assign scan_out = '0;

endmodule
