`timescale 1ns / 1ps

module xcheck_tile;

  localparam int RESET_CYCLES = 4;
  localparam int VALIDS = 5;

  int cycles = 400;

  // clock
  logic clk = 1'b0;

  always #0.5555 clk = ~clk;

  // tile
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        w_step_valid = 1'b0;
  logic [95:0] w_step_data = 'x;
  logic        e_step_valid;
  logic [95:0] e_step_data;
  logic        w_res_valid = 1'b0;
  logic [63:0] w_res_data = 'x;
  logic        e_res_valid;
  logic [63:0] e_res_data;
  logic        w_cfg_valid = 1'b0;
  logic [17:0] w_cfg_data = 'x;
  logic        e_cfg_valid;
  logic [17:0] e_cfg_data;
  logic        w_line_in_valid = 1'b0;
  logic [23:0] w_line_in_data = 'x;
  logic        e_line_out_valid;
  logic [23:0] e_line_out_data;
  logic        w_line_out_valid;
  logic [23:0] w_line_out_data;
  logic        e_line_in_valid = 1'b0;
  logic [23:0] e_line_in_data = 'x;
  logic [3:0]  w_scan_in = 'x;
  logic [3:0]  e_scan_out;

  cst_tile dut (.*);

  // judged outputs
  logic [VALIDS-1:0] valids;
  string             names [VALIDS] = '{"e_step_valid", "e_res_valid", "e_cfg_valid",
                                        "e_line_out_valid", "w_line_out_valid"};

  assign valids = {w_line_out_valid, e_line_out_valid, e_cfg_valid, e_res_valid, e_step_valid};

  // reset, then sample each cycle before its closing edge
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < VALIDS; i++) begin
        if ($isunknown(valids[i])) begin
          $display("XCHECK FAIL %s is %b in cycle %0d after reset", names[i], valids[i], cycle);
          $fatal(1);
        end
      end
    end
    $display("XCHECK PASS cst_tile: %0d valid outputs known for %0d cycles after reset", VALIDS, cycles);
    $finish;
  end

endmodule
