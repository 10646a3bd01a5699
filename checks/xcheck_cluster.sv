`timescale 1ns / 1ps

module xcheck_cluster;

  localparam int RESET_CYCLES = 4;

  int cycles = 900;
  int apb_cycles = 100;

  // clocks
  logic pclk = 1'b0;
  logic clk = 1'b0;

  always #5 pclk = ~pclk;
  always #0.5555 clk = ~clk;

  // cluster
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 'x;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = 'x;
  logic [63:0] gate_state = 'x;
  logic        src_valid = 1'b0;
  logic        src_ready;
  logic [3:0]  src_tile = 'x;
  logic [71:0] src_data = 'x;
  logic        dac_valid;
  logic [31:0] dac_data;
  logic [9:0]  scan_out;

  cst_cluster dut (.*);

  // resets, released apart in their own domains
  bit failed = 1'b0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("apb_cycles=%d", apb_cycles));
    repeat (RESET_CYCLES) @(posedge pclk);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
        check_core();
      end
      begin
        @(negedge pclk);
        presetn = 1'b1;
        check_apb();
      end
    join
    if (failed) begin
      $fatal(1);
    end
    $display("XCHECK PASS cst_cluster: dac_valid and src_ready known for %0d cycles, apb_pready and apb_pslverr for %0d pclk cycles after reset",
             cycles, apb_cycles);
    $finish;
  end

  // core outputs, sampled before each closing edge of clk
  task automatic check_core();
    for (int cycle = 1; cycle <= cycles && !failed; cycle++) begin
      @(negedge clk);
      report("dac_valid", dac_valid, cycle, "");
      report("src_ready", src_ready, cycle, "");
    end
  endtask

  task automatic check_apb();
    for (int cycle = 1; cycle <= apb_cycles && !failed; cycle++) begin
      @(negedge pclk);
      report("apb_pready", apb_pready, cycle, "pclk ");
      report("apb_pslverr", apb_pslverr, cycle, "pclk ");
    end
  endtask

  function automatic void report(string name, logic value, int cycle, string domain);
    if ($isunknown(value) && !failed) begin
      $display("XCHECK FAIL %s is %b in %scycle %0d after reset", name, value, domain, cycle);
      failed = 1'b1;
    end
  endfunction

endmodule
