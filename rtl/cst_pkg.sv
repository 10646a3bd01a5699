package cst_pkg;

  parameter int NODES = 6;

  // number formats
  localparam int STATE_WIDTH = 24;
  localparam int COEF_WIDTH = 18;
  localparam int ACC_WIDTH = 48;
  localparam int SHIFT_WIDTH = 5;
  localparam int SHIFT_MAX = 19;

  // port widths
  localparam int STEP_WIDTH = 96;
  localparam int RESULT_WIDTH = 64;
  localparam int SCAN_CHAINS = 4;

  // step frame beat fields
  localparam int BEAT_STROBE = 95;
  localparam int BEAT_COMMAND = 93;
  localparam int BEAT_SWITCHES = 89;
  localparam int BEAT_SOURCE2 = 16;

  // commands
  localparam logic [1:0] COMMAND_CLEAR = 2'd1;

  // result flags
  localparam int FLAG_SATURATION = 0;
  localparam int FLAG_PIVOT_FAULT = 1;
  localparam int FLAG_STROBE_OVERRUN = 2;
  localparam int FLAG_LINE_OVERRUN = 3;
  localparam int FLAG_HOLD = 4;
  localparam int FLAG_CLEAR = 5;

  // lanes, and the least issue distance from an op to one that reads its result
  localparam int LANES = 2;
  localparam int LANE_DEPENDENCY = 5;

  // coefficient groups as the lanes address them
  localparam logic [1:0] GROUP_R = 2'd0;
  localparam logic [1:0] GROUP_T = 2'd1;
  localparam logic [1:0] GROUP_GAIN = 2'd2;

  // state operand sources
  localparam logic [1:0] SOURCE_ZERO = 2'd0;
  localparam logic [1:0] SOURCE_INJECTION = 2'd1;
  localparam logic [1:0] SOURCE_CURRENT = 2'd2;
  localparam logic [1:0] SOURCE_VOLTAGE = 2'd3;

  // preload sources
  localparam logic [1:0] PRELOAD_ZERO = 2'd0;
  localparam logic [1:0] PRELOAD_OPEN_VOLTAGE = 2'd1;
  localparam logic [1:0] PRELOAD_LINE = 2'd2;
  localparam logic [1:0] PRELOAD_HISTORY = 2'd3;

  // write-back destinations
  localparam logic [2:0] TARGET_E = 3'd0;
  localparam logic [2:0] TARGET_OPEN_VOLTAGE = 3'd1;
  localparam logic [2:0] TARGET_VOLTAGE = 3'd2;
  localparam logic [2:0] TARGET_LINE = 3'd3;
  localparam logic [2:0] TARGET_HISTORY = 3'd4;
  localparam int TARGET_WIDTH = 8;

  // store size and group offsets in ring order
  function automatic int words(input int nodes);
    return nodes * (nodes + 1) / 2 + 7 * nodes + 21;
  endfunction

  function automatic int r_words(input int nodes);
    return nodes * (nodes + 1) / 2;
  endfunction

  function automatic int t_offset(input int nodes);
    return r_words(nodes);
  endfunction

  function automatic int zth_offset(input int nodes);
    return t_offset(nodes) + 4 * nodes;
  endfunction

  function automatic int rsw_offset(input int nodes);
    return zth_offset(nodes) + 10;
  endfunction

  function automatic int gain_offset(input int nodes);
    return rsw_offset(nodes) + 8;
  endfunction

  function automatic int line_gain_offset(input int nodes);
    return gain_offset(nodes) + 2 * nodes;
  endfunction

  function automatic int branch_offset(input int nodes);
    return line_gain_offset(nodes) + 2;
  endfunction

  function automatic int control_offset(input int nodes);
    return branch_offset(nodes) + nodes;
  endfunction

  // first word of row r of a stored upper triangle
  function automatic int triangle_row(input int size, input int row);
    return row * size - row * (row - 1) / 2;
  endfunction

  // word of entry (p, q) of a symmetric matrix kept as its upper triangle
  function automatic int triangle_index(input int size, input int p, input int q);
    int low;
    int high;
    low = (p < q) ? p : q;
    high = (p < q) ? q : p;
    return triangle_row(size, low) + high - low;
  endfunction

endpackage
