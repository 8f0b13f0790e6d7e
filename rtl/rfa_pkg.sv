// Snowbell-RFA shared constants

package rfa_pkg;

  // Frame layout
  localparam int FRAME_WORDS = 1021;
  localparam int FRAME_ROWS = 1020;
  localparam int ROW_BITS = 512;
  localparam int BLOCK_BITS = 128;
  localparam int LANES = 4;
  localparam int SLOTS = 64;

  // Frame alignment word, symbol 0 in bits [7:0]
  localparam logic [127:0] FAW = 128'h2a8e_68a6_68c6_0d24_a3bc_52fc_0118_75d1;

  // Line stop detection, in line cycles without a compacted word
  localparam int LOS_LIMIT = 1024;

  // Convolutional deinterleaver
  localparam int BRANCHES = 16;
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 256;
  localparam int FILL_ROWS = 960;

  // Return path and 257b blocks
  localparam int PARITY_PERIOD = 5;
  localparam int INFO_ROWS = 816;
  localparam int FRAME_BLOCKS = 1625;
  localparam int CODE_BITS = 257;
  localparam int PAIR_BITS = 514;

  // Four 64b/66b idle control blocks, transcoded
  localparam logic [256:0] IDLE_BLOCK = {
    {56{1'b0}}, 8'h1e,
    {56{1'b0}}, 8'h1e,
    {56{1'b0}}, 8'h1e,
    {56{1'b0}},
    4'he,
    4'b0000,
    1'b0
  };

  // Client FIFO
  localparam int FIFO_ENTRIES = 6;
  localparam int DELETE_LEVEL = 4;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_LOCK_LOSS = 12'h010;
  localparam logic [11:0] ADDR_FAW_MISS = 12'h014;
  localparam logic [11:0] ADDR_IDLE_DELETED = 12'h018;
  localparam logic [11:0] ADDR_OVERFLOW = 12'h01c;
  localparam logic [11:0] ADDR_IDLE_INSERTED = 12'h020;
  localparam logic [11:0] ADDR_UNDERRUN = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h5b7a_0100;

  // Control register reset values
  localparam logic CONTROL_ENABLE = 1'b1;
  localparam logic [3:0] CONTROL_THRESHOLD = 4'd8;
  localparam logic [2:0] CONTROL_MISS_LIMIT = 3'd3;

  // APB crossing
  localparam int APB_TIMEOUT = 64;

endpackage
