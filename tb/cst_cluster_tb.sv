`timescale 1ns / 1ps

module cst_cluster_tb;

  localparam int TILES = 16;
  localparam int COLUMNS = 8;
  localparam int BURST = 33;
  localparam int PERIOD = 180;
  localparam int MAX_STEPS = 1024;
  localparam int MAX_CONFIG = 16 * 146;
  localparam int SHOWN = 12;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_COMMAND = 12'h00C;
  localparam logic [11:0] REG_CFG_BEGIN = 12'h010;
  localparam logic [11:0] REG_CFG_PUSH0 = 12'h014;
  localparam logic [11:0] REG_CFG_PUSH1 = 12'h018;
  localparam logic [11:0] REG_CFG_PUSH_BOTH = 12'h01C;
  localparam logic [11:0] REG_CFG_COUNT = 12'h020;
  localparam logic [11:0] REG_CFG_RB0 = 12'h024;
  localparam logic [11:0] REG_CFG_RB1 = 12'h028;
  localparam logic [11:0] REG_FLAGS = 12'h02C;

  localparam int RUNNING = 0;
  localparam int STOPPED = 1;
  localparam int LOADED0 = 2;
  localparam int LOADED1 = 3;
  localparam int START_PENDING = 4;
  localparam int STOP_PENDING = 5;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_STOP = 32'h2;
  localparam logic [31:0] ID_BASE = 32'h4353_5400;

  // expectation kinds of a launched step
  localparam int CHECK_CRAFTED = 0;
  localparam int CHECK_CASE = 1;
  localparam int CHECK_FORM = 2;

  typedef struct packed {
    logic [15:0] number;
    logic [1:0] command;
    logic [1:0] kind;
    logic harsh;
    logic [31:0] case_index;
    logic [63:0] launch;
    logic [TILES-1:0][47:0] values;
  } launch_t;

  // ports
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [63:0] gate_state = '0;
  logic src_valid = 1'b0;
  wire src_ready;
  logic [3:0] src_tile = '0;
  logic [71:0] src_data = '0;
  wire dac_valid;
  wire [31:0] dac_data;
  wire [9:0] scan_out;

  cst_cluster dut (
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .gate_state(gate_state),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_tile(src_tile),
    .src_data(src_data),
    .dac_valid(dac_valid),
    .dac_data(dac_data),
    .scan_out(scan_out)
  );

  // clocks
  real clk_ns = 1.111;
  real pclk_ns = 10.0;

  initial begin : core_clock
    real high;
    if (!$value$plusargs("period_ns=%f", clk_ns))
      clk_ns = 1.111;
    high = $floor(clk_ns * 500.0) / 1000.0;
    forever begin
      #(clk_ns - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // the APB clock starts off the core clock's grid so that edges of the two rarely meet
  initial begin : apb_clock
    real high;
    if (!$value$plusargs("pclk_ns=%f", pclk_ns))
      pclk_ns = 10.0;
    high = $floor(pclk_ns * 500.0) / 1000.0;
    #0.237;
    forever begin
      #(pclk_ns - high) pclk = 1'b1;
      #(high) pclk = 1'b0;
    end
  end

  // reporting
  int errors = 0;
  string test_name = "";

  int shown = 0;

  function automatic void fail(string message);
    errors++;
    shown++;
    if (shown <= SHOWN)
      $display("[%0t] ERROR %s", $realtime, message);
  endfunction

  int bursts = 0;
  int cut_bursts = 0;
  int dac_mismatches = 0;

  // a check that fires at every reset is shown once and counted
  int src_ready_in_reset = 0;
  int dac_valid_in_reset = 0;

  function automatic void fail_repeated(inout int count, input string message);
    count++;
    if (count == 1)
      fail(message);
    else
      errors++;
  endfunction

  task automatic finish_run();
    if (src_ready_in_reset > 0 || dac_valid_in_reset > 0)
      $display("src_ready high at %0d and dac_valid high at %0d edges with rst_n low",
               src_ready_in_reset, dac_valid_in_reset);
    $display("test %s: %0d errors, %0d bursts with %0d words wrong, %0d cut by reset",
             test_name, errors, bursts, dac_mismatches, cut_bursts);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // case files
  logic [31:0] case_meta [0:2];
  logic [17:0] case_config [0:MAX_CONFIG-1];
  logic [1219:0] case_in [0:MAX_STEPS-1];
  logic [31:0] case_dac [0:BURST*MAX_STEPS-1];
  int case_steps = 0;

  task automatic read_case(string name);
    string stem;
    stem = {"tests/cases/cluster_", name};
    case_meta[0] = '0;
    $readmemh({stem, "_meta.hex"}, case_meta);
    $readmemh({stem, "_cfg.hex"}, case_config);
    $readmemh({stem, "_in.hex"}, case_in);
    $readmemh({stem, "_dac.hex"}, case_dac);
    case_steps = int'(case_meta[0]);
    if (case_steps < 1 || case_steps > MAX_STEPS)
      fail($sformatf("case %s has %0d steps", name, case_steps));
  endtask

  function automatic logic [1:0] case_command(int step);
    return case_in[step][1217:1216];
  endfunction

  function automatic logic [63:0] case_gate(int step);
    return case_in[step][1215:1152];
  endfunction

  function automatic logic [71:0] case_sample(int step, int tile);
    return case_in[step][1151 - 72 * tile -: 72];
  endfunction

  // tile size, read from ID
  int nodes = 8;
  int words = 113;

  function automatic int row_words();
    return COLUMNS * words;
  endfunction

  // crafted configuration: R is 1 on the diagonal at nodes 1 to 3, every switch resistance
  // is one LSB, T and the gains are 0 and every branch goes to ground, so the result
  // channels, nodes 1 and 2, carry the tile's first two source samples
  // in the harsh variant zero switch resistances and a large Zth[0][1] fault every pivot and
  // clamp the factor, while T = 0 still keeps v = v0; row 0 feeds node 1 back through
  // branch 0 (g = -1, so J' = v[1] + J) and doubles node 2 with saturation, and row 1 has
  // the coefficient shift 20, which acts as 19
  logic harsh = 1'b0;

  function automatic logic [17:0] crafted_word(int index, int row);
    int base;
    for (int m = 1; m <= 3; m++)
      if (index == m * nodes - m * (m - 1) / 2)
        return harsh && row == 0 && m == 2 ? 18'd2 : 18'd1;
    base = nodes * (nodes + 1) / 2 + 4 * nodes;
    if (harsh && index == base + 1)
      return 18'd100;
    base = base + 10;
    if (index >= base && index < base + 8)
      return harsh ? 18'd0 : 18'd1;
    base = base + 8;
    if (harsh && row == 0 && index == base)
      return 18'h3FFFF;
    base = base + 2 * nodes + 2;
    if (harsh && row == 0 && index == base)
      return 18'h1FE1F;
    if (index >= base && index < base + nodes)
      return 18'h1FEFF;
    if (index == base + nodes)
      return harsh && row == 1 ? 18'h00434 : 18'h00420;
    return 18'd0;
  endfunction

  // core side state, updated at every clk edge
  event core_tick;
  realtime core_tick_time = -1.0;
  longint cycle = -1;
  int phase = -1;
  int reset_edges = 0;
  logic core_reset_seen = 1'b0;
  logic src_ready_edge = 1'b0;
  longint src_ready_rise = -1;
  logic src_late_reported = 1'b0;

  // timer model
  longint run_from = -1;
  longint run_until = -1;
  logic [15:0] step_number = '0;
  logic [1:0] command_shadow = '0;
  int check_kind = CHECK_CRAFTED;
  int case_next = 0;
  logic [TILES-1:0][71:0] samples = '0;
  logic [TILES-1:0][47:0] held = '0;
  logic building = 1'b0;
  launch_t forming;
  launch_t records [$];
  realtime launch_time [int];

  // DAC monitor, not reset with the core
  int burst_pos = 0;
  logic dac_previous = 1'b0;
  logic [31:0] expected [0:BURST-1];
  logic have_expected = 1'b0;
  logic [15:0] burst_number = '0;
  logic [7:0] header_flags = '0;
  logic [2:0] summary = '0;
  longint header_cycle = -1;
  int last_number = -1;
  int step_cycles = 0;
  int latency_max = 0;
  logic burst_too_long = 1'b0;

  function automatic logic [7:0] crafted_flags(logic [1:0] command);
    if (command == 2'd1)
      return 8'h20;
    if (command[1])
      return 8'h10;
    return 8'h00;
  endfunction

  function automatic logic [23:0] sat24(longint value);
    if (value > 64'sd8388607)
      return 24'h7FFFFF;
    if (value < -64'sd8388608)
      return 24'h800000;
    return value[23:0];
  endfunction

  function automatic longint wide(logic [23:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic longint round19(longint value);
    if (value >= 0)
      return (value + 64'sd262144) >>> 19;
    return -((-value + 64'sd262144) >>> 19);
  endfunction

  // harsh tile values, with the branch history of row 0
  logic [TILES-1:0][23:0] history = '0;

  function automatic logic [47:0] harsh_values(int tile, logic [71:0] sample, logic [1:0] command);
    logic [23:0] node1;
    if (command == 2'd1)
      history[tile] = '0;
    if (tile >= COLUMNS)
      return {sat24(round19(wide(sample[71:48]))), sat24(round19(wide(sample[47:24])))};
    node1 = sat24(wide(sample[71:48]) + wide(history[tile]));
    history[tile] = sat24(wide(node1) + wide(history[tile]));
    return {node1, sat24(2 * wide(sample[47:24]))};
  endfunction

  function automatic void expect_burst(launch_t record);
    logic [2:0] summary_flags;
    for (int i = 0; i < BURST; i++)
      expected[i] = '0;
    have_expected = record.kind != CHECK_FORM;
    burst_number = record.number;
    if (record.kind == CHECK_CASE) begin
      for (int i = 0; i < BURST; i++)
        expected[i] = case_dac[BURST * int'(record.case_index) + i];
    end else begin
      summary_flags = record.harsh && !record.command[1] ? 3'b011 : 3'b000;
      expected[0] = {record.number, 8'h00, crafted_flags(record.command) | {6'd0, summary_flags[1:0]}};
      for (int t = 0; t < TILES; t++) begin
        expected[1 + 2 * t] = {t[3:0], 1'b0, summary_flags, record.values[t][47:24]};
        expected[2 + 2 * t] = {t[3:0], 1'b1, summary_flags, record.values[t][23:0]};
      end
    end
  endfunction

  function automatic void check_dac_word(int index, logic [31:0] word);
    if ($isunknown(word)) begin
      fail($sformatf("DAC word %0d of step %0d is unknown", index, burst_number));
      return;
    end
    if (index == 0) begin
      header_flags = word[7:0];
      summary = '0;
      if (word[15:8] != 8'h00)
        fail($sformatf("DAC header %h has bits 15:8 set", word));
      if (word[31:16] != burst_number)
        fail($sformatf("DAC header %h carries step %0d, expected %0d", word, word[31:16], burst_number));
    end else begin
      if (word[31:28] != 4'((index - 1) / 2) || word[27] != 1'((index - 1) % 2))
        fail($sformatf("DAC word %0d of step %0d is %h, tile or channel field wrong", index, burst_number, word));
      summary = summary | word[26:24];
      if (index == BURST - 1 && (summary[0] != header_flags[0] || summary[1] != header_flags[1]
                                 || summary[2] != (header_flags[2] | header_flags[3])))
        fail($sformatf("DAC step %0d: header flags %h disagree with the result words' %b",
                       burst_number, header_flags, summary));
    end
    if (have_expected && word !== expected[index]) begin
      dac_mismatches++;
      fail($sformatf("DAC step %0d word %0d: %h, expected %h", burst_number, index, word, expected[index]));
    end
  endfunction

  // resets as seen at the pins, pulses between two edges included
  int core_falls = 0;
  int core_falls_seen = 0;
  int apb_falls = 0;
  realtime core_fall_time = -1.0e6;
  realtime core_rise_time = -1.0e6;
  realtime apb_rise_time = -1.0e6;
  logic core_pulse = 1'b0;

  always @(negedge rst_n) begin
    core_falls++;
    core_fall_time = $realtime;
    model_core_reset();
  end

  always @(posedge rst_n)
    core_rise_time = $realtime;

  always @(negedge presetn)
    apb_falls++;

  always @(posedge presetn)
    apb_rise_time = $realtime;

  always @(posedge clk) begin
    core_tick_time = $realtime;

    // phase count from E0; a pulse that ended between two edges makes this edge E0
    core_pulse = rst_n && core_falls != core_falls_seen;
    core_falls_seen = core_falls;
    if (!rst_n) begin
      cycle = -1;
      phase = -1;
      reset_edges++;
    end else begin
      if (core_pulse) begin
        cycle = -1;
        reset_edges = 0;
      end
      cycle = cycle + 1;
      phase = int'((cycle + PERIOD - 2) % PERIOD);
      if (reset_edges >= 2)
        core_reset_seen = 1'b1;
      reset_edges = 0;
    end
    src_ready_edge = src_ready;

    // outputs known
    if ((core_reset_seen || reset_edges > 2) && ($isunknown(src_ready) || $isunknown(dac_valid)))
      fail($sformatf("src_ready %b or dac_valid %b unknown", src_ready, dac_valid));

    if (!rst_n || core_pulse) begin
      // core reset
      if (!rst_n && (core_reset_seen || reset_edges > 2)) begin
        if (src_ready !== 1'b0)
          fail_repeated(src_ready_in_reset, $sformatf("src_ready high while rst_n is low, %0d edges into the reset", reset_edges));
        if (dac_valid !== 1'b0)
          fail_repeated(dac_valid_in_reset, $sformatf("dac_valid high while rst_n is low, %0d edges into the reset", reset_edges));
      end
      if (burst_pos > 0 && burst_pos < BURST)
        cut_bursts++;
      burst_pos = 0;
      dac_previous = 1'b0;
      burst_too_long = 1'b0;
      run_from = -1;
      run_until = -1;
      step_number = '0;
      command_shadow = '0;
      building = 1'b0;
      records.delete();
      launch_time.delete();
      samples = '0;
      held = '0;
      history = '0;
      src_ready_rise = -1;
      src_late_reported = 1'b0;
      last_number = -1;
      header_cycle = -1;
    end
    if (rst_n) begin
      // source port after reset: ready is first seen high at E0 + 2
      if (cycle <= 1 && src_ready !== 1'b0)
        fail($sformatf("src_ready high at E0 + %0d", cycle));
      if (src_ready === 1'b1 && src_ready_rise < 0)
        src_ready_rise = cycle;
      if (src_ready_rise < 0 && cycle >= 2 && !src_late_reported) begin
        fail("src_ready still low at E0 + 2");
        src_late_reported = 1'b1;
      end
      if (src_ready_rise >= 0 && src_ready !== 1'b1 && !src_late_reported) begin
        fail($sformatf("src_ready fell at cycle %0d outside a core reset", cycle));
        src_late_reported = 1'b1;
      end

      // sample buffer
      if (src_valid && src_ready === 1'b1)
        samples[src_tile] = src_data;

      // launch
      if (phase == 0 && cycle >= 2 && run_from >= 0 && cycle >= run_from
          && (run_until < 0 || cycle < run_until)) begin
        forming.number = step_number;
        forming.command = command_shadow;
        forming.kind = 2'(check_kind);
        forming.harsh = harsh;
        forming.case_index = check_kind == CHECK_CASE ? case_next : 0;
        forming.launch = cycle;
        launch_time[int'(step_number)] = $realtime;
        forming.values = '0;
        step_number = step_number + 16'd1;
        if (check_kind == CHECK_CASE)
          case_next++;
        if (command_shadow == 2'd1)
          command_shadow = 2'd0;
        building = 1'b1;
      end

      // a tile in column c takes the samples standing at E_B + c
      if (building) begin
        for (int c = 0; c < COLUMNS; c++)
          if (cycle == longint'(forming.launch) + c)
            for (int r = 0; r < 2; r++) begin
              int t;
              t = COLUMNS * r + c;
              if (!forming.command[1] && forming.harsh)
                held[t] = harsh_values(t, samples[t], forming.command);
              else if (!forming.command[1])
                held[t] = {samples[t][71:48], samples[t][47:24]};
              forming.values[t] = held[t];
            end
        if (cycle == longint'(forming.launch) + COLUMNS - 1) begin
          records.push_back(forming);
          building = 1'b0;
        end
      end

      // DAC stream
      if (dac_valid === 1'b1) begin
        if (!dac_previous) begin
          bursts++;
          burst_pos = 0;
          burst_too_long = 1'b0;
          if (records.size() == 0) begin
            fail($sformatf("DAC burst at cycle %0d with no launched step", cycle));
            have_expected = 1'b0;
            burst_number = dac_data[31:16];
          end else begin
            launch_t record;
            record = records.pop_front();
            expect_burst(record);
            if (cycle - longint'(record.launch) > latency_max)
              latency_max = int'(cycle - longint'(record.launch));
            if (header_cycle >= 0 && int'(record.number) == last_number + 1
                && cycle - header_cycle > step_cycles)
              step_cycles = int'(cycle - header_cycle);
            header_cycle = cycle;
            last_number = int'(record.number);
          end
          check_dac_word(0, dac_data);
          burst_pos = 1;
        end else if (burst_pos >= BURST) begin
          if (!burst_too_long)
            fail($sformatf("DAC burst of step %0d longer than %0d words", burst_number, BURST));
          burst_too_long = 1'b1;
        end else begin
          check_dac_word(burst_pos, dac_data);
          burst_pos++;
        end
      end else begin
        if (dac_previous && burst_pos < BURST)
          fail($sformatf("DAC burst of step %0d ended after %0d words", burst_number, burst_pos));
        burst_pos = 0;
      end
      dac_previous = dac_valid === 1'b1;

      // a launched step whose burst never came
      if (records.size() > 0 && burst_pos == 0 && cycle > longint'(records[0].launch) + 2 * PERIOD) begin
        fail($sformatf("no DAC burst for step %0d launched at cycle %0d", records[0].number, records[0].launch));
        void'(records.pop_front());
      end
    end

    -> core_tick;
  end

  // APB side state, updated at every pclk edge
  event apb_tick;
  realtime apb_tick_time = -1.0;
  int apb_reset_edges = 0;
  logic apb_reset_seen = 1'b0;
  logic pready_edge = 1'b0;
  logic pslverr_edge = 1'b0;
  logic [31:0] prdata_edge = '0;

  always @(posedge pclk) begin
    apb_tick_time = $realtime;
    pready_edge = apb_pready;
    pslverr_edge = apb_pslverr;
    prdata_edge = apb_prdata;
    if (!presetn) begin
      apb_reset_edges++;
      if ((apb_reset_seen || apb_reset_edges > 2) && apb_pready !== 1'b0)
        fail("apb_pready high while presetn is low");
    end else begin
      if (apb_reset_edges >= 2)
        apb_reset_seen = 1'b1;
      apb_reset_edges = 0;
    end
    if ((apb_reset_seen || apb_reset_edges > 2) && ($isunknown(apb_pready) || $isunknown(apb_pslverr)))
      fail($sformatf("apb_pready %b or apb_pslverr %b unknown", apb_pready, apb_pslverr));
    -> apb_tick;
  end

  // APB master
  int setups = 0;
  int last_waits = 0;
  logic last_aborted = 1'b0;
  realtime last_setup = 0.0;
  realtime last_decided = 0.0;

  function automatic string register_name(logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_ID: return "ID";
      REG_CTRL: return "CTRL";
      REG_STATUS: return "STATUS";
      REG_COMMAND: return "COMMAND";
      REG_CFG_BEGIN: return "CFG_BEGIN";
      REG_CFG_PUSH0: return "CFG_PUSH0";
      REG_CFG_PUSH1: return "CFG_PUSH1";
      REG_CFG_PUSH_BOTH: return "CFG_PUSH_BOTH";
      REG_CFG_COUNT: return "CFG_COUNT";
      REG_CFG_RB0: return "CFG_RB0";
      REG_CFG_RB1: return "CFG_RB1";
      REG_FLAGS: return "FLAGS";
      default: return $sformatf("address %h", address);
    endcase
  endfunction

  // the master is reset with the slave: a transfer under presetn low is dropped
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    logic done;
    int falls;
    if (apb_tick_time != $realtime)
      @(apb_tick);
    falls = apb_falls;
    last_setup = $realtime;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    setups++;
    rdata = '0;
    error = 1'b0;
    last_waits = 0;
    last_aborted = 1'b0;
    done = 1'b0;
    @(apb_tick);
    if (!presetn || apb_falls != falls) begin
      last_aborted = 1'b1;
      done = 1'b1;
    end else
      apb_penable <= 1'b1;
    while (!done) begin
      last_decided = $realtime;
      @(apb_tick);
      if (!presetn || apb_falls != falls) begin
        last_aborted = 1'b1;
        done = 1'b1;
      end else if (pready_edge === 1'b1) begin
        rdata = prdata_edge;
        error = pslverr_edge;
        done = 1'b1;
        if (write == 1'b0 && error == 1'b0 && $isunknown(rdata))
          fail($sformatf("read of %s returned %h", register_name(address), rdata));
      end else begin
        last_waits++;
        if (real'(last_waits) * pclk_ns > 3000.0) begin
          fail($sformatf("%s of %s hangs", write ? "write" : "read", register_name(address)));
          last_aborted = 1'b1;
          done = 1'b1;
        end
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] rdata;
    logic error;
    apb_transfer(1'b1, address, data, rdata, error);
    if (!last_aborted && error !== expect_error)
      fail($sformatf("write of %h to %s: PSLVERR %b, expected %b", data, register_name(address), error, expect_error));
    if (!expect_error && !error && address == REG_COMMAND)
      command_shadow = data[1:0];
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data, input logic expect_error);
    logic error;
    apb_transfer(1'b0, address, '0, data, error);
    if (!last_aborted && error !== expect_error)
      fail($sformatf("read of %s: PSLVERR %b, expected %b", register_name(address), error, expect_error));
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    read_reg(address, data, 1'b0);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads %h, expected %h under mask %h", register_name(address), data, value, mask));
  endtask

  function automatic logic [31:0] status_word(logic running, logic stopped, logic loaded0, logic loaded1,
                                              logic start_pending, logic stop_pending);
    return {26'd0, stop_pending, start_pending, loaded1, loaded0, stopped, running};
  endfunction

  // status without the step number
  task automatic check_status(input logic [31:0] value);
    check_reg(REG_STATUS, value, 32'h0000_FFFF);
  endtask

  task automatic check_counts(input int row0, input int row1);
    check_reg(REG_CFG_COUNT, {16'(row1), 16'(row0)}, 32'hFFFF_FFFF);
  endtask

  // a read is taken by the core after its setup, and its data is held from the acknowledge's
  // rise, which crosses two pclk flops before pready: STATUS shows no step launched in the
  // last two pclk periods before pready, and every step launched before the setup
  task automatic check_status_step();
    logic [31:0] data;
    int shown;
    read_reg(REG_STATUS, data, 1'b0);
    shown = int'(data[31:16]);
    if (launch_time.exists(shown) && launch_time[shown] > $realtime - 2.0 * pclk_ns)
      fail($sformatf("STATUS shows step %0d, launched %0.3f ns before pready", shown,
                     $realtime - launch_time[shown]));
    if (launch_time.exists(shown + 1) && launch_time[shown + 1] < last_setup)
      fail($sformatf("STATUS shows step %0d, but step %0d was launched %0.3f ns before the setup", shown,
                     shown + 1, last_setup - launch_time[shown + 1]));
  endtask

  // core side waits
  task automatic wait_cycle(input longint target);
    if (cycle > target)
      fail($sformatf("bench late: cycle %0d is past %0d", cycle, target));
    while (cycle < target)
      @(core_tick);
  endtask

  task automatic wait_phase(input int low, input int high);
    do
      @(apb_tick);
    while (!(rst_n && cycle >= 0 && phase >= low && phase <= high));
  endtask

  function automatic longint next_boundary(longint from);
    if (from < 2)
      return 2;
    return 2 + ((from - 2) / PERIOD + 1) * PERIOD;
  endfunction

  // resets
  // rst_n falls now and rises at an edge, so it is low at the pins for the given number of edges
  task automatic pulse_core_reset(input int edges);
    rst_n = 1'b0;
    repeat (edges)
      @(core_tick);
    rst_n <= 1'b1;
  endtask

  task automatic core_reset(input int edges);
    @(core_tick);
    #(clk_ns * 0.3);
    pulse_core_reset(edges);
  endtask

  task automatic apb_reset(input int edges);
    @(apb_tick);
    #(pclk_ns * 0.4);
    presetn = 1'b0;
    repeat (edges)
      @(apb_tick);
    presetn <= 1'b1;
  endtask

  // reads STATUS until the core answers
  task automatic wait_core_ready();
    logic [31:0] data;
    logic error;
    for (int i = 0; i < 100; i++) begin
      apb_transfer(1'b0, REG_STATUS, '0, data, error);
      if (!error && !last_aborted)
        return;
    end
    fail("core registers still refused 100 reads after reset");
  endtask

  task automatic wait_src_ready();
    while (!(rst_n && src_ready_rise >= 0 && cycle >= src_ready_rise))
      @(core_tick);
  endtask

  task automatic init();
    #0.05;
    presetn = 1'b0;
    rst_n = 1'b0;
    repeat (4)
      @(apb_tick);
    presetn <= 1'b1;
    repeat (6)
      @(core_tick);
    rst_n <= 1'b1;
    wait_src_ready();
    read_nodes();
  endtask

  task automatic read_nodes();
    logic [31:0] id;
    read_reg(REG_ID, id, 1'b0);
    if (id[31:8] != ID_BASE[31:8] || id[7:0] < 8'd6 || id[7:0] > 8'd10)
      fail($sformatf("ID reads %h", id));
    else
      nodes = int'(id[7:0]);
    words = nodes * (nodes + 1) / 2 + 7 * nodes + 21;
  endtask

  // timer
  task automatic set_command(input logic [1:0] command);
    if (command != command_shadow)
      write_reg(REG_COMMAND, {30'd0, command}, 1'b0);
  endtask

  // written early in a period, so the core takes it before the next boundary
  task automatic start_timer();
    longint issued;
    longint boundary;
    wait_phase(3, 40);
    issued = cycle;
    write_reg(REG_CTRL, CTRL_START, 1'b0);
    boundary = next_boundary(issued);
    if (cycle >= boundary)
      fail("start write crossed a step boundary");
    run_from = boundary;
    run_until = -1;
  endtask

  task automatic stop_timer();
    longint issued;
    longint boundary;
    wait_phase(3, 40);
    issued = cycle;
    write_reg(REG_CTRL, CTRL_STOP, 1'b0);
    boundary = next_boundary(issued);
    if (cycle >= boundary)
      fail("stop write crossed a step boundary");
    run_until = boundary;
  endtask

  task automatic wait_stopped();
    logic [31:0] data;
    for (int i = 0; i < 400; i++) begin
      read_reg(REG_STATUS, data, 1'b0);
      if (data[STOPPED])
        return;
    end
    fail("timer never showed stopped");
  endtask

  // waits until every launched step has given its burst
  task automatic drain();
    longint limit;
    limit = cycle + 3 * PERIOD;
    while ((building || records.size() > 0 || burst_pos != 0 || dac_valid === 1'b1) && cycle < limit)
      @(core_tick);
    if (records.size() > 0 || building)
      fail($sformatf("%0d launched steps without a burst", records.size()));
  endtask

  // source beats
  task automatic send_beat(input int tile, input logic [71:0] data);
    if (core_tick_time != $realtime)
      @(core_tick);
    src_valid <= 1'b1;
    src_tile <= 4'(tile);
    src_data <= data;
    do
      @(core_tick);
    while (!(rst_n && src_ready_edge === 1'b1));
    src_valid <= 1'b0;
  endtask

  // a beat on exactly one edge, taken or not
  task automatic offer_beat_at(input longint target, input int tile, input logic [71:0] data);
    wait_cycle(target - 1);
    src_valid <= 1'b1;
    src_tile <= 4'(tile);
    src_data <= data;
    @(core_tick);
    if (src_ready_edge !== 1'b1)
      fail($sformatf("src_ready low at cycle %0d, beat for tile %0d not taken", cycle, tile));
    src_valid <= 1'b0;
  endtask

  function automatic logic [71:0] crafted_sample(int step, int tile, int salt);
    logic [23:0] first;
    logic [23:0] second;
    first = {4'(salt), 8'(step), 4'(tile), 8'h5A};
    second = ~{8'(step), 4'(tile), 4'(salt), 8'hC3};
    return {first, second, 24'(step * 16 + tile)};
  endfunction

  task automatic send_crafted_samples(input int step, input int salt);
    for (int t = 0; t < TILES; t++)
      send_beat(t, crafted_sample(step, t, salt));
  endtask

  // configuration
  task automatic load_crafted();
    write_reg(REG_CFG_BEGIN, 32'h3, 1'b0);
    for (int i = 0; i < row_words(); i++)
      if (crafted_word(i % words, 0) == crafted_word(i % words, 1))
        write_reg(REG_CFG_PUSH_BOTH, {14'd0, crafted_word(i % words, 0)}, 1'b0);
      else begin
        write_reg(REG_CFG_PUSH0, {14'd0, crafted_word(i % words, 0)}, 1'b0);
        write_reg(REG_CFG_PUSH1, {14'd0, crafted_word(i % words, 1)}, 1'b0);
      end
    check_counts(row_words(), row_words());
    check_status(status_word(1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0));
  endtask

  task automatic load_case_row(input int row);
    for (int i = 0; i < row_words(); i++)
      write_reg(row == 0 ? REG_CFG_PUSH0 : REG_CFG_PUSH1, {14'd0, case_config[row * row_words() + i]}, 1'b0);
  endtask

  // words equal in both rows go in one push
  task automatic load_case_both();
    logic [17:0] first;
    logic [17:0] second;
    write_reg(REG_CFG_BEGIN, 32'h3, 1'b0);
    for (int i = 0; i < row_words(); i++) begin
      first = case_config[i];
      second = case_config[row_words() + i];
      if (first == second)
        write_reg(REG_CFG_PUSH_BOTH, {14'd0, first}, 1'b0);
      else begin
        write_reg(REG_CFG_PUSH0, {14'd0, first}, 1'b0);
        write_reg(REG_CFG_PUSH1, {14'd0, second}, 1'b0);
      end
    end
    check_counts(row_words(), row_words());
    check_status(status_word(1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0));
  endtask

  function automatic void check_case_size();
    if (int'(case_meta[1]) != nodes || int'(case_meta[2]) != words)
      fail($sformatf("case holds NODES %0d and W %0d, the cluster %0d and %0d",
                     case_meta[1], case_meta[2], nodes, words));
  endfunction

  // case steps: gate_state stands at the pins only at the boundary edge, sources follow
  // each boundary, and COMMAND is written after the launch that precedes its step
  task automatic drive_case_inputs(input int count, input longint first);
    for (int n = 0; n < count; n++) begin
      longint launch;
      launch = first + longint'(n) * PERIOD;
      wait_cycle(launch - 1);
      gate_state <= case_gate(n);
      @(core_tick);
      gate_state <= ~case_gate(n);
      if (n + 1 < count) begin
        wait_cycle(launch + 12);
        for (int t = 0; t < TILES; t++)
          send_beat(t, case_sample(n + 1, t));
      end
    end
  endtask

  task automatic run_case(input int count);
    longint first;
    check_kind = CHECK_CASE;
    case_next = 0;
    for (int t = 0; t < TILES; t++)
      send_beat(t, case_sample(0, t));
    set_command(case_command(0));
    start_timer();
    first = run_from;
    fork
      drive_case_inputs(count, first);
    join_none
    for (int n = 0; n < count; n++) begin
      while (cycle < first + longint'(n) * PERIOD + 3)
        @(apb_tick);
      if (n + 1 == count) begin
        write_reg(REG_CTRL, CTRL_STOP, 1'b0);
        run_until = next_boundary(first + longint'(n) * PERIOD);
      end else
        set_command(case_command(n + 1));
      if (cycle >= first + longint'(n + 1) * PERIOD)
        fail($sformatf("APB writes of step %0d crossed the next boundary", n));
    end
    drain();
    check_kind = CHECK_CRAFTED;
  endtask

  // workload
  task automatic test_workload();
    int clears;
    int holds;
    read_case("workload");
    init();
    check_case_size();
    load_case_both();
    clears = 0;
    holds = 0;
    for (int k = 0; k < case_steps; k++) begin
      if (case_command(k) == 2'd1)
        clears++;
      if (case_command(k)[1])
        holds++;
    end
    run_case(case_steps);
    if (step_cycles == 0)
      fail("no interval between consecutive DAC headers was seen");
    $display("workload: %0d steps with %0d clear and %0d hold, header at most %0d cycles after its boundary",
             case_steps, clears, holds, latency_max);
    $display("FIGURE step_cycles %0d", step_cycles);
  endtask

  // core reset against a configuration push
  task automatic reset_in_push(input int delay, input int edges, input int target, input logic first_push);
    logic [11:0] address;
    logic [31:0] data;
    logic error;
    int base;
    int row0;
    int row1;
    address = target == 0 ? REG_CFG_PUSH0 : target == 1 ? REG_CFG_PUSH1 : REG_CFG_PUSH_BOTH;
    base = setups;
    fork
      apb_transfer(1'b1, address, {14'd0, 18'(delay * 977 + edges)}, data, error);
      begin
        wait (setups > base);
        repeat (delay)
          @(core_tick);
        #(clk_ns * 0.3);
        pulse_core_reset(edges);
      end
    join
    if (last_aborted)
      fail($sformatf("push cut by a core reset %0d cycles in did not end", delay));

    // first access after the reset
    row0 = 0;
    row1 = 0;
    if (first_push) begin
      apb_transfer(1'b1, REG_CFG_PUSH_BOTH, 32'h2AAAA, data, error);
      if (!error) begin
        row0 = 1;
        row1 = 1;
      end
    end else begin
      apb_transfer(1'b0, REG_CFG_COUNT, '0, data, error);
      if (!error && data != 32'd0)
        fail($sformatf("CFG_COUNT %h in the first read after a core reset %0d cycles into a push", data, delay));
    end

    wait_core_ready();
    check_reg(REG_STATUS, status_word(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0), 32'hFFFF_FFFF);
    read_reg(REG_CFG_COUNT, data, 1'b0);
    if (data !== {16'(row1), 16'(row0)})
      fail($sformatf("CFG_COUNT %h after a %0d-cycle core reset %0d cycles into a push to %s, expected %h",
                     data, edges, delay, register_name(address), {16'(row1), 16'(row0)}));
    write_reg(REG_CFG_PUSH0, 32'h1_5555, 1'b0);
    check_counts(int'(data[15:0]) + 1, int'(data[31:16]));
  endtask

  task automatic test_core_reset();
    longint began;
    int span;
    read_case("short");
    init();
    check_case_size();

    // push duration sets the sweep
    write_reg(REG_CFG_BEGIN, 32'h3, 1'b0);
    began = cycle;
    write_reg(REG_CFG_PUSH0, 32'h0_0155, 1'b0);
    span = int'(cycle - began) + 8;
    $display("core_reset: a push takes %0d cycles, resets swept over %0d", span - 8, span);
    for (int pass = 0; pass < 2; pass++)
      for (int d = 0; d < span; d++)
        reset_in_push(d, pass == 0 ? 3 + d % 4 : 1, d % 3, 1'(d % 2));

    // a push in the first APB cycles after rst_n rises, with no transfer in flight
    for (int k = 0; k < 16; k++) begin
      logic [31:0] data;
      logic error;
      core_reset(k % 2 ? 1 : 6);
      repeat (k / 2)
        @(apb_tick);
      apb_transfer(1'b1, REG_CFG_PUSH_BOTH, 32'h0_0707, data, error);
      wait_core_ready();
      read_reg(REG_CFG_COUNT, data, 1'b0);
      if (data !== (error ? 32'h0 : 32'h0001_0001))
        fail($sformatf("push %0d APB cycles after a %0d-cycle core reset: PSLVERR %b, then CFG_COUNT %h",
                       k / 2, k % 2 ? 1 : 6, error, data));
    end

    // start refused until both rows are loaded again
    write_reg(REG_CTRL, CTRL_START, 1'b1);
    check_reg(REG_STATUS, status_word(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0), 32'hFFFF_FFFF);
    write_reg(REG_CFG_BEGIN, 32'h3, 1'b0);
    load_case_row(0);
    write_reg(REG_CTRL, CTRL_START, 1'b1);
    check_status(status_word(1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0));
    load_case_row(1);
    check_counts(row_words(), row_words());
    check_status(status_word(1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0));
    run_case(case_steps);

    // a one-cycle reset at a burst's header clears the loaded rows
    check_kind = CHECK_FORM;
    start_timer();
    while (burst_pos != 1)
      @(core_tick);
    #(clk_ns * 0.3);
    pulse_core_reset(1);
    wait_core_ready();
    check_reg(REG_STATUS, status_word(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0), 32'hFFFF_FFFF);
    check_counts(0, 0);
    write_reg(REG_CTRL, CTRL_START, 1'b1);
    repeat (2 * PERIOD)
      @(core_tick);
    check_reg(REG_STATUS, status_word(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0), 32'hFFFF_FFFF);
  endtask

  // stop, then configure
  task automatic test_stop_config();
    logic [31:0] data;
    longint issued;
    longint boundary;
    longint seen;
    init();
    load_crafted();
    send_crafted_samples(0, 1);

    // a stop cancels a pending start
    wait_phase(3, 20);
    issued = cycle;
    write_reg(REG_CTRL, CTRL_START, 1'b0);
    check_status(status_word(1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0));
    check_reg(REG_CTRL, CTRL_START, 32'h3);
    write_reg(REG_CTRL, CTRL_STOP, 1'b0);
    check_status(status_word(1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0));
    check_reg(REG_CTRL, 32'h0, 32'h3);
    if (cycle >= next_boundary(issued))
      fail("start and stop writes crossed a boundary");
    repeat (2 * PERIOD)
      @(core_tick);
    check_status(status_word(1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0));

    // run, with a start while running
    start_timer();
    while (cycle < run_from + PERIOD + 3)
      @(apb_tick);
    write_reg(REG_CTRL, CTRL_START, 1'b0);
    check_status(status_word(1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0));
    send_crafted_samples(2, 2);

    // stop, then configure at once
    wait_phase(10, 14);
    issued = cycle;
    boundary = next_boundary(issued);
    write_reg(REG_CTRL, CTRL_STOP, 1'b0);
    run_until = boundary;
    write_reg(REG_CFG_BEGIN, 32'h3, 1'b1);
    write_reg(REG_CFG_PUSH_BOTH, 32'h0_1234, 1'b1);
    write_reg(REG_CFG_PUSH0, 32'h0_1234, 1'b1);
    write_reg(REG_CFG_PUSH1, 32'h0_1234, 1'b1);
    check_status(status_word(1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1));
    check_reg(REG_CTRL, CTRL_STOP, 32'h3);
    check_counts(row_words(), row_words());
    if (cycle >= boundary)
      fail("stop and refused writes crossed a boundary");

    // poll until stopped
    seen = -1;
    for (int i = 0; i < 200 && seen < 0; i++) begin
      read_reg(REG_STATUS, data, 1'b0);
      if (data[STOPPED]) begin
        seen = cycle;
        if (cycle < boundary)
          fail($sformatf("STATUS showed stopped at cycle %0d, the stop's boundary is %0d", cycle, boundary));
        if (data[RUNNING] || data[STOP_PENDING] || data[START_PENDING] || !data[LOADED0] || !data[LOADED1])
          fail($sformatf("STATUS %h once stopped", data));
        if (int'(data[31:16]) != int'(step_number) - 1)
          fail($sformatf("STATUS step number %0d, last launched %0d", data[31:16], int'(step_number) - 1));
      end
    end
    if (seen < 0)
      fail("timer never showed stopped");
    check_reg(REG_CTRL, 32'h0, 32'h3);

    // now the load is taken
    write_reg(REG_CFG_BEGIN, 32'h3, 1'b0);
    check_counts(0, 0);
    check_status(status_word(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0));
    for (int i = 0; i < 5; i++)
      write_reg(i % 2 ? REG_CFG_PUSH_BOTH : REG_CFG_PUSH1, {14'd0, crafted_word(i, 0)}, 1'b0);
    check_counts(2, 5);
    write_reg(REG_CTRL, CTRL_START, 1'b1);
    check_reg(REG_STATUS, {16'(last_number), 16'(status_word(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0))}, 32'hFFFF_FFFF);
  endtask

  // APB-side accesses: the documented result with no wait state
  task automatic check_local_accesses(input string when);
    logic [31:0] data;
    logic error;
    logic [11:0] address [6];
    logic [31:0] wdata [6];
    logic write [6];
    address = '{REG_ID, 12'h003, 12'h030, 12'hA48, REG_STATUS, REG_COMMAND};
    write = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1};
    wdata = '{32'h0, 32'h0, 32'h0, 32'h5, 32'h0, 32'h7};
    foreach (address[i]) begin
      apb_transfer(write[i], address[i], wdata[i], data, error);
      if (error !== (i > 1) || (i <= 1 && data !== ID_BASE + 32'(nodes)) || last_waits != 0)
        fail($sformatf("%s of %s %s: PSLVERR %b, data %h, %0d wait states", write[i] ? "write" : "read",
                       register_name(address[i]), when, error, data, last_waits));
    end
  endtask

  // core reset with reads and a start
  task automatic test_reset_reads();
    logic [31:0] data;
    logic error;
    int base;
    logic [11:0] core_registers [11];
    core_registers = '{REG_CTRL, REG_STATUS, REG_COMMAND, REG_CFG_BEGIN, REG_CFG_PUSH0, REG_CFG_PUSH1,
                       REG_CFG_PUSH_BOTH, REG_CFG_COUNT, REG_CFG_RB0, REG_CFG_RB1, REG_FLAGS};
    init();
    write_reg(REG_CFG_BEGIN, 32'h3, 1'b0);

    // a read in flight when a short or a longer reset begins
    for (int d = 0; d < 40; d++) begin
      write_reg(REG_CFG_PUSH_BOTH, 32'(d), 1'b0);
      base = setups;
      fork
        apb_transfer(1'b0, REG_CFG_COUNT, '0, data, error);
        begin
          wait (setups > base);
          repeat (d)
            @(core_tick);
          #(clk_ns * 0.3);
          pulse_core_reset(d % 2 ? 1 : 10);
        end
      join
      if (!error && data !== 32'h0001_0001)
        fail($sformatf("CFG_COUNT read cut by a core reset %0d cycles in returned %h", d, data));
      wait_core_ready();
      check_counts(0, 0);
    end

    // a long reset that cuts a read; the APB side answers at once while it waits for the core
    write_reg(REG_COMMAND, 32'h2, 1'b0);
    write_reg(REG_CFG_PUSH_BOTH, 32'h3_0303, 1'b0);
    base = setups;
    fork
      begin
        wait (setups > base);
        repeat (2)
          @(apb_tick);
        #(pclk_ns * 0.3);
        pulse_core_reset(1500);
      end
      begin
        apb_transfer(1'b0, REG_CFG_COUNT, '0, data, error);
        if (error !== 1'b1)
          fail($sformatf("read of CFG_COUNT cut by a core reset: PSLVERR %b, data %h", error, data));
        check_local_accesses("in a core reset that cut a read");
        repeat (6)
          @(apb_tick);
        foreach (core_registers[i]) begin
          apb_transfer(1'b0, core_registers[i], '0, data, error);
          if (error !== 1'b1 || last_waits != 0)
            fail($sformatf("read of %s in core reset: PSLVERR %b after %0d wait states",
                           register_name(core_registers[i]), error, last_waits));
        end
        foreach (core_registers[i]) begin
          apb_transfer(1'b1, core_registers[i], core_registers[i] == REG_CTRL ? CTRL_START : 32'h1, data, error);
          if (error !== 1'b1 || last_waits != 0)
            fail($sformatf("write to %s in core reset: PSLVERR %b after %0d wait states",
                           register_name(core_registers[i]), error, last_waits));
        end
        write_reg(REG_CTRL, CTRL_START, 1'b1);
        check_local_accesses("in a core reset");
        if (!rst_n)
          repeat (20)
            @(apb_tick);
        if (rst_n)
          fail("the long core reset ended before its accesses did");
      end
    join

    // the start has no effect
    wait_core_ready();
    check_reg(REG_STATUS, status_word(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0), 32'hFFFF_FFFF);
    check_reg(REG_CTRL, 32'h0, 32'h3);
    check_reg(REG_COMMAND, 32'h0, 32'h3);
    check_reg(REG_FLAGS, 32'h0, 32'hFF);
    check_counts(0, 0);
    repeat (2 * PERIOD + 20)
      @(core_tick);
    check_reg(REG_STATUS, status_word(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0), 32'hFFFF_FFFF);
  endtask

  // APB reset
  task automatic test_apb_reset();
    logic [31:0] data;
    logic error;
    int base;
    int pushed;
    init();

    // a push cut by an APB reset is performed or not, and the count tells which
    write_reg(REG_CFG_BEGIN, 32'h3, 1'b0);
    pushed = 0;
    for (int d = 0; d < 24; d++) begin
      base = setups;
      fork
        apb_transfer(1'b1, REG_CFG_PUSH_BOTH, {14'd0, crafted_word(pushed % words, 0)}, data, error);
        begin
          wait (setups > base);
          #(real'(d) * pclk_ns * 0.37 + 0.1);
          presetn = 1'b0;
          repeat (2 + d % 3)
            @(apb_tick);
          presetn <= 1'b1;
        end
      join
      read_reg(REG_CFG_COUNT, data, 1'b0);
      if (data[15:0] != data[31:16] || (int'(data[15:0]) != pushed && int'(data[15:0]) != pushed + 1))
        fail($sformatf("CFG_COUNT %h after an APB reset cut push %0d", data, pushed));
      pushed = int'(data[15:0]);
    end
    for (int i = pushed; i < row_words(); i++)
      write_reg(REG_CFG_PUSH_BOTH, {14'd0, crafted_word(i % words, 0)}, 1'b0);
    check_counts(row_words(), row_words());

    // an access waiting when presetn rises is served
    for (int k = 0; k < 3; k++) begin
      logic [11:0] address;
      logic [31:0] value;
      address = k == 0 ? REG_ID : k == 1 ? REG_STATUS : REG_CFG_COUNT;
      value = k == 0 ? ID_BASE + 32'(nodes) : k == 1 ? status_word(1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0)
              : {16'(row_words()), 16'(row_words())};
      base = setups;
      fork
        apb_transfer(1'b0, REG_STATUS, '0, data, error);
        begin
          wait (setups > base);
          #(pclk_ns * (1.3 + k));
          presetn = 1'b0;
        end
      join
      @(apb_tick);
      apb_psel <= 1'b1;
      apb_penable <= 1'b1;
      apb_pwrite <= 1'b0;
      apb_paddr <= address;
      repeat (3)
        @(apb_tick);
      presetn <= 1'b1;
      error = 1'b1;
      for (int i = 0; i < 400; i++) begin
        @(apb_tick);
        if (presetn && pready_edge === 1'b1) begin
          data = prdata_edge;
          error = pslverr_edge;
          break;
        end
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      if (error !== 1'b0 || (data & 32'h0000_FFFF) !== (value & 32'h0000_FFFF))
        fail($sformatf("access to %s waiting across presetn: PSLVERR %b, data %h", register_name(address), error, data));
    end

    // an access in the first cycle after presetn rises
    apb_reset(3);
    check_reg(REG_CFG_COUNT, {16'(row_words()), 16'(row_words())}, 32'hFFFF_FFFF);

    // reads cut by an APB reset at fine steps over the handshake
    for (int d = 0; d < 32; d++) begin
      base = setups;
      fork
        apb_transfer(1'b0, REG_CFG_COUNT, '0, data, error);
        begin
          wait (setups > base);
          #(pclk_ns * (0.9 + 0.05 * d));
          presetn = 1'b0;
          repeat (2)
            @(apb_tick);
          presetn <= 1'b1;
        end
      join
      check_reg(REG_CFG_COUNT, {16'(row_words()), 16'(row_words())}, 32'hFFFF_FFFF);
    end

    // steps go on through APB resets
    send_crafted_samples(0, 1);
    start_timer();
    for (int k = 0; k < 6; k++) begin
      while (cycle < run_from + longint'(k) * PERIOD + 20 + 17 * k)
        @(apb_tick);
      base = setups;
      fork
        apb_transfer(1'b1, k % 2 ? REG_FLAGS : REG_CTRL, k % 2 ? 32'hFF : CTRL_START, data, error);
        begin
          wait (setups > base);
          #(pclk_ns * (0.6 + 0.45 * k));
          presetn = 1'b0;
          repeat (k == 3 ? 40 : 2)
            @(apb_tick);
          presetn <= 1'b1;
        end
      join
      check_status(status_word(1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0));
      if (k == 2)
        send_crafted_samples(3, 2);
    end
    stop_timer();
    drain();
    wait_stopped();
    if (step_cycles != PERIOD)
      fail($sformatf("DAC headers up to %0d cycles apart through APB resets", step_cycles));
  endtask

  // start against configuration
  task automatic test_start_recheck();
    longint issued;
    init();
    load_crafted();
    send_crafted_samples(0, 1);

    // with a start pending the timer is not stopped, so a load cannot begin
    wait_phase(3, 10);
    issued = cycle;
    write_reg(REG_CTRL, CTRL_START, 1'b0);
    write_reg(REG_CFG_BEGIN, 32'h2, 1'b1);
    write_reg(REG_CFG_PUSH1, 32'h0_0042, 1'b1);
    check_status(status_word(1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0));
    if (cycle >= next_boundary(issued))
      fail("start and load writes crossed a boundary");
    run_from = next_boundary(issued);
    while (cycle < run_from + 5)
      @(apb_tick);
    check_status(status_word(1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0));
    check_counts(row_words(), row_words());
    stop_timer();
    drain();
    wait_stopped();

    // a push after a completed load
    write_reg(REG_CFG_PUSH0, {14'd0, crafted_word(0, 0)}, 1'b0);
    check_counts(row_words() + 1, row_words());
    check_status(status_word(1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0));
    write_reg(REG_CTRL, CTRL_START, 1'b1);
    check_status(status_word(1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0));
    check_reg(REG_CTRL, 32'h0, 32'h3);
    repeat (PERIOD + 20)
      @(core_tick);
    check_status(status_word(1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0));
    write_reg(REG_CFG_BEGIN, 32'h1, 1'b0);
    check_counts(0, row_words());
    write_reg(REG_CTRL, CTRL_START, 1'b1);
    check_status(status_word(1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0));
  endtask

  // core reset in a DAC burst
  task automatic cut_burst(input int word, input int edges);
    while (!(last_number >= 1 && burst_pos == word))
      @(core_tick);
    #(clk_ns * 0.3);
    pulse_core_reset(edges);
    wait_core_ready();
    check_reg(REG_STATUS, status_word(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0), 32'hFFFF_FFFF);
    check_reg(REG_FLAGS, 32'h0, 32'hFF);
    write_reg(REG_CTRL, CTRL_START, 1'b1);
  endtask

  task automatic test_dac_cut();
    logic [31:0] data;
    init();
    harsh = 1'b1;
    load_crafted();
    for (int t = 0; t < TILES; t++)
      send_beat(t, {t % 2 ? 4'h5 : 4'hB, 20'(t * 4099 + 17), t % 4 < 2 ? 4'h6 : 4'hA, 20'(t * 77), 24'(t)});
    start_timer();
    while (last_number < 0)
      @(core_tick);
    check_reg(REG_FLAGS, 32'h03, 32'hFF);
    write_reg(REG_FLAGS, 32'h02, 1'b0);
    read_reg(REG_FLAGS, data, 1'b0);
    if (last_number == 0 && data[7:0] !== 8'h01)
      fail($sformatf("FLAGS %h after clearing bit 1 of 03", data));
    cut_burst(17, 3);

    harsh = 1'b0;
    load_crafted();
    for (int t = 0; t < TILES; t += 3)
      send_beat(t, crafted_sample(1, t, 2));
    start_timer();
    while (cycle < run_from + PERIOD + 3)
      @(apb_tick);
    stop_timer();
    drain();
    wait_stopped();
  endtask

  // source beats at the cut-off edges
  task automatic test_sources();
    longint first;
    presetn = 1'b1;
    #0.05;
    presetn = 1'b0;
    rst_n = 1'b0;
    repeat (4)
      @(apb_tick);
    presetn <= 1'b1;
    repeat (6)
      @(core_tick);
    rst_n <= 1'b1;

    // a beat at the first edge with rst_n high is not taken, a later one is
    src_valid <= 1'b1;
    src_tile <= 4'd5;
    src_data <= crafted_sample(99, 5, 1);
    @(core_tick);
    src_valid <= 1'b0;
    wait_src_ready();
    send_beat(9, crafted_sample(99, 9, 2));
    read_nodes();
    load_crafted();

    start_timer();
    first = run_from;
    fork
      begin
        while (cycle < first + 9 * PERIOD + 3)
          @(apb_tick);
        write_reg(REG_CTRL, CTRL_STOP, 1'b0);
        run_until = first + 10 * PERIOD;
      end
      for (int k = 1; k <= 8; k++) begin
        longint launch;
        int row;
        int late;
        launch = first + longint'(k) * PERIOD;
        row = ((k - 1) / 2) % 2;
        late = (k % 2 == 0) ? 1 : 0;
        for (int c = 0; c < COLUMNS; c++)
          offer_beat_at(launch + c + late, COLUMNS * row + c, crafted_sample(k, COLUMNS * row + c, 3 + late));
        if (late == 0)
          offer_beat_at(launch + COLUMNS + 1, COLUMNS * (1 - row) + COLUMNS - 1,
                        crafted_sample(k, COLUMNS * (1 - row) + COLUMNS - 1, 7));
        wait_cycle(launch + 60);
        for (int c = 0; c < COLUMNS; c++)
          send_beat(COLUMNS * (1 - row) + c, crafted_sample(k, COLUMNS * (1 - row) + c, 5));
      end
    join
    drain();

    // beats offered straight through a core reset
    start_timer();
    while (cycle < run_from + 40)
      @(core_tick);
    fork
      begin
        for (int i = 0; i < 60; i++) begin
          src_valid <= 1'b1;
          src_tile <= 4'(i);
          src_data <= crafted_sample(50, i % TILES, 6);
          @(core_tick);
        end
        src_valid <= 1'b0;
      end
      core_reset(5);
    join
    wait_core_ready();
    check_reg(REG_STATUS, status_word(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0), 32'hFFFF_FFFF);
  endtask

  // configuration read-back
  function automatic logic [17:0] pattern(int index, int salt);
    return {2'(salt), 16'(index * 37 + salt * 4099)};
  endfunction

  task automatic test_readback();
    int total;
    init();
    total = row_words();

    write_reg(REG_CFG_BEGIN, 32'h3, 1'b0);
    for (int i = 0; i < total; i++) begin
      write_reg(REG_CFG_PUSH_BOTH, {14'd0, pattern(i, 0)}, 1'b0);
      if (i % words == 0)
        check_counts(i + 1, i + 1);
    end
    check_counts(total, total);
    check_status(status_word(1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0));

    // row 0 again returns the first pass in push order
    write_reg(REG_CFG_BEGIN, 32'h1, 1'b0);
    check_counts(0, total);
    check_status(status_word(1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0));
    for (int i = 0; i < total; i++) begin
      write_reg(REG_CFG_PUSH0, {14'd0, pattern(i, 1)}, 1'b0);
      check_reg(REG_CFG_RB0, {14'd0, pattern(i, 0)}, 32'h0003_FFFF);
    end
    check_counts(total, total);
    check_status(status_word(1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0));

    // row 1 alone leaves row 0's read-back
    write_reg(REG_CFG_BEGIN, 32'h2, 1'b0);
    for (int i = 0; i < 24; i++) begin
      write_reg(REG_CFG_PUSH1, {14'd0, pattern(i, 2)}, 1'b0);
      check_reg(REG_CFG_RB1, {14'd0, pattern(i, 0)}, 32'h0003_FFFF);
      check_reg(REG_CFG_RB0, {14'd0, pattern(total - 1, 0)}, 32'h0003_FFFF);
    end

    // both rows, past a full row
    for (int i = 0; i < 24; i++) begin
      write_reg(REG_CFG_PUSH_BOTH, {14'd0, pattern(i, 3)}, 1'b0);
      check_reg(REG_CFG_RB0, {14'd0, pattern(i, 1)}, 32'h0003_FFFF);
      check_reg(REG_CFG_RB1, {14'd0, pattern(24 + i, 0)}, 32'h0003_FFFF);
    end
    check_counts(total + 24, 48);
    check_status(status_word(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0));
  endtask

  // register errors and commands
  task automatic test_errors();
    logic [31:0] data;
    logic [11:0] unmapped [12];
    logic [11:0] read_only [5];
    logic [11:0] write_only [4];
    unmapped = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400,
                 12'h7FC, 12'h800, 12'hFFF};
    read_only = '{REG_ID, REG_STATUS, REG_CFG_COUNT, REG_CFG_RB0, REG_CFG_RB1};
    write_only = '{REG_CFG_BEGIN, REG_CFG_PUSH0, REG_CFG_PUSH1, REG_CFG_PUSH_BOTH};
    init();

    // ID, with bits 1:0 ignored
    for (int i = 0; i < 4; i++)
      check_reg(12'(i), ID_BASE + 32'(nodes), 32'hFFFF_FFFF);

    // after reset
    check_reg(REG_STATUS, status_word(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0), 32'hFFFF_FFFF);
    check_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF);
    check_reg(REG_COMMAND, 32'h0, 32'h3);
    check_reg(REG_FLAGS, 32'h0, 32'hFF);
    check_counts(0, 0);

    // write-only registers read 0
    foreach (write_only[i])
      check_reg(write_only[i], 32'h0, 32'hFFFF_FFFF);
    check_counts(0, 0);

    // COMMAND
    write_reg(REG_COMMAND, 32'h2, 1'b0);
    check_reg(REG_COMMAND, 32'h2, 32'h3);
    write_reg(REG_COMMAND, 32'h3, 1'b1);
    check_reg(REG_COMMAND, 32'h2, 32'h3);
    write_reg(REG_COMMAND, 32'h1, 1'b0);
    check_reg(REG_COMMAND, 32'h1, 32'h3);
    write_reg(REG_COMMAND, 32'h0, 1'b0);
    check_reg(REG_COMMAND, 32'h0, 32'h3);

    // unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      read_reg(unmapped[i], data, 1'b1);
      write_reg(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    foreach (read_only[i])
      write_reg(read_only[i], 32'hFFFF_FFFF, 1'b1);
    check_reg(REG_ID, ID_BASE + 32'(nodes), 32'hFFFF_FFFF);
    check_reg(REG_STATUS, status_word(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0), 32'hFFFF_FFFF);
    check_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF);
    check_reg(REG_COMMAND, 32'h0, 32'h3);
    check_counts(0, 0);

    // a stop while stopped launches nothing
    write_reg(REG_CTRL, CTRL_STOP, 1'b0);
    repeat (PERIOD + 10)
      @(core_tick);
    check_reg(REG_STATUS, status_word(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0), 32'hFFFF_FFFF);

    // start refused while a row is not loaded
    write_reg(REG_CTRL, CTRL_START, 1'b1);
    write_reg(REG_CFG_BEGIN, 32'h3, 1'b0);
    for (int i = 0; i < row_words() - 1; i++)
      write_reg(REG_CFG_PUSH_BOTH, {14'd0, crafted_word(i % words, 0)}, 1'b0);
    write_reg(REG_CTRL, CTRL_START, 1'b1);
    write_reg(REG_CFG_PUSH0, {14'd0, crafted_word(words - 1, 0)}, 1'b0);
    check_status(status_word(1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0));
    write_reg(REG_CTRL, CTRL_START, 1'b1);
    check_reg(REG_CTRL, 32'h0, 32'h3);
    write_reg(REG_CFG_PUSH1, {14'd0, crafted_word(words - 1, 0)}, 1'b0);
    check_status(status_word(1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0));
    check_counts(row_words(), row_words());

    // clear once, then hold, then step
    send_crafted_samples(0, 1);
    set_command(2'd1);
    start_timer();
    for (int k = 0; k < 5; k++) begin
      while (cycle < run_from + longint'(k) * PERIOD + 3)
        @(apb_tick);
      send_crafted_samples(k + 1, 2);
      if (k == 0)
        check_reg(REG_COMMAND, 32'h0, 32'h3);
      if (k == 0)
        set_command(2'd2);
      if (k == 2) begin
        set_command(2'd0);
        write_reg(REG_CTRL, CTRL_START, 1'b0);
        check_status(status_word(1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0));
      end
      if (k == 4) begin
        write_reg(REG_CTRL, CTRL_STOP, 1'b0);
        run_until = next_boundary(cycle);
      end
      if (cycle >= run_from + longint'(k + 1) * PERIOD)
        fail($sformatf("writes of step %0d crossed the next boundary", k));
    end
    drain();
    wait_stopped();
    check_reg(REG_STATUS, {16'(last_number), 16'h0}, 32'hFFFF_0000);

    // FLAGS, written one to clear
    check_reg(REG_FLAGS, 32'h30, 32'hFF);
    write_reg(REG_FLAGS, 32'h10, 1'b0);
    check_reg(REG_FLAGS, 32'h20, 32'hFF);
    write_reg(REG_FLAGS, 32'h0, 1'b0);
    check_reg(REG_FLAGS, 32'h20, 32'hFF);
    write_reg(REG_FLAGS, 32'hFF, 1'b0);
    check_reg(REG_FLAGS, 32'h0, 32'hFF);
    check_local_accesses("with the core idle");

    // a long run across the wrap of the beats' step byte, with a STATUS read near each boundary
    start_timer();
    for (int k = 1; k < 259; k++) begin
      wait_cycle(run_from + longint'(k) * PERIOD - 1 - k % 32);
      check_status_step();
    end
    while (cycle < run_from + 259 * PERIOD + 3)
      @(apb_tick);
    stop_timer();
    drain();
    wait_stopped();
    if (last_number < 260)
      fail($sformatf("the long run ended at step %0d", last_number));
    check_reg(REG_STATUS, {16'(last_number), 16'h0}, 32'hFFFF_0000);
  endtask

  // random accesses against random core and APB resets
  // the model holds every register state that the outcomes so far allow
  typedef struct packed {
    logic [1:0] command;
    logic [15:0] count0;
    logic [15:0] count1;
    logic rb0_zero;
    logic rb1_zero;
  } regs_t;

  localparam regs_t REGS_RESET = '{command: 2'd0, count0: 16'd0, count1: 16'd0, rb0_zero: 1'b1, rb1_zero: 1'b1};

  regs_t model [$] = '{REGS_RESET};
  regs_t model_before [$] = '{REGS_RESET};
  logic stress_done = 1'b0;
  int stress_checked = 0;
  int stress_cut = 0;
  int stress_refused = 0;
  int stress_aborted = 0;

  function automatic void model_core_reset();
    model_before = model;
    model.delete();
    model.push_back(REGS_RESET);
  endfunction

  function automatic regs_t model_apply(regs_t r, logic [11:0] address, logic [31:0] wdata);
    case (address)
      REG_COMMAND:
        if (wdata[1:0] != 2'd3)
          r.command = wdata[1:0];
      REG_CFG_BEGIN: begin
        if (wdata[0])
          r.count0 = '0;
        if (wdata[1])
          r.count1 = '0;
      end
      REG_CFG_PUSH0: begin
        r.count0 = r.count0 + 16'd1;
        r.rb0_zero = 1'b0;
      end
      REG_CFG_PUSH1: begin
        r.count1 = r.count1 + 16'd1;
        r.rb1_zero = 1'b0;
      end
      REG_CFG_PUSH_BOTH: begin
        r.count0 = r.count0 + 16'd1;
        r.count1 = r.count1 + 16'd1;
        r.rb0_zero = 1'b0;
        r.rb1_zero = 1'b0;
      end
      default: ;
    endcase
    return r;
  endfunction

  // a write performed between least and most times
  function automatic void model_write(logic [11:0] address, logic [31:0] wdata, int least, int most);
    regs_t next [$];
    regs_t r;
    logic known;
    foreach (model[i]) begin
      r = model[i];
      for (int k = 0; k <= most; k++) begin
        known = 1'b0;
        foreach (next[j])
          known = known || next[j] == r;
        if (k >= least && !known)
          next.push_back(r);
        r = model_apply(r, address, wdata);
      end
    end
    model = next;
  endfunction

  function automatic logic [31:0] model_value(regs_t r, logic [11:0] address, output logic [31:0] mask);
    mask = 32'hFFFF_FFFF;
    case (address)
      REG_STATUS:
        return status_word(1'b0, 1'b1, r.count0 == 16'(row_words()), r.count1 == 16'(row_words()), 1'b0, 1'b0);
      REG_COMMAND:
        return {30'd0, r.command};
      REG_CFG_COUNT:
        return {r.count1, r.count0};
      REG_CFG_RB0: begin
        mask = r.rb0_zero ? 32'hFFFF_FFFF : 32'h0;
        return 32'h0;
      end
      REG_CFG_RB1: begin
        mask = r.rb1_zero ? 32'hFFFF_FFFF : 32'h0;
        return 32'h0;
      end
      default:
        return 32'h0;
    endcase
  endfunction

  // keeps the states that give this read; before a reset that came after the read, only compares
  function automatic logic model_read(logic [11:0] address, logic [31:0] data, logic before_reset);
    regs_t kept [$];
    logic [31:0] value;
    logic [31:0] mask;
    if (before_reset) begin
      foreach (model_before[i]) begin
        value = model_value(model_before[i], address, mask);
        if ((data & mask) === (value & mask))
          return 1'b1;
      end
      return 1'b0;
    end
    foreach (model[i]) begin
      value = model_value(model[i], address, mask);
      if ((data & mask) === (value & mask))
        kept.push_back(model[i]);
    end
    if (kept.size() == 0)
      return 1'b0;
    model = kept;
    return 1'b1;
  endfunction

  function automatic string model_text(logic [11:0] address);
    string text;
    logic [31:0] mask;
    text = "";
    foreach (model[i])
      text = {text, $sformatf(" %h", model_value(model[i], address, mask))};
    return text;
  endfunction

  // core reset pulses: between two edges, over one edge, a few edges or long
  // every change stays off the clock edges
  task automatic stress_core_resets();
    int pick;
    int start;
    while (!stress_done) begin
      #(0.01 * real'($urandom_range(1500, 40000)));
      @(core_tick);
      if (stress_done)
        break;
      pick = $urandom_range(0, 99);
      start = $urandom_range(5, 60);
      #(clk_ns * 0.01 * real'(start));
      rst_n = 1'b0;
      if (pick < 20)
        #(clk_ns * 0.01 * real'($urandom_range(3, 95 - start)));
      else begin
        repeat (pick < 35 ? 1 : pick < 65 ? $urandom_range(2, 4) : pick < 90 ? $urandom_range(8, 60)
                : $urandom_range(100, 400))
          @(core_tick);
        #(clk_ns * 0.01 * real'($urandom_range(5, 95)));
      end
      rst_n = 1'b1;
    end
  endtask

  // APB reset pulses: between two edges or over a few
  task automatic stress_apb_resets();
    int start;
    while (!stress_done) begin
      #(0.01 * real'($urandom_range(8000, 90000)));
      @(apb_tick);
      if (stress_done)
        break;
      start = $urandom_range(5, 60);
      #(pclk_ns * 0.01 * real'(start));
      presetn = 1'b0;
      if ($urandom_range(0, 1))
        #(pclk_ns * 0.01 * real'($urandom_range(3, 95 - start)));
      else begin
        repeat ($urandom_range(1, 4))
          @(apb_tick);
        #(pclk_ns * 0.01 * real'($urandom_range(5, 95)));
      end
      presetn = 1'b1;
    end
  endtask

  task automatic stress_access();
    logic [11:0] address;
    logic write;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic error;
    logic local_access;
    logic local_error;
    logic quiet;
    logic in_reset;
    logic apb_quiet;
    logic decided_before_reset;
    logic expect_error;
    int pick;
    int falls;
    logic rst_at_setup;
    string what;

    pick = $urandom_range(0, 14);
    write = 1'($urandom_range(0, 1));
    wdata = $urandom();
    if (pick >= 12)
      address = {6'($urandom_range(1, 63)), 4'($urandom_range(0, 15)), 2'($urandom_range(0, 3))};
    else if (pick == 11 && $urandom_range(0, 1))
      address = {6'd0, 4'($urandom_range(12, 15)), 2'd0};
    else
      address = 12'(4 * pick);
    if (address == REG_CTRL)
      wdata = {30'd0, 2'($urandom_range(0, 3))};
    if (address == REG_COMMAND)
      wdata = {30'($urandom_range(0, 1) ? 0 : $urandom()), 2'($urandom_range(0, 3))};
    if (address == REG_CFG_BEGIN || address == REG_FLAGS)
      wdata = {30'd0, 2'($urandom_range(0, 3))};
    // keep the rows short of loaded
    foreach (model[i])
      if (int'(model[i].count0) > row_words() - 8 || int'(model[i].count1) > row_words() - 8) begin
        address = REG_CFG_BEGIN;
        write = 1'b1;
        wdata = 32'h3;
      end

    local_error = address[11:6] != 6'd0 || address[5:2] > 4'd11
                  || (write && (address[5:2] inside {4'd0, 4'd2, 4'd8, 4'd9, 4'd10}))
                  || (write && address[5:2] == 4'd3 && wdata[1:0] == 2'd3);
    local_access = local_error || address[5:2] == 4'd0;
    address[1:0] = local_access ? address[1:0] : 2'b00;
    expect_error = local_error || (write && address == REG_CTRL && wdata[1:0] == 2'b01);
    what = $sformatf("%s of %h to %s", write ? "write" : "read", wdata, register_name(address));

    if (apb_tick_time != $realtime)
      @(apb_tick);
    falls = core_falls;
    rst_at_setup = rst_n;
    apb_transfer(write, address, wdata, rdata, error);

    if (last_aborted) begin
      stress_aborted++;
      if (write && !local_access)
        model_write(address, wdata, 0, 1);
      return;
    end
    stress_checked++;
    apb_quiet = presetn && last_setup - apb_rise_time > 8.0 * pclk_ns + 12.0;

    if (local_access) begin
      if (error !== local_error || (!write && !local_error && rdata !== ID_BASE + 32'(nodes)))
        fail($sformatf("%s: PSLVERR %b, data %h", what, error, rdata));
      if (apb_quiet && last_waits != 0)
        fail($sformatf("%s: %0d wait states on the APB side", what, last_waits));
      return;
    end

    // the APB side sees the core alive two pclk edges after rst_n rises, so an access set up
    // after the second edge is served; one set up in a reset that began earlier is refused
    quiet = rst_at_setup && falls == core_falls && last_setup - core_rise_time > pclk_ns + 0.01;
    in_reset = !rst_at_setup && !rst_n && falls == core_falls && last_setup - core_fall_time > 3.0 * pclk_ns;
    decided_before_reset = core_fall_time > last_decided;

    if (error) begin
      if (quiet && !expect_error)
        fail($sformatf("%s refused with the core out of reset", what));
      if (in_reset && apb_quiet && last_waits != 0)
        fail($sformatf("%s in core reset: %0d wait states", what, last_waits));
      if (!expect_error)
        stress_refused++;
      return;
    end
    if (in_reset)
      fail($sformatf("%s performed while the core is in reset", what));
    if (expect_error)
      fail($sformatf("%s: no PSLVERR", what));
    if (!quiet)
      stress_cut++;
    if (write) begin
      if (!decided_before_reset)
        model_write(address, wdata, 1, 1);
    end else if (!model_read(address, rdata, decided_before_reset))
      fail($sformatf("%s returned %h, expected one of%s", what, rdata, model_text(address)));
  endtask

  // with a pclk period close to the clk period, the core can answer a read that an APB reset
  // cut after the APB side has left that reset; the read waiting across the pulse must still
  // get its own answer
  task automatic cut_by_apb_pulse(input int trial, input int trials);
    logic [31:0] data;
    logic error;
    int base;
    real target;

    // the setup's distance from the last clk edge, swept over a clk period
    target = clk_ns * (real'(trial) + 0.5) / real'(trials);
    repeat (8)
      @(apb_tick);
    for (int i = 0; i < 400; i++) begin
      if ($realtime - core_tick_time >= target - 0.5 * clk_ns / real'(trials)
          && $realtime - core_tick_time < target + 0.5 * clk_ns / real'(trials))
        break;
      @(apb_tick);
    end

    base = setups;
    fork
      apb_transfer(1'b0, REG_CFG_COUNT, '0, data, error);
      begin
        wait (setups > base);
        @(apb_tick);
        #(pclk_ns * 0.3);
        presetn = 1'b0;
        #(pclk_ns * 0.3);
        presetn = 1'b1;
      end
    join
    apb_transfer(1'b0, REG_COMMAND, '0, data, error);
    if (last_aborted || error !== 1'b0 || data !== 32'h2)
      fail($sformatf("read of COMMAND after an APB reset cut a read set up %0.3f ns after a clk edge: PSLVERR %b, data %h",
                     target, error, data));
  endtask

  task automatic test_stress();
    int seed;
    realtime stop_at;
    init();
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    stop_at = $realtime + 30000.0;
    fork
      stress_core_resets();
      stress_apb_resets();
      begin
        while ($realtime < stop_at)
          stress_access();
        stress_done = 1'b1;
      end
    join
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20)
      @(apb_tick);

    // every register once more, with no reset near
    wait_core_ready();
    for (int i = 0; i < 12; i++) begin
      logic [31:0] data;
      read_reg(12'(4 * i), data, 1'b0);
      if (i > 0 && !model_read(12'(4 * i), data, 1'b0))
        fail($sformatf("%s reads %h after the stress, expected one of%s", register_name(12'(4 * i)), data,
                       model_text(12'(4 * i))));
    end
    write_reg(REG_CFG_PUSH_BOTH, 32'h1_2345, 1'b0);
    model_write(REG_CFG_PUSH_BOTH, 32'h1_2345, 1, 1);
    check_reg(REG_CFG_COUNT, {model[0].count1, model[0].count0}, 32'hFFFF_FFFF);
    $display("stress: %0d accesses checked, %0d aborted by presetn, %0d refused and %0d served near a core reset, %0d core and %0d APB resets",
             stress_checked, stress_aborted, stress_refused, stress_cut, core_falls, apb_falls);

    // APB reset pulses between two pclk edges, in the cycle after a core read is taken
    write_reg(REG_COMMAND, 32'h2, 1'b0);
    write_reg(REG_CFG_BEGIN, 32'h3, 1'b0);
    write_reg(REG_CFG_PUSH_BOTH, 32'h0_0505, 1'b0);
    for (int k = 0; k < 40; k++)
      cut_by_apb_pulse(k, 40);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "stop_config": test_stop_config();
      "reset_reads": test_reset_reads();
      "apb_reset": test_apb_reset();
      "start_recheck": test_start_recheck();
      "dac_cut": test_dac_cut();
      "sources": test_sources();
      "readback": test_readback();
      "errors": test_errors();
      "stress": test_stress();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    drain();
  endtask

  // run
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    run_test();
    finish_run();
  end

  // the limit is about twice a run's length, and loads stretch with the APB clock
  initial begin : watchdog
    real limit_us;
    real apb_ns;
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    if (!$value$plusargs("pclk_ns=%f", apb_ns))
      apb_ns = 10.0;
    case (name)
      "workload": limit_us = 250.0;
      "core_reset": limit_us = 150.0;
      "dac_cut": limit_us = 130.0;
      "errors": limit_us = 200.0;
      "stop_config": limit_us = 120.0;
      default: limit_us = 80.0;
    endcase
    if (name != "workload" && apb_ns > 2.5)
      limit_us = limit_us * apb_ns / 2.5;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
    finish_run();
  end

endmodule
