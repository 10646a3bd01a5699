`timescale 1ns / 1ps

module scan_shift_tile;

  localparam int CHAINS = 4;
  localparam real PERIOD = 1.111;

  int length [CHAINS];
  bit inverted [CHAINS];
  int extra = 64;

  // clock
  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // tile, shifting, with the functional inputs unknown
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        w_step_valid = 'x;
  logic [95:0] w_step_data = 'x;
  logic        e_step_valid;
  logic [95:0] e_step_data;
  logic        w_res_valid = 'x;
  logic [63:0] w_res_data = 'x;
  logic        e_res_valid;
  logic [63:0] e_res_data;
  logic        w_cfg_valid = 'x;
  logic [17:0] w_cfg_data = 'x;
  logic        e_cfg_valid;
  logic [17:0] e_cfg_data;
  logic        w_line_in_valid = 'x;
  logic [23:0] w_line_in_data = 'x;
  logic        e_line_out_valid;
  logic [23:0] e_line_out_data;
  logic        w_line_out_valid;
  logic [23:0] w_line_out_data;
  logic        e_line_in_valid = 'x;
  logic [23:0] e_line_in_data = 'x;
  logic [3:0]  w_scan_in = 'x;
  logic [3:0]  e_scan_out;

  cst_tile dut (.*);

  bit patterns [CHAINS][$];
  int longest;
  int first_known [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int cycles;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", c), inverted[c]) || length[c] < 1) begin
        $display("SCAN FAIL no length or polarity for chain %0d", c);
        $fatal(1);
      end
      first_known[c] = -1;
      first_error[c] = -1;
    end
    void'($value$plusargs("extra=%d", extra));
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = length[c] > longest ? length[c] : longest;
    end
    cycles = 2 * longest + extra;

    // a pseudo-random sequence for each chain
    for (int c = 0; c < CHAINS; c++) begin
      logic [15:0] state = 16'hACE1 ^ 16'(c * 16'h1F35);
      for (int k = 0; k < cycles; k++) begin
        patterns[c].push_back(state[0]);
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      end
    end

    // sample and drive in the low phase, when the lockup latches are open
    #(PERIOD / 4);
    for (int k = 0; k <= cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        judge(c, k);
        w_scan_in[c] = k < cycles ? patterns[c][k] : 1'b0;
      end
      @(negedge clk);
      #(PERIOD / 4);
    end

    // verdict
    for (int c = 0; c < CHAINS; c++) begin
      if (first_known[c] < 0) begin
        $display("SCAN FAIL chain %0d: no known bit out in %0d cycles", c, cycles);
        $fatal(1);
      end
      if (first_known[c] != length[c]) begin
        $display("SCAN FAIL chain %0d: first pattern bit out after %0d cycles, the netlist has %0d flops",
                 c, first_known[c], length[c]);
        $fatal(1);
      end
      if (errors[c] > 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, first in cycle %0d",
                 c, errors[c], cycles - length[c] + 1, first_error[c]);
        $fatal(1);
      end
    end
    $display("SCAN PASS chain lengths %0d %0d %0d %0d, each pattern out intact over at least %0d cycles",
             length[0], length[1], length[2], length[3], cycles - longest + 1);
    $finish;
  end

  // bit k - length leaves after k rising edges
  function automatic void judge(int c, int k);
    logic out;
    logic expected;
    out = e_scan_out[c];
    if (first_known[c] < 0 && !$isunknown(out)) begin
      first_known[c] = k;
    end
    if (k >= length[c]) begin
      expected = patterns[c][k - length[c]] ^ inverted[c];
      if (out !== expected) begin
        errors[c]++;
        if (first_error[c] < 0) begin
          first_error[c] = k;
        end
      end
    end
  endfunction

endmodule
