module cst_sample_buffer
  import cst_cluster_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          write,
  input  logic [3:0]                    write_tile,
  input  logic [SAMPLE_WIDTH-1:0]       write_data,

  input  logic [2:0]                    read_column,
  output logic [1:0][SAMPLE_WIDTH-1:0]  read_data
);

  logic [TILES-1:0][SAMPLE_WIDTH-1:0] entries;
  logic clear_n;

  // the buffer takes the reset through a register of its own, which keeps the
  // reset tree off the write enables, and it is cleared one cycle late
  always_ff @(posedge clk) begin
    clear_n <= rst_n;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!clear_n) begin
        entries[t] <= '0;
      end else if (write && (write_tile == 4'(t))) begin
        entries[t] <= write_data;
      end
    end
  end

  // row r reads tile 8r + column
  assign read_data[0] = entries[{1'b0, read_column}];
  assign read_data[1] = entries[{1'b1, read_column}];

endmodule
