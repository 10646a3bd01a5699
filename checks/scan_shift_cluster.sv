`timescale 1ns / 1ps

module scan_shift_cluster;

  localparam int CHAINS = 10;
  localparam real CORE_PERIOD = 1.111;
  localparam real APB_PERIOD = 10.0;
  localparam bit ON_PCLK [CHAINS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1};

  int length [CHAINS];
  bit inverted [CHAINS];
  int extra = 64;

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) pclk = ~pclk;

  // cluster, shifting, with the functional inputs unknown
  logic        presetn = 1'b1;
  logic        apb_psel = 'x;
  logic        apb_penable = 'x;
  logic        apb_pwrite = 'x;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [9:0]  scan_in = 'x;
  logic [63:0] gate_state = 'x;
  logic        src_valid = 'x;
  logic        src_ready;
  logic [3:0]  src_tile = 'x;
  logic [71:0] src_data = 'x;
  logic        dac_valid;
  logic [31:0] dac_data;
  logic [9:0]  scan_out;

  cst_cluster dut (.*);

  bit patterns [CHAINS][$];
  int cycles [CHAINS];
  int first_known [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int intact;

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

    // a pseudo-random sequence for each chain, twice as long as the longest chain on its clock
    for (int c = 0; c < CHAINS; c++) begin
      automatic int longest = 0;
      for (int other = 0; other < CHAINS; other++) begin
        if (ON_PCLK[other] == ON_PCLK[c] && length[other] > longest) begin
          longest = length[other];
        end
      end
      cycles[c] = 2 * longest + extra;
    end
    for (int c = 0; c < CHAINS; c++) begin
      automatic logic [15:0] state = 16'hACE1 ^ 16'(c * 16'h1F35);
      for (int k = 0; k < cycles[c]; k++) begin
        patterns[c].push_back(state[0]);
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      end
    end

    fork
      shift(1'b0);
      shift(1'b1);
    join

    // verdict
    intact = cycles[0];
    for (int c = 0; c < CHAINS; c++) begin
      if (first_known[c] < 0) begin
        $display("SCAN FAIL chain %0d: no known bit out in %0d cycles", c, cycles[c]);
        $fatal(1);
      end
      if (first_known[c] != length[c]) begin
        $display("SCAN FAIL chain %0d: first pattern bit out after %0d cycles, the netlist has %0d flops",
                 c, first_known[c], length[c]);
        $fatal(1);
      end
      if (errors[c] > 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, first in cycle %0d",
                 c, errors[c], cycles[c] - length[c] + 1, first_error[c]);
        $fatal(1);
      end
      intact = cycles[c] - length[c] + 1 < intact ? cycles[c] - length[c] + 1 : intact;
    end
    $display("SCAN PASS tile chains of %0d %0d %0d %0d %0d %0d %0d %0d flops, own chains of %0d on clk and %0d on pclk, each pattern out intact over at least %0d cycles",
             length[0], length[1], length[2], length[3], length[4], length[5], length[6], length[7],
             length[8], length[9], intact);
    $finish;
  end

  // the chains of one clock, sampled and driven in its low phase, when the lockup latches are open
  task automatic shift(bit apb);
    real period = apb ? APB_PERIOD : CORE_PERIOD;
    int last = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (ON_PCLK[c] == apb && cycles[c] > last) begin
        last = cycles[c];
      end
    end
    #(period / 4);
    for (int k = 0; k <= last; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (ON_PCLK[c] != apb) begin
          continue;
        end
        if (k <= cycles[c]) begin
          judge(c, k);
        end
        scan_in[c] = k < cycles[c] ? patterns[c][k] : 1'b0;
      end
      if (apb) begin
        @(negedge pclk);
      end else begin
        @(negedge clk);
      end
      #(period / 4);
    end
  endtask

  // bit k - length leaves after k rising edges
  function automatic void judge(int c, int k);
    logic out;
    logic expected;
    out = scan_out[c];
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
