module cst_tile
  import cst_pkg::COEF_WIDTH, cst_pkg::RESULT_WIDTH, cst_pkg::SCAN_CHAINS, cst_pkg::STATE_WIDTH, cst_pkg::STEP_WIDTH;
#(
  parameter int NODES = cst_pkg::NODES
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    w_step_valid,
  input  logic [STEP_WIDTH-1:0]   w_step_data,
  output logic                    e_step_valid,
  output logic [STEP_WIDTH-1:0]   e_step_data,
  input  logic                    w_res_valid,
  input  logic [RESULT_WIDTH-1:0] w_res_data,
  output logic                    e_res_valid,
  output logic [RESULT_WIDTH-1:0] e_res_data,
  input  logic                    w_cfg_valid,
  input  logic [COEF_WIDTH-1:0]   w_cfg_data,
  output logic                    e_cfg_valid,
  output logic [COEF_WIDTH-1:0]   e_cfg_data,
  input  logic                    w_line_in_valid,
  input  logic [STATE_WIDTH-1:0]  w_line_in_data,
  output logic                    e_line_out_valid,
  output logic [STATE_WIDTH-1:0]  e_line_out_data,
  output logic                    w_line_out_valid,
  output logic [STATE_WIDTH-1:0]  w_line_out_data,
  input  logic                    e_line_in_valid,
  input  logic [STATE_WIDTH-1:0]  e_line_in_data,
  input  logic [SCAN_CHAINS-1:0]  w_scan_in,
  output logic [SCAN_CHAINS-1:0]  e_scan_out
);

  import cst_pkg::*;

  // scan chains are stitched in layout
  assign e_scan_out = '0;

  logic                    core_rst_n;
  logic                    busy;
  logic                    accept;
  logic [STEP_WIDTH-1:0]   beat;
  logic                    push;
  logic [COEF_WIDTH-1:0]   push_data;
  logic [COEF_WIDTH-1:0]   displaced_word;
  logic                    west_line_valid;
  logic [STATE_WIDTH-1:0]  west_line_data;
  logic                    east_line_valid;
  logic [STATE_WIDTH-1:0]  east_line_data;
  logic                    line_overrun;
  logic                    line_out_valid;
  logic [STATE_WIDTH-1:0]  west_line_out;
  logic [STATE_WIDTH-1:0]  east_line_out;
  logic                    result_request;
  logic [7:0]              result_step;
  logic [7:0]              result_flags;
  logic [STATE_WIDTH-1:0]  channel0;
  logic [STATE_WIDTH-1:0]  channel1;
  logic                    result_grant;

  cst_tile_ports u_ports (
    .clk              (clk),
    .rst_n            (rst_n),
    .w_step_valid     (w_step_valid),
    .w_step_data      (w_step_data),
    .e_step_valid     (e_step_valid),
    .e_step_data      (e_step_data),
    .w_res_valid      (w_res_valid),
    .w_res_data       (w_res_data),
    .e_res_valid      (e_res_valid),
    .e_res_data       (e_res_data),
    .w_cfg_valid      (w_cfg_valid),
    .w_cfg_data       (w_cfg_data),
    .e_cfg_valid      (e_cfg_valid),
    .e_cfg_data       (e_cfg_data),
    .w_line_in_valid  (w_line_in_valid),
    .w_line_in_data   (w_line_in_data),
    .e_line_out_valid (e_line_out_valid),
    .e_line_out_data  (e_line_out_data),
    .w_line_out_valid (w_line_out_valid),
    .w_line_out_data  (w_line_out_data),
    .e_line_in_valid  (e_line_in_valid),
    .e_line_in_data   (e_line_in_data),
    .core_rst_n       (core_rst_n),
    .busy             (busy),
    .accept           (accept),
    .beat             (beat),
    .push             (push),
    .push_data        (push_data),
    .displaced_word   (displaced_word),
    .west_line_valid  (west_line_valid),
    .west_line_data   (west_line_data),
    .east_line_valid  (east_line_valid),
    .east_line_data   (east_line_data),
    .line_overrun     (line_overrun),
    .line_out_valid   (line_out_valid),
    .west_line_out    (west_line_out),
    .east_line_out    (east_line_out),
    .result_request   (result_request),
    .result_step      (result_step),
    .result_flags     (result_flags),
    .channel0         (channel0),
    .channel1         (channel1),
    .result_grant     (result_grant)
  );

  // coefficient store
  logic [LANES-1:0][1:0]            coef_group;
  logic [LANES-1:0][7:0]            coef_index;
  logic [LANES-1:0][COEF_WIDTH-1:0] coef_data;
  logic [3:0]                       issue_branch;
  logic [COEF_WIDTH-1:0]            issue_branch_word;
  logic [3:0]                       update_branch;
  logic [COEF_WIDTH-1:0]            update_branch_word;
  logic [10*COEF_WIDTH-1:0]         zth;
  logic [8*COEF_WIDTH-1:0]          rsw;
  logic [COEF_WIDTH-1:0]            control;

  cst_coef_store #(
    .NODES (NODES)
  ) u_store (
    .clk                (clk),
    .scan_en            (scan_en),
    .push               (push),
    .push_data          (push_data),
    .last_word          (displaced_word),
    .read_group         (coef_group),
    .read_index         (coef_index),
    .read_data          (coef_data),
    .issue_branch       (issue_branch),
    .issue_branch_word  (issue_branch_word),
    .update_branch      (update_branch),
    .update_branch_word (update_branch_word),
    .zth                (zth),
    .rsw                (rsw),
    .control            (control)
  );

  // control word fields, the shift clamped to 19
  logic [SHIFT_WIDTH-1:0] shift;
  logic [3:0]             select0;
  logic [3:0]             select1;

  always_ff @(posedge clk) begin
    shift <= (control[4:0] > 5'(SHIFT_MAX)) ? 5'(SHIFT_MAX) : control[4:0];
    select0 <= control[8:5];
    select1 <= control[12:9];
  end

  // sequencer
  logic                               form;
  logic                               consume;
  logic                               clear;
  logic                               solver_start;
  logic [3:0]                         solver_switches;
  logic                               ic_valid;
  logic [4*STATE_WIDTH-1:0]           ic;
  logic                               solver_fault;
  logic                               solver_saturated;
  logic                               injection_saturated;
  logic [LANES-1:0]                   op_valid;
  logic [LANES-1:0]                   op_first;
  logic [LANES-1:0]                   op_last;
  logic [LANES-1:0]                   op_subtract;
  logic [LANES-1:0][TARGET_WIDTH-1:0] op_tag;
  logic [LANES-1:0][1:0]              state_source;
  logic [LANES-1:0][4:0]              state_index;
  logic [LANES-1:0][1:0]              preload_source;
  logic [LANES-1:0][4:0]              preload_index;
  logic [LANES-1:0]                   preload_negate;
  logic [LANES-1:0]                   wb_valid;
  logic [LANES-1:0][TARGET_WIDTH-1:0] wb_tag;
  logic [LANES-1:0][STATE_WIDTH-1:0]  wb_data;
  logic [LANES-1:0]                   wb_saturated;

  cst_sequencer #(
    .NODES (NODES)
  ) u_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .accept              (accept),
    .command             (beat[BEAT_COMMAND +: 2]),
    .switches            (beat[BEAT_SWITCHES +: 4]),
    .step_number         (beat[7:0]),
    .busy                (busy),
    .form                (form),
    .consume             (consume),
    .clear               (clear),
    .solver_start        (solver_start),
    .solver_switches     (solver_switches),
    .ic_valid            (ic_valid),
    .solver_fault        (solver_fault),
    .solver_saturated    (solver_saturated),
    .injection_saturated (injection_saturated),
    .wb_valid            (wb_valid),
    .wb_saturated        (wb_saturated),
    .coef_group          (coef_group),
    .coef_index          (coef_index),
    .issue_branch        (issue_branch),
    .issue_branch_word   (issue_branch_word),
    .op_valid            (op_valid),
    .op_first            (op_first),
    .op_last             (op_last),
    .op_subtract         (op_subtract),
    .op_tag              (op_tag),
    .state_source        (state_source),
    .state_index         (state_index),
    .preload_source      (preload_source),
    .preload_index       (preload_index),
    .preload_negate      (preload_negate),
    .result_request      (result_request),
    .result_step         (result_step),
    .result_flags        (result_flags),
    .result_grant        (result_grant)
  );

  // state registers
  logic [3*STATE_WIDTH-1:0]          sources_q;
  logic [LANES-1:0][STATE_WIDTH-1:0] state_operand;
  logic [LANES-1:0][STATE_WIDTH-1:0] preload_value;
  logic                              e_valid;
  logic [1:0]                        e_index;
  logic [STATE_WIDTH-1:0]            e_data;

  always_ff @(posedge clk) begin
    if (accept) begin
      sources_q <= beat[BEAT_SOURCE2 +: 3*STATE_WIDTH];
    end
  end

  cst_state_regs #(
    .NODES (NODES)
  ) u_state (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .form                (form),
    .consume             (consume),
    .clear               (clear),
    .sources             (sources_q),
    .injection_saturated (injection_saturated),
    .west_line_valid     (west_line_valid),
    .west_line_data      (west_line_data),
    .east_line_valid     (east_line_valid),
    .east_line_data      (east_line_data),
    .line_overrun        (line_overrun),
    .state_source        (state_source),
    .state_index         (state_index),
    .preload_source      (preload_source),
    .preload_index       (preload_index),
    .ic                  (ic),
    .state_operand       (state_operand),
    .preload_value       (preload_value),
    .wb_valid            (wb_valid),
    .wb_tag              (wb_tag),
    .wb_data             (wb_data),
    .update_branch       (update_branch),
    .update_branch_word  (update_branch_word),
    .e_valid             (e_valid),
    .e_index             (e_index),
    .e_data              (e_data),
    .line_out_valid      (line_out_valid),
    .west_line_out       (west_line_out),
    .east_line_out       (east_line_out),
    .select0             (select0),
    .select1             (select1),
    .channel0            (channel0),
    .channel1            (channel1)
  );

  // multiply-accumulate lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cst_mac_lane u_lane (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .shift          (shift),
      .op_valid       (op_valid[lane]),
      .op_first       (op_first[lane]),
      .op_last        (op_last[lane]),
      .op_subtract    (op_subtract[lane]),
      .op_tag         (op_tag[lane]),
      .state_operand  (state_operand[lane]),
      .coef_operand   (coef_data[lane]),
      .preload_value  (preload_value[lane]),
      .preload_negate (preload_negate[lane]),
      .wb_valid       (wb_valid[lane]),
      .wb_tag         (wb_tag[lane]),
      .wb_data        (wb_data[lane]),
      .wb_saturated   (wb_saturated[lane])
    );
  end

  // solver
  cst_solver u_solver (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (solver_start),
    .zth       (zth),
    .rsw       (rsw),
    .sw        (solver_switches),
    .shift     (control[4:0]),
    .e_valid   (e_valid),
    .e_index   (e_index),
    .e_data    (e_data),
    .ic_valid  (ic_valid),
    .ic        (ic),
    .fault     (solver_fault),
    .saturated (solver_saturated)
  );

endmodule
