module cst_sequencer
  import cst_pkg::COEF_WIDTH, cst_pkg::LANES, cst_pkg::TARGET_WIDTH;
#(
  parameter int NODES = cst_pkg::NODES
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // strobe beat
  input  logic                              accept,
  input  logic [1:0]                        command,
  input  logic [3:0]                        switches,
  input  logic [7:0]                        step_number,
  output logic                              busy,

  // step start and solver
  output logic                              form,
  output logic                              consume,
  output logic                              clear,
  output logic                              solver_start,
  output logic [3:0]                        solver_switches,
  input  logic                              ic_valid,
  input  logic                              solver_fault,
  input  logic                              solver_saturated,

  // saturation events
  input  logic                              injection_saturated,
  input  logic [LANES-1:0]                  wb_valid,
  input  logic [LANES-1:0]                  wb_saturated,

  // coefficient reads in the issue cycle
  output logic [LANES-1:0][1:0]             coef_group,
  output logic [LANES-1:0][7:0]             coef_index,
  output logic [3:0]                        issue_branch,
  input  logic [COEF_WIDTH-1:0]             issue_branch_word,

  // lane controls one cycle after issue
  output logic [LANES-1:0]                  op_valid,
  output logic [LANES-1:0]                  op_first,
  output logic [LANES-1:0]                  op_last,
  output logic [LANES-1:0]                  op_subtract,
  output logic [LANES-1:0][TARGET_WIDTH-1:0] op_tag,
  output logic [LANES-1:0][1:0]             state_source,
  output logic [LANES-1:0][4:0]             state_index,
  output logic [LANES-1:0][1:0]             preload_source,
  output logic [LANES-1:0][4:0]             preload_index,
  output logic [LANES-1:0]                  preload_negate,

  // result beat
  output logic                              result_request,
  output logic [7:0]                        result_step,
  output logic [7:0]                        result_flags,
  input  logic                              result_grant
);

  import cst_pkg::*;

  localparam int HALF = (NODES + 1) / 2;
  localparam int V_SLOTS = 4 * HALF;
  localparam int LINE_SLOT = 3 + LANE_DEPENDENCY;
  localparam int GAIN_LINE = 2 * NODES;

  // R word of every v0 op, by lane, row and column counter
  function automatic logic [LANES*256*8-1:0] open_words();
    logic [LANES*256*8-1:0] table_bits;
    table_bits = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int r = 0; r < HALF; r++) begin
        for (int m = 0; m < NODES; m++) begin
          if (lane * HALF + r < NODES) begin
            table_bits[(lane * 256 + r * 16 + m) * 8 +: 8] = 8'(triangle_index(NODES, lane * HALF + r, m));
          end
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [LANES*256*8-1:0] OPEN_WORDS = open_words();

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_E,
    PHASE_OPEN,
    PHASE_WAIT_IC,
    PHASE_VOLTAGE,
    PHASE_WAIT_VOLTAGE,
    PHASE_HISTORY,
    PHASE_DRAIN,
    PHASE_RESULT
  } phase_t;

  phase_t     phase;
  logic [3:0] node;
  logic [3:0] row;
  logic [1:0] column;
  logic [7:0] count;
  logic       ic_ready;
  logic       hold;
  logic       step_saturated;

  logic       hold_command;

  assign hold_command = command[1];

  // a wait ends by issuing in the same cycle, so each op phase is entered with its counters at zero
  phase_t     active;
  logic       ic_seen;

  assign ic_seen = ic_ready || ic_valid;

  always_comb begin
    active = phase;
    case (phase)
      PHASE_IDLE: begin
        if (accept) begin
          active = PHASE_E;
        end
      end
      PHASE_WAIT_IC: begin
        if (count == '0 && ic_seen) begin
          active = PHASE_VOLTAGE;
        end
      end
      PHASE_WAIT_VOLTAGE: begin
        if (count == '0) begin
          active = PHASE_HISTORY;
        end
      end
      default: begin
      end
    endcase
  end

  // op decode
  logic [LANES-1:0]                  next_valid;
  logic [LANES-1:0][1:0]             next_group;
  logic [LANES-1:0][7:0]             next_index;
  logic [LANES-1:0]                  next_first;
  logic [LANES-1:0]                  next_last;
  logic [LANES-1:0]                  next_subtract;
  logic [LANES-1:0][TARGET_WIDTH-1:0] next_tag;
  logic [LANES-1:0][1:0]             next_state_source;
  logic [LANES-1:0][4:0]             next_state_index;
  logic [LANES-1:0][1:0]             next_preload_source;
  logic [LANES-1:0][4:0]             next_preload_index;
  logic [LANES-1:0]                  next_preload_negate;

  logic                              line_slot;

  assign line_slot = count == 8'(LINE_SLOT);
  assign issue_branch = node;

  always_comb begin
    next_valid = '0;
    next_group = '0;
    next_index = '0;
    next_first = '0;
    next_last = '0;
    next_subtract = '0;
    next_tag = '0;
    next_state_source = {LANES{SOURCE_ZERO}};
    next_state_index = '0;
    next_preload_source = {LANES{PRELOAD_ZERO}};
    next_preload_index = '0;
    next_preload_negate = '0;

    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] own_row;
      logic [3:0] own_node;
      logic [4:0] branch;
      logic [3:0] node_a;
      logic [3:0] node_b;
      logic [3:0] end_node;
      logic       capacitive;

      own_row = 4'(lane * HALF) + row;
      own_node = (lane == 0) ? row : 4'(NODES - 1) - row;
      branch = {node, 1'(lane)};
      node_a = issue_branch_word[9*lane +: 4];
      node_b = issue_branch_word[9*lane+4 +: 4];
      capacitive = issue_branch_word[9*lane+8];
      end_node = column[0] ? node_b : node_a;

      case (active)
        // e[w] = T'i, lane 0 takes e[0] and e[2], lane 1 e[1] and e[3]
        PHASE_E: begin
          next_valid[lane] = 1'b1;
          next_group[lane] = GROUP_T;
          next_index[lane] = 8'(4 * node + 2 * row + 4'(lane));
          next_first[lane] = node == '0;
          next_last[lane] = node == 4'(NODES - 1);
          next_tag[lane] = {TARGET_E, 5'(2 * row + 4'(lane))};
          next_state_source[lane] = SOURCE_INJECTION;
          next_state_index[lane] = 5'(node);
        end

        // v0 = R i by rows, lane 0 the first half of the rows
        PHASE_OPEN: begin
          next_valid[lane] = own_row < 4'(NODES);
          next_group[lane] = GROUP_R;
          next_index[lane] = OPEN_WORDS[{1'(lane), row, node} * 8 +: 8];
          next_first[lane] = node == '0;
          next_last[lane] = node == 4'(NODES - 1);
          next_tag[lane] = {TARGET_OPEN_VOLTAGE, 5'(own_row)};
          next_state_source[lane] = SOURCE_INJECTION;
          next_state_index[lane] = 5'(node);
        end

        // v = v0 - T ic, lane 0 from node 0 up and lane 1 from the last node down;
        // the line update goes in as soon as v[0] and v[N-1] are written
        PHASE_VOLTAGE: begin
          if (line_slot) begin
            next_valid[lane] = !hold;
            next_group[lane] = GROUP_GAIN;
            next_index[lane] = 8'(GAIN_LINE + lane);
            next_first[lane] = 1'b1;
            next_last[lane] = 1'b1;
            next_subtract[lane] = 1'b1;
            next_tag[lane] = {TARGET_LINE, 5'(lane)};
            next_state_source[lane] = SOURCE_VOLTAGE;
            next_state_index[lane] = (lane == 0) ? 5'd0 : 5'(NODES - 1);
            next_preload_source[lane] = PRELOAD_LINE;
            next_preload_index[lane] = 5'(lane);
            next_preload_negate[lane] = 1'b1;
          end else begin
            next_valid[lane] = !hold && ((lane == 0) || (row < 4'(NODES - HALF)));
            next_group[lane] = GROUP_T;
            next_index[lane] = 8'(4 * own_node + 4'(column));
            next_first[lane] = column == 2'd0;
            next_last[lane] = column == 2'd3;
            next_subtract[lane] = 1'b1;
            next_tag[lane] = {TARGET_VOLTAGE, 5'(own_node)};
            next_state_source[lane] = SOURCE_CURRENT;
            next_state_index[lane] = 5'(column);
            next_preload_source[lane] = PRELOAD_OPEN_VOLTAGE;
            next_preload_index[lane] = 5'(own_node);
          end
        end

        // J' = sigma (g v[a] - g v[b] + J << s), lane 0 the even branches and lane 1 the odd ones
        PHASE_HISTORY: begin
          next_valid[lane] = !hold;
          next_group[lane] = GROUP_GAIN;
          next_index[lane] = 8'(branch);
          next_first[lane] = !column[0];
          next_last[lane] = column[0];
          next_subtract[lane] = capacitive ^ column[0];
          next_tag[lane] = {TARGET_HISTORY, branch};
          next_state_source[lane] = (end_node < 4'(NODES)) ? SOURCE_VOLTAGE : SOURCE_ZERO;
          next_state_index[lane] = 5'(end_node);
          next_preload_source[lane] = PRELOAD_HISTORY;
          next_preload_index[lane] = branch;
          next_preload_negate[lane] = capacitive;
        end

        default: begin
        end
      endcase
    end
  end

  // phase and counters
  // next values apart from the registers: a hold inside a clocked case leaves the
  // equivalence reference an open value where no branch writes
  phase_t     phase_next;
  logic [3:0] node_next;
  logic [3:0] row_next;
  logic [1:0] column_next;
  logic [7:0] count_next;

  always_comb begin
    phase_next = phase;
    node_next = node;
    row_next = row;
    column_next = column;
    count_next = count;
    case (active)
      PHASE_E: begin
        phase_next = PHASE_E;
        node_next = node + 1'b1;
        if (node == 4'(NODES - 1)) begin
          node_next = '0;
          row_next = row + 1'b1;
          if (row == 4'd1) begin
            row_next = '0;
            phase_next = PHASE_OPEN;
          end
        end
      end

      PHASE_OPEN: begin
        node_next = node + 1'b1;
        if (node == 4'(NODES - 1)) begin
          node_next = '0;
          row_next = row + 1'b1;
          if (row == 4'(HALF - 1)) begin
            row_next = '0;
            count_next = 8'(LANE_DEPENDENCY - 1);
            phase_next = PHASE_WAIT_IC;
          end
        end
      end

      PHASE_WAIT_IC: begin
        if (count != '0) begin
          count_next = count - 1'b1;
        end
      end

      PHASE_VOLTAGE: begin
        phase_next = PHASE_VOLTAGE;
        count_next = count + 1'b1;
        if (!line_slot) begin
          column_next = column + 1'b1;
          if (column == 2'd3) begin
            row_next = row + 1'b1;
          end
        end
        if (count == 8'(V_SLOTS)) begin
          row_next = '0;
          column_next = '0;
          count_next = 8'(LANE_DEPENDENCY - 1);
          phase_next = PHASE_WAIT_VOLTAGE;
        end
      end

      PHASE_WAIT_VOLTAGE: begin
        count_next = count - 1'b1;
      end

      PHASE_HISTORY: begin
        phase_next = PHASE_HISTORY;
        column_next = {1'b0, !column[0]};
        if (column[0]) begin
          node_next = node + 1'b1;
          if (node == 4'(NODES - 1)) begin
            node_next = '0;
            column_next = '0;
            count_next = 8'(LANE_DEPENDENCY);
            phase_next = PHASE_DRAIN;
          end
        end
      end

      PHASE_DRAIN: begin
        if (count == '0) begin
          phase_next = PHASE_RESULT;
        end else begin
          count_next = count - 1'b1;
        end
      end

      PHASE_RESULT: begin
        if (result_grant) begin
          phase_next = PHASE_IDLE;
        end
      end

      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      node <= '0;
      row <= '0;
      column <= '0;
      count <= '0;
    end else begin
      phase <= phase_next;
      node <= node_next;
      row <= row_next;
      column <= column_next;
      count <= count_next;
    end
  end

  assign busy = phase != PHASE_IDLE;

  // issue registers, then the lane controls one cycle later
  always_ff @(posedge clk) begin
    coef_group <= next_group;
    coef_index <= next_index;
  end

  logic [LANES-1:0]                   issue_valid;
  logic [LANES-1:0]                   issue_first;
  logic [LANES-1:0]                   issue_last;
  logic [LANES-1:0]                   issue_subtract;
  logic [LANES-1:0][TARGET_WIDTH-1:0] issue_tag;
  logic [LANES-1:0][1:0]              issue_state_source;
  logic [LANES-1:0][4:0]              issue_state_index;
  logic [LANES-1:0][1:0]              issue_preload_source;
  logic [LANES-1:0][4:0]              issue_preload_index;
  logic [LANES-1:0]                   issue_preload_negate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
      op_valid <= '0;
    end else begin
      issue_valid <= next_valid;
      op_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_first <= next_first;
    issue_last <= next_last;
    issue_subtract <= next_subtract;
    issue_tag <= next_tag;
    issue_state_source <= next_state_source;
    issue_state_index <= next_state_index;
    issue_preload_source <= next_preload_source;
    issue_preload_index <= next_preload_index;
    issue_preload_negate <= next_preload_negate;
    op_first <= issue_first;
    op_last <= issue_last;
    op_subtract <= issue_subtract;
    op_tag <= issue_tag;
    state_source <= issue_state_source;
    state_index <= issue_state_index;
    preload_source <= issue_preload_source;
    preload_index <= issue_preload_index;
    preload_negate <= issue_preload_negate;
  end

  // step start: a hold runs the whole schedule without writing state, so that its beat
  // leaves at the same cycle as a step's and the row's beats stay in column order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      form <= 1'b0;
      consume <= 1'b0;
    end else begin
      form <= accept;
      consume <= accept && !hold_command;
    end
  end

  assign solver_start = form;

  always_ff @(posedge clk) begin
    if (accept) begin
      clear <= command == COMMAND_CLEAR;
      hold <= hold_command;
      solver_switches <= switches;
      result_step <= step_number;
    end
  end

  // flags of the step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ic_ready <= 1'b0;
      step_saturated <= 1'b0;
    end else if (accept) begin
      ic_ready <= 1'b0;
      step_saturated <= 1'b0;
    end else begin
      ic_ready <= ic_seen;
      step_saturated <= step_saturated || injection_saturated || ((wb_valid & wb_saturated) != '0);
    end
  end

  assign result_request = phase == PHASE_RESULT;

  always_comb begin
    result_flags = '0;
    result_flags[FLAG_SATURATION] = !hold && (step_saturated || solver_saturated);
    result_flags[FLAG_PIVOT_FAULT] = !hold && solver_fault;
    result_flags[FLAG_HOLD] = hold;
    result_flags[FLAG_CLEAR] = clear;
  end

endmodule
