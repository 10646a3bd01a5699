module cst_result_packer
  import cst_cluster_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_enable,

  input  logic [1:0]        result_valid,
  input  logic [1:0][63:0]  result_data,
  input  logic [15:0]       step_number,

  output logic              header_valid,
  output logic [7:0]        header_flags,

  output logic              dac_valid,
  output logic [31:0]       dac_data
);

  // a word is overrun, pivot fault, saturation and the channel value
  localparam int WORD_WIDTH = 27;
  localparam int WORDS = 2 * TILES;

  typedef enum logic [1:0] {
    IDLE,
    STREAM,
    GAP
  } state_t;

  logic [1:0] beat_valid;
  logic [1:0][55:0] beat_data;
  logic [1:0][COLUMNS-1:0][2*WORD_WIDTH-1:0] collect;
  logic [1:0][3:0] count;
  logic [7:0] flags_any;
  logic [7:0] beat_step;
  logic [15:0] header_step;
  logic complete;
  logic load;
  logic [WORDS-1:0][WORD_WIDTH-1:0] emit;
  logic [4:0] word;
  logic stream_valid;
  state_t state;

  // column 7's result port goes straight to a register, as at a tile joint
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 2'b00;
    end else begin
      beat_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data[0] <= result_data[0][55:0];
    beat_data[1] <= result_data[1][55:0];
  end

  always_ff @(posedge clk) begin
    if (result_valid[0]) begin
      beat_step <= result_data[0][63:56];
    end
  end

  // collect each row's beats in column order
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [7:0] flags;
    logic [2:0] summary;

    assign flags = beat_data[r][55:48];
    assign summary = {flags[3] || flags[2], flags[1], flags[0]};

    always_ff @(posedge clk) begin
      if (beat_valid[r]) begin
        collect[r] <= {summary, beat_data[r][23:0], summary, beat_data[r][47:24], collect[r][COLUMNS-1:1]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[r] <= 4'd0;
      end else if (load) begin
        count[r] <= {3'd0, beat_valid[r]};
      end else if (beat_valid[r]) begin
        count[r] <= count[r] + 4'd1;
      end
    end
  end

  // header fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_any <= 8'd0;
    end else begin
      flags_any <= (load ? 8'd0 : flags_any) | (beat_valid[0] ? beat_data[0][55:48] : 8'd0) | (beat_valid[1] ? beat_data[1][55:48] : 8'd0);
    end
  end

  // the beats carry only the low byte of the step number, so the header counts
  // back from the last launched step
  assign header_step = step_number - {8'd0, step_number[7:0] - beat_step};

  // the load of the burst words reaches every word bit, so it is registered
  assign complete = (count[0] == 4'd8) && (count[1] == 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= 1'b0;
    end else begin
      load <= complete && (state == IDLE) && !load;
    end
  end

  // flags of each header
  assign header_valid = (state == STREAM) && (word == 5'd0);
  assign header_flags = dac_data[7:0];

  // burst words, shifted out from word 0
  always_ff @(posedge clk) begin
    if (load) begin
      emit <= {collect[1], collect[0]};
    end else begin
      emit <= {WORD_WIDTH'(0), emit[WORDS-1:1]};
    end
  end

  // dac port, a burst is header then 32 words, followed by at least one idle cycle
  assign dac_valid = stream_valid && port_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      word <= 5'd0;
      stream_valid <= 1'b0;
      dac_data <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (load) begin
            stream_valid <= 1'b1;
            dac_data <= {header_step, 8'd0, flags_any};
            word <= 5'd0;
            state <= STREAM;
          end
        end

        STREAM: begin
          dac_data <= {word, emit[0]};
          word <= word + 5'd1;
          if (word == 5'(WORDS - 1)) begin
            state <= GAP;
          end
        end

        GAP: begin
          stream_valid <= 1'b0;
          state <= IDLE;
        end

        default: begin
          stream_valid <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
