module cst_coef_store
  import cst_pkg::COEF_WIDTH, cst_pkg::LANES;
#(
  parameter int NODES = cst_pkg::NODES
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              push,
  input  logic [COEF_WIDTH-1:0]             push_data,
  output logic [COEF_WIDTH-1:0]             last_word,
  input  logic [LANES-1:0][1:0]             read_group,
  input  logic [LANES-1:0][7:0]             read_index,
  output logic [LANES-1:0][COEF_WIDTH-1:0]  read_data,
  input  logic [3:0]                        issue_branch,
  output logic [COEF_WIDTH-1:0]             issue_branch_word,
  input  logic [3:0]                        update_branch,
  output logic [COEF_WIDTH-1:0]             update_branch_word,
  output logic [10*COEF_WIDTH-1:0]          zth,
  output logic [8*COEF_WIDTH-1:0]           rsw,
  output logic [COEF_WIDTH-1:0]             control
);

  import cst_pkg::*;

  localparam int WORDS = words(NODES);
  localparam int R_WORDS = r_words(NODES);
  localparam int T_WORDS = 4 * NODES;
  localparam int GAIN_WORDS = 2 * NODES + 2;
  localparam int T_BASE = t_offset(NODES);
  localparam int ZTH_BASE = zth_offset(NODES);
  localparam int RSW_BASE = rsw_offset(NODES);
  localparam int GAIN_BASE = gain_offset(NODES);
  localparam int BRANCH_BASE = branch_offset(NODES);
  localparam int CONTROL_BASE = control_offset(NODES);
  localparam int NODE_BITS = $clog2(NODES);
  localparam int R_BITS = $clog2(R_WORDS);
  localparam int T_BITS = $clog2(T_WORDS);
  localparam int GAIN_BITS = $clog2(GAIN_WORDS);

  // shift chain, slot 0 at the west entry
  logic                  store_clk;
  logic [COEF_WIDTH-1:0] slots [WORDS];

  cst_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    slots[0] <= push_data;
    for (int j = 1; j < WORDS; j++) begin
      slots[j] <= slots[j-1];
    end
  end

  assign last_word = slots[WORDS-1];

  // ring-order view: word k sits in slot WORDS-1-k
  logic [COEF_WIDTH-1:0] r_group [2**R_BITS];
  logic [COEF_WIDTH-1:0] t_group [2**T_BITS];
  logic [COEF_WIDTH-1:0] gain_group [2**GAIN_BITS];
  logic [COEF_WIDTH-1:0] branch_group [2**NODE_BITS];

  // group views padded to a power of two with zeros, which no op addresses
  always_comb begin
    r_group = '{default: '0};
    t_group = '{default: '0};
    gain_group = '{default: '0};
    branch_group = '{default: '0};
    for (int k = 0; k < R_WORDS; k++) begin
      r_group[k] = slots[WORDS-1-k];
    end
    for (int k = 0; k < T_WORDS; k++) begin
      t_group[k] = slots[WORDS-1-T_BASE-k];
    end
    for (int k = 0; k < GAIN_WORDS; k++) begin
      gain_group[k] = slots[WORDS-1-GAIN_BASE-k];
    end
    for (int k = 0; k < NODES; k++) begin
      branch_group[k] = slots[WORDS-1-BRANCH_BASE-k];
    end
    for (int k = 0; k < 10; k++) begin
      zth[k*COEF_WIDTH +: COEF_WIDTH] = slots[WORDS-1-ZTH_BASE-k];
    end
    for (int k = 0; k < 8; k++) begin
      rsw[k*COEF_WIDTH +: COEF_WIDTH] = slots[WORDS-1-RSW_BASE-k];
    end
  end

  assign control = slots[WORDS-1-CONTROL_BASE];
  assign issue_branch_word = branch_group[NODE_BITS'(issue_branch)];
  assign update_branch_word = branch_group[NODE_BITS'(update_branch)];

  // lane reads: one registered pick per group, then the group select
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]            group_q;
    logic [COEF_WIDTH-1:0] r_pick;
    logic [COEF_WIDTH-1:0] t_pick;
    logic [COEF_WIDTH-1:0] gain_pick;

    always_ff @(posedge clk) begin
      group_q <= read_group[lane];
      r_pick <= r_group[R_BITS'(read_index[lane])];
      t_pick <= t_group[T_BITS'(read_index[lane])];
      gain_pick <= gain_group[GAIN_BITS'(read_index[lane])];
    end

    always_comb begin
      case (group_q)
        GROUP_R: read_data[lane] = r_pick;
        GROUP_T: read_data[lane] = t_pick;
        default: read_data[lane] = gain_pick;
      endcase
    end
  end

endmodule
