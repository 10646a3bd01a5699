module cst_core_regs
  import cst_cluster_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access,
  input  logic        access_write,
  input  logic [3:0]  access_index,
  input  logic [17:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        access_error,
  output logic        access_push,

  input  logic        running,
  input  logic        start_pending,
  input  logic        stop_pending,
  input  logic [15:0] step_number,
  input  logic        launch_now,
  output logic        start_write,
  output logic        stop_write,
  output logic [1:0]  command,

  input  logic [1:0]        loaded,
  input  logic [1:0][15:0]  count,
  input  logic [1:0][17:0]  readback,
  output logic [1:0]        begin_rows,
  output logic [1:0]        push_rows,

  input  logic        header_valid,
  input  logic [7:0]  header_flags
);

  logic write;
  logic stopped;
  logic both_loaded;
  logic start_request;
  logic stop_request;
  logic cfg_write;
  logic cfg_refused;
  logic start_refused;
  logic [1:0] push_select;
  logic [7:0] flags;
  logic [7:0] flags_clear;

  assign write = access && access_write;
  assign stopped = !running && !start_pending;
  assign both_loaded = &loaded;

  // control writes
  // a write with both bits set is taken as a stop
  assign stop_request = write && (access_index == REG_CTRL) && access_wdata[1];
  assign start_request = write && (access_index == REG_CTRL) && access_wdata[0] && !access_wdata[1];
  assign start_refused = start_request && !both_loaded;
  assign start_write = start_request && both_loaded;
  assign stop_write = stop_request;

  // configuration writes, only while the timer is stopped
  assign push_select[0] = (access_index == REG_CFG_PUSH0) || (access_index == REG_CFG_PUSH_BOTH);
  assign push_select[1] = (access_index == REG_CFG_PUSH1) || (access_index == REG_CFG_PUSH_BOTH);
  assign cfg_write = write && ((access_index == REG_CFG_BEGIN) || (|push_select));
  assign cfg_refused = cfg_write && !stopped;
  assign begin_rows = (write && stopped && (access_index == REG_CFG_BEGIN)) ? access_wdata[1:0] : 2'b00;
  assign push_rows = (write && stopped) ? push_select : 2'b00;
  assign access_push = |push_rows;

  assign access_error = start_refused || cfg_refused;

  // command, a clear applies to one launched step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command <= 2'd0;
    end else if (write && (access_index == REG_COMMAND)) begin
      command <= access_wdata[1:0];
    end else if (launch_now && (command == COMMAND_CLEAR)) begin
      command <= COMMAND_STEP;
    end
  end

  // flags of the dac headers
  assign flags_clear = (write && (access_index == REG_FLAGS)) ? access_wdata[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= 8'd0;
    end else begin
      flags <= (flags & ~flags_clear) | (header_valid ? header_flags : 8'd0);
    end
  end

  // read data
  always_comb begin
    access_rdata = 32'd0;
    case (access_index)
      REG_CTRL: access_rdata = {30'd0, stop_pending, start_pending};
      REG_STATUS: access_rdata = {step_number, 10'd0, stop_pending, start_pending, loaded, stopped, running};
      REG_COMMAND: access_rdata = {30'd0, command};
      REG_CFG_COUNT: access_rdata = {count[1], count[0]};
      REG_CFG_RB0: access_rdata = {14'd0, readback[0]};
      REG_CFG_RB1: access_rdata = {14'd0, readback[1]};
      REG_FLAGS: access_rdata = {24'd0, flags};
      default: access_rdata = 32'd0;
    endcase
  end

endmodule
