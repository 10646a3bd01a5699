package cst_cluster_pkg;

  localparam int ROWS = 2;
  localparam int COLUMNS = 8;
  localparam int TILES = ROWS * COLUMNS;
  localparam int ROW_WORDS = COLUMNS * cst_pkg::words(cst_pkg::NODES);
  localparam int STEP_CYCLES = 180;
  localparam int SAMPLE_WIDTH = 72;
  localparam int CFG_WIDTH = 18;
  localparam int LINE_WIDTH = 24;

  // register word index, paddr[5:2]
  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_CTRL = 4'h1;
  localparam logic [3:0] REG_STATUS = 4'h2;
  localparam logic [3:0] REG_COMMAND = 4'h3;
  localparam logic [3:0] REG_CFG_BEGIN = 4'h4;
  localparam logic [3:0] REG_CFG_PUSH0 = 4'h5;
  localparam logic [3:0] REG_CFG_PUSH1 = 4'h6;
  localparam logic [3:0] REG_CFG_PUSH_BOTH = 4'h7;
  localparam logic [3:0] REG_CFG_COUNT = 4'h8;
  localparam logic [3:0] REG_CFG_RB0 = 4'h9;
  localparam logic [3:0] REG_CFG_RB1 = 4'ha;
  localparam logic [3:0] REG_FLAGS = 4'hb;

  localparam logic [31:0] ID_VALUE = 32'h4353_5400 + 32'(cst_pkg::NODES);

  localparam logic [1:0] COMMAND_STEP = 2'd0;
  localparam logic [1:0] COMMAND_CLEAR = 2'd1;
  localparam logic [1:0] COMMAND_RESERVED = 2'd3;

endpackage
