module cst_tile_ports
  import cst_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // west and east pins
  input  logic                      w_step_valid,
  input  logic [STEP_WIDTH-1:0]     w_step_data,
  output logic                      e_step_valid,
  output logic [STEP_WIDTH-1:0]     e_step_data,
  input  logic                      w_res_valid,
  input  logic [RESULT_WIDTH-1:0]   w_res_data,
  output logic                      e_res_valid,
  output logic [RESULT_WIDTH-1:0]   e_res_data,
  input  logic                      w_cfg_valid,
  input  logic [COEF_WIDTH-1:0]     w_cfg_data,
  output logic                      e_cfg_valid,
  output logic [COEF_WIDTH-1:0]     e_cfg_data,
  input  logic                      w_line_in_valid,
  input  logic [STATE_WIDTH-1:0]    w_line_in_data,
  output logic                      e_line_out_valid,
  output logic [STATE_WIDTH-1:0]    e_line_out_data,
  output logic                      w_line_out_valid,
  output logic [STATE_WIDTH-1:0]    w_line_out_data,
  input  logic                      e_line_in_valid,
  input  logic [STATE_WIDTH-1:0]    e_line_in_data,

  // tile logic
  output logic                      core_rst_n,
  input  logic                      busy,
  output logic                      accept,
  output logic [STEP_WIDTH-1:0]     beat,
  output logic                      push,
  output logic [COEF_WIDTH-1:0]     push_data,
  input  logic [COEF_WIDTH-1:0]     displaced_word,
  output logic                      west_line_valid,
  output logic [STATE_WIDTH-1:0]    west_line_data,
  output logic                      east_line_valid,
  output logic [STATE_WIDTH-1:0]    east_line_data,
  input  logic                      line_overrun,
  input  logic                      line_out_valid,
  input  logic [STATE_WIDTH-1:0]    west_line_out,
  input  logic [STATE_WIDTH-1:0]    east_line_out,
  input  logic                      result_request,
  input  logic [7:0]                result_step,
  input  logic [7:0]                result_flags,
  input  logic [STATE_WIDTH-1:0]    channel0,
  input  logic [STATE_WIDTH-1:0]    channel1,
  output logic                      result_grant
);

  // input registers
  logic                    step_valid_q;
  logic [STEP_WIDTH-1:0]   step_data_q;
  logic                    res_valid_q;
  logic [RESULT_WIDTH-1:0] res_data_q;
  logic                    cfg_valid_q;
  logic [COEF_WIDTH-1:0]   cfg_data_q;
  logic                    west_valid_q;
  logic [STATE_WIDTH-1:0]  west_data_q;
  logic                    east_valid_q;
  logic [STATE_WIDTH-1:0]  east_data_q;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    step_valid_q <= w_step_valid;
    step_data_q <= w_step_data;
    res_valid_q <= w_res_valid;
    res_data_q <= w_res_data;
    cfg_valid_q <= w_cfg_valid;
    cfg_data_q <= w_cfg_data;
    west_valid_q <= w_line_in_valid;
    west_data_q <= w_line_in_data;
    east_valid_q <= e_line_in_valid;
    east_data_q <= e_line_in_data;
  end

  // transfers count only once the registered reset has gone high
  logic step_taken;
  logic strobe;
  logic forward;

  assign step_taken = step_valid_q && core_rst_n;
  assign strobe = step_taken && step_data_q[BEAT_STROBE];
  assign forward = step_taken && !step_data_q[BEAT_STROBE];
  assign accept = strobe && !busy;
  assign beat = step_data_q;

  // output valids also clear on the pin itself, so that they drop from the second cycle of a reset
  logic outputs_on;

  assign outputs_on = rst_n && core_rst_n;

  // step frames: the strobe moves to the next beat that is forwarded
  logic strobe_pending;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      strobe_pending <= 1'b0;
    end else begin
      strobe_pending <= strobe || (strobe_pending && !forward);
    end
  end

  always_ff @(posedge clk) begin
    if (!outputs_on) begin
      e_step_valid <= 1'b0;
    end else begin
      e_step_valid <= forward;
    end
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      e_step_data <= {strobe_pending, step_data_q[BEAT_STROBE-1:0]};
    end
  end

  // result frames: forwarded beats first, the own beat in the first free slot
  logic res_forward;
  logic strobe_overrun_q;
  logic line_overrun_q;

  logic [7:0] own_flags;

  assign res_forward = res_valid_q && core_rst_n;

  always_comb begin
    own_flags = result_flags;
    own_flags[FLAG_STROBE_OVERRUN] = strobe_overrun_q;
    own_flags[FLAG_LINE_OVERRUN] = line_overrun_q;
  end

  assign result_grant = result_request && !res_forward;

  always_ff @(posedge clk) begin
    if (!outputs_on) begin
      e_res_valid <= 1'b0;
    end else begin
      e_res_valid <= res_forward || result_request;
    end
  end

  always_ff @(posedge clk) begin
    if (res_forward) begin
      e_res_data <= res_data_q;
    end else if (result_request) begin
      e_res_data <= {result_step, own_flags, channel0, channel1};
    end
  end

  // overrun flags stay set until the next own beat; an event in its cycle goes to the beat after
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      strobe_overrun_q <= 1'b0;
      line_overrun_q <= 1'b0;
    end else begin
      strobe_overrun_q <= (strobe && busy) || (strobe_overrun_q && !result_grant);
      line_overrun_q <= line_overrun || (line_overrun_q && !result_grant);
    end
  end

  // configuration ring
  assign push = cfg_valid_q && core_rst_n;
  assign push_data = cfg_data_q;

  always_ff @(posedge clk) begin
    if (!outputs_on) begin
      e_cfg_valid <= 1'b0;
    end else begin
      e_cfg_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      e_cfg_data <= displaced_word;
    end
  end

  // line links
  assign west_line_valid = west_valid_q && core_rst_n;
  assign west_line_data = west_data_q;
  assign east_line_valid = east_valid_q && core_rst_n;
  assign east_line_data = east_data_q;

  always_ff @(posedge clk) begin
    if (!outputs_on) begin
      w_line_out_valid <= 1'b0;
      e_line_out_valid <= 1'b0;
    end else begin
      w_line_out_valid <= line_out_valid;
      e_line_out_valid <= line_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (line_out_valid) begin
      w_line_out_data <= west_line_out;
      e_line_out_data <= east_line_out;
    end
  end

endmodule
