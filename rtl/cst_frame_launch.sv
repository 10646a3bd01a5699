module cst_frame_launch
  import cst_cluster_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    boundary,
  input  logic                    launch,
  input  logic [1:0]              command,
  input  logic [15:0]             step_number,

  input  logic [63:0]             gate_state,
  input  logic                    src_valid,
  input  logic                    src_ready,
  input  logic [3:0]              src_tile,
  input  logic [SAMPLE_WIDTH-1:0] src_data,

  output logic [1:0]              beat_valid,
  output logic [1:0][95:0]        beat_data
);

  logic [TILES-1:0][3:0] gate_sample;
  logic [1:0] step_command;
  logic source_taken;
  logic [3:0] source_tile;
  logic [SAMPLE_WIDTH-1:0] source_data;
  logic [1:0][SAMPLE_WIDTH-1:0] samples;
  logic sending;
  logic [2:0] column;

  // gate states and command at the boundary edge
  always_ff @(posedge clk) begin
    if (boundary) begin
      gate_sample <= gate_state;
      step_command <= command;
    end
  end

  // source port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_taken <= 1'b0;
    end else begin
      source_taken <= src_valid && src_ready;
    end
  end

  always_ff @(posedge clk) begin
    source_tile <= src_tile;
    source_data <= src_data;
  end

  cst_sample_buffer u_sample_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .write(source_taken),
    .write_tile(source_tile),
    .write_data(source_data),
    .read_column(column),
    .read_data(samples)
  );

  // beat sequence
  // beat c is built 2 + c edges after the boundary edge, so a source beat
  // taken up to c edges after the boundary is already in the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      column <= 3'd0;
    end else if (launch) begin
      sending <= 1'b1;
      column <= 3'd0;
    end else if (sending) begin
      sending <= (column != 3'd7);
      column <= column + 3'd1;
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_valid[r] <= 1'b0;
      end else begin
        beat_valid[r] <= sending;
      end
    end

    always_ff @(posedge clk) begin
      beat_data[r] <= {column == 3'd0, step_command, gate_sample[{1'(r), column}], 1'b0, samples[r], step_number};
    end

  end

endmodule
