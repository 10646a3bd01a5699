module cst_cfg_ctrl
  import cst_cluster_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [1:0]        begin_rows,
  input  logic [1:0]        push_rows,
  input  logic [17:0]       push_word,
  output logic [1:0][15:0]  count,
  output logic [1:0]        loaded,
  output logic [1:0][17:0]  readback,
  output logic              push_busy,

  output logic [1:0]        chain_valid,
  output logic [17:0]       chain_data,
  input  logic [1:0]        return_valid,
  input  logic [1:0][17:0]  return_data
);

  logic [1:0] pending;
  logic [1:0] begin_pulse;
  logic [1:0][16:0] count_increment;

  // word register shared by both rows
  always_ff @(posedge clk) begin
    chain_data <= push_word;
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row

    // saturating count
    assign count_increment[r] = {1'b0, count[r]} + 17'd1;

    // count and loaded follow the access by one cycle, from the registered
    // strobes, which keeps the register decode off the counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chain_valid[r] <= 1'b0;
        begin_pulse[r] <= 1'b0;
        count[r] <= 16'd0;
        loaded[r] <= 1'b0;
        pending[r] <= 1'b0;
        readback[r] <= '0;
      end else begin
        chain_valid[r] <= push_rows[r];
        begin_pulse[r] <= begin_rows[r];

        if (begin_pulse[r]) begin
          count[r] <= 16'd0;
          loaded[r] <= 1'b0;
        end else if (chain_valid[r]) begin
          if (!count_increment[r][16]) begin
            count[r] <= count_increment[r][15:0];
          end
          loaded[r] <= (count[r] == 16'(ROW_WORDS - 1));
        end

        // push in flight until its word is back from column 7
        if (push_rows[r]) begin
          pending[r] <= 1'b1;
        end else if (return_valid[r]) begin
          pending[r] <= 1'b0;
        end

        if (return_valid[r]) begin
          readback[r] <= return_data[r];
        end
      end
    end

  end

  assign push_busy = |pending;

endmodule
