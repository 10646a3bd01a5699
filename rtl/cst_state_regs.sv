module cst_state_regs
  import cst_pkg::COEF_WIDTH, cst_pkg::LANES, cst_pkg::STATE_WIDTH, cst_pkg::TARGET_WIDTH;
#(
  parameter int NODES = cst_pkg::NODES
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // step start
  input  logic                                form,
  input  logic                                consume,
  input  logic                                clear,
  input  logic [3*STATE_WIDTH-1:0]            sources,
  output logic                                injection_saturated,

  // received line words
  input  logic                                west_line_valid,
  input  logic [STATE_WIDTH-1:0]              west_line_data,
  input  logic                                east_line_valid,
  input  logic [STATE_WIDTH-1:0]              east_line_data,
  output logic                                line_overrun,

  // lane operands
  input  logic [LANES-1:0][1:0]               state_source,
  input  logic [LANES-1:0][4:0]               state_index,
  input  logic [LANES-1:0][1:0]               preload_source,
  input  logic [LANES-1:0][4:0]               preload_index,
  input  logic [4*STATE_WIDTH-1:0]            ic,
  output logic [LANES-1:0][STATE_WIDTH-1:0]   state_operand,
  output logic [LANES-1:0][STATE_WIDTH-1:0]   preload_value,

  // lane write-back
  input  logic [LANES-1:0]                    wb_valid,
  input  logic [LANES-1:0][TARGET_WIDTH-1:0]  wb_tag,
  input  logic [LANES-1:0][STATE_WIDTH-1:0]   wb_data,
  output logic [3:0]                          update_branch,
  input  logic [COEF_WIDTH-1:0]               update_branch_word,

  // e to the solver
  output logic                                e_valid,
  output logic [1:0]                          e_index,
  output logic [STATE_WIDTH-1:0]              e_data,

  // line words out
  output logic                                line_out_valid,
  output logic [STATE_WIDTH-1:0]              west_line_out,
  output logic [STATE_WIDTH-1:0]              east_line_out,

  // result channels
  input  logic [3:0]                          select0,
  input  logic [3:0]                          select1,
  output logic [STATE_WIDTH-1:0]              channel0,
  output logic [STATE_WIDTH-1:0]              channel1
);

  import cst_pkg::*;

  localparam int BRANCHES = 2 * NODES;
  localparam int NODE_BITS = $clog2(NODES);
  localparam int BRANCH_BITS = $clog2(BRANCHES);
  localparam int INJECTION_WIDTH = STATE_WIDTH + $clog2(BRANCHES) + 1;
  localparam int SUM_WIDTH = INJECTION_WIDTH + 2;
  localparam logic signed [SUM_WIDTH-1:0] STATE_MAX = SUM_WIDTH'((1 <<< (STATE_WIDTH - 1)) - 1);
  localparam logic signed [SUM_WIDTH-1:0] STATE_MIN = -SUM_WIDTH'(1 <<< (STATE_WIDTH - 1));

  logic signed [STATE_WIDTH-1:0]     injection [NODES];
  logic signed [STATE_WIDTH-1:0]     open_voltage [NODES];
  logic signed [STATE_WIDTH-1:0]     voltage [NODES];
  logic signed [STATE_WIDTH-1:0]     history [BRANCHES];
  logic signed [INJECTION_WIDTH-1:0] branch_sum [NODES];
  logic signed [STATE_WIDTH-1:0]     west_held;
  logic signed [STATE_WIDTH-1:0]     east_held;
  logic                              west_fresh;
  logic                              east_fresh;
  logic signed [STATE_WIDTH-1:0]     west_used;
  logic signed [STATE_WIDTH-1:0]     east_used;

  // received line words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_held <= '0;
      east_held <= '0;
      west_fresh <= 1'b0;
      east_fresh <= 1'b0;
    end else begin
      if (west_line_valid) begin
        west_held <= west_line_data;
      end else if (consume && clear) begin
        west_held <= '0;
      end
      if (east_line_valid) begin
        east_held <= east_line_data;
      end else if (consume && clear) begin
        east_held <= '0;
      end
      west_fresh <= west_line_valid || (west_fresh && !consume);
      east_fresh <= east_line_valid || (east_fresh && !consume);
    end
  end

  // a word that replaces one not yet taken by a step snapshot
  assign line_overrun = !consume && ((west_line_valid && west_fresh) || (east_line_valid && east_fresh));

  always_ff @(posedge clk) begin
    if (form) begin
      west_used <= clear ? '0 : west_held;
      east_used <= clear ? '0 : east_held;
    end
  end

  // injection
  logic signed [SUM_WIDTH-1:0] injection_sum [NODES];
  logic [NODES-1:0]            injection_clamped;

  always_comb begin
    for (int n = 0; n < NODES; n++) begin
      logic signed [SUM_WIDTH-1:0] branch_term;
      logic signed [SUM_WIDTH-1:0] source_term;
      logic signed [SUM_WIDTH-1:0] line_term;
      branch_term = SUM_WIDTH'(branch_sum[n]);
      source_term = '0;
      line_term = '0;
      if (n >= 1 && n <= 3) begin
        source_term = SUM_WIDTH'($signed(sources[(3-n)*STATE_WIDTH +: STATE_WIDTH]));
      end
      if (n == 0) begin
        line_term = SUM_WIDTH'(west_held);
      end
      if (n == NODES - 1) begin
        line_term = SUM_WIDTH'(east_held);
      end
      if (clear) begin
        branch_term = '0;
        line_term = '0;
      end
      injection_sum[n] = branch_term + source_term - line_term;
      injection_clamped[n] = (injection_sum[n] > STATE_MAX) || (injection_sum[n] < STATE_MIN);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < NODES; n++) begin
      if (form) begin
        if (injection_sum[n] > STATE_MAX) begin
          injection[n] <= STATE_MAX[STATE_WIDTH-1:0];
        end else if (injection_sum[n] < STATE_MIN) begin
          injection[n] <= STATE_MIN[STATE_WIDTH-1:0];
        end else begin
          injection[n] <= injection_sum[n][STATE_WIDTH-1:0];
        end
      end
    end
  end

  // registered here to keep the injection adders off the flag path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      injection_saturated <= 1'b0;
    end else begin
      injection_saturated <= form && (injection_clamped != '0);
    end
  end

  // read views padded to a power of two with zeros, which no read selects
  logic signed [STATE_WIDTH-1:0] injection_view [2**NODE_BITS];
  logic signed [STATE_WIDTH-1:0] open_voltage_view [2**NODE_BITS];
  logic signed [STATE_WIDTH-1:0] voltage_view [2**NODE_BITS];
  logic signed [STATE_WIDTH-1:0] history_view [2**BRANCH_BITS];

  always_comb begin
    injection_view = '{default: '0};
    open_voltage_view = '{default: '0};
    voltage_view = '{default: '0};
    history_view = '{default: '0};
    for (int n = 0; n < NODES; n++) begin
      injection_view[n] = injection[n];
      open_voltage_view[n] = open_voltage[n];
      voltage_view[n] = voltage[n];
    end
    for (int k = 0; k < BRANCHES; k++) begin
      history_view[k] = history[k];
    end
  end

  // lane operands
  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    always_comb begin
      case (state_source[lane])
        SOURCE_INJECTION: state_operand[lane] = (state_index[lane] < 5'(NODES)) ? injection_view[NODE_BITS'(state_index[lane])] : '0;
        SOURCE_CURRENT:   state_operand[lane] = ic[state_index[lane][1:0]*STATE_WIDTH +: STATE_WIDTH];
        SOURCE_VOLTAGE:   state_operand[lane] = (state_index[lane] < 5'(NODES)) ? voltage_view[NODE_BITS'(state_index[lane])] : '0;
        default:          state_operand[lane] = '0;
      endcase
    end

    always_comb begin
      case (preload_source[lane])
        PRELOAD_OPEN_VOLTAGE: preload_value[lane] = (preload_index[lane] < 5'(NODES)) ? open_voltage_view[NODE_BITS'(preload_index[lane])] : '0;
        PRELOAD_LINE:         preload_value[lane] = preload_index[lane][0] ? east_used : west_used;
        PRELOAD_HISTORY:      preload_value[lane] = (preload_index[lane] < 5'(BRANCHES)) ? history_view[BRANCH_BITS'(preload_index[lane])] : '0;
        default:              preload_value[lane] = '0;
      endcase
    end
  end

  // write-back
  logic [LANES-1:0][2:0] wb_kind;
  logic [LANES-1:0][4:0] wb_slot;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tag
    assign wb_kind[lane] = wb_tag[lane][7:5];
    assign wb_slot[lane] = wb_tag[lane][4:0];
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (wb_valid[lane] && wb_kind[lane] == TARGET_OPEN_VOLTAGE) begin
        open_voltage[NODE_BITS'(wb_slot[lane])] <= wb_data[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < NODES; n++) begin
        voltage[n] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (wb_valid[lane] && wb_kind[lane] == TARGET_VOLTAGE) begin
          voltage[NODE_BITS'(wb_slot[lane])] <= wb_data[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < BRANCHES; k++) begin
        history[k] <= '0;
      end
    end else if (consume && clear) begin
      for (int k = 0; k < BRANCHES; k++) begin
        history[k] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (wb_valid[lane] && wb_kind[lane] == TARGET_HISTORY) begin
          history[BRANCH_BITS'(wb_slot[lane])] <= wb_data[lane];
        end
      end
    end
  end

  // branch injection for the next step: the two branches of a word are written back together,
  // and lane 1's is added one cycle after lane 0's so that each node adds one term a cycle
  logic                         update_valid;
  logic                         update_second;
  logic [NODES-1:0]             update_enters;
  logic [NODES-1:0]             update_leaves;
  logic [INJECTION_WIDTH-1:0]   update_enter_term;
  logic [INJECTION_WIDTH-1:0]   update_leave_term;
  logic [NODES-1:0]             second_enters;
  logic [NODES-1:0]             second_leaves;
  logic [STATE_WIDTH-1:0]       second_history;
  logic [LANES-1:0][NODES-1:0]  wb_enters;
  logic [LANES-1:0][NODES-1:0]  wb_leaves;

  assign update_branch = wb_slot[0][4:1];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] node_a;
      logic [3:0] node_b;
      node_a = update_branch_word[9*lane +: 4];
      node_b = update_branch_word[9*lane+4 +: 4];
      for (int n = 0; n < NODES; n++) begin
        wb_enters[lane][n] = node_b == 4'(n) && node_a != 4'(n);
        wb_leaves[lane][n] = node_a == 4'(n) && node_b != 4'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_second <= 1'b0;
    end else begin
      update_valid <= (wb_valid[0] && wb_kind[0] == TARGET_HISTORY) || update_second;
      update_second <= wb_valid[0] && wb_kind[0] == TARGET_HISTORY;
    end
  end

  always_ff @(posedge clk) begin
    second_enters <= wb_enters[1];
    second_leaves <= wb_leaves[1];
    second_history <= wb_data[1];
    if (update_second) begin
      update_enters <= second_enters;
      update_leaves <= second_leaves;
      update_enter_term <= INJECTION_WIDTH'($signed(second_history));
      update_leave_term <= -INJECTION_WIDTH'($signed(second_history));
    end else begin
      update_enters <= wb_enters[0];
      update_leaves <= wb_leaves[0];
      update_enter_term <= INJECTION_WIDTH'($signed(wb_data[0]));
      update_leave_term <= -INJECTION_WIDTH'($signed(wb_data[0]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < NODES; n++) begin
        branch_sum[n] <= '0;
      end
    end else if (consume) begin
      for (int n = 0; n < NODES; n++) begin
        branch_sum[n] <= '0;
      end
    end else if (update_valid) begin
      for (int n = 0; n < NODES; n++) begin
        if (update_enters[n]) begin
          branch_sum[n] <= branch_sum[n] + update_enter_term;
        end else if (update_leaves[n]) begin
          branch_sum[n] <= branch_sum[n] + update_leave_term;
        end
      end
    end
  end

  // e to the solver, lane 1's word one cycle behind lane 0's
  logic                   e_delay_valid;
  logic [1:0]             e_delay_index;
  logic [STATE_WIDTH-1:0] e_delay_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_delay_valid <= 1'b0;
    end else begin
      e_valid <= (wb_valid[0] && wb_kind[0] == TARGET_E) || e_delay_valid;
      e_delay_valid <= wb_valid[1] && wb_kind[1] == TARGET_E;
    end
  end

  always_ff @(posedge clk) begin
    e_delay_index <= wb_slot[1][1:0];
    e_delay_data <= wb_data[1];
    if (wb_valid[0] && wb_kind[0] == TARGET_E) begin
      e_index <= wb_slot[0][1:0];
      e_data <= wb_data[0];
    end else begin
      e_index <= e_delay_index;
      e_data <= e_delay_data;
    end
  end

  // line words out: lane 0 computes h_west and lane 1 h_east in the same slot
  assign line_out_valid = wb_valid[0] && wb_kind[0] == TARGET_LINE;
  assign west_line_out = wb_data[0];
  assign east_line_out = wb_data[1];

  // result channels
  assign channel0 = (select0 < 4'(NODES)) ? voltage_view[NODE_BITS'(select0)] : '0;
  assign channel1 = (select1 < 4'(NODES)) ? voltage_view[NODE_BITS'(select1)] : '0;

endmodule
