module cst_tile_tb;

  localparam int MAX_WORDS = 146;
  localparam int MAX_CONFIGURATIONS = 8;
  localparam int MAX_STEPS = 4096;
  localparam int STEP_PERIOD = 180;
  localparam int IC_CYCLE = 56;
  localparam int HOP = 2;
  localparam int QUIET_FROM = 2;
  localparam int SHOWN = 12;

  localparam int KIND_STEP = 0;
  localparam int KIND_CLEAR = 1;
  localparam int KIND_HOLD = 2;

  localparam int SPACING_TIGHT = 0;
  localparam int SPACING_PERIOD = 1;

  typedef struct {
    int arrival;
    logic [95:0] data;
    bit strobe_known;
  } step_entry_t;

  typedef struct {
    int arrival;
    logic [63:0] data;
  } result_entry_t;

  typedef struct {
    int arrival;
    logic [17:0] data;
    bit known;
  } config_entry_t;

  typedef struct {
    int index;
    int start;
    logic [115:0] outcome;
    bit check_data;
  } step_t;

  // clock
  real period_ns = 1.111;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // tile
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic w_step_valid = 1'b0;
  logic [95:0] w_step_data = '0;
  logic e_step_valid;
  logic [95:0] e_step_data;
  logic w_res_valid = 1'b0;
  logic [63:0] w_res_data = '0;
  logic e_res_valid;
  logic [63:0] e_res_data;
  logic w_cfg_valid = 1'b0;
  logic [17:0] w_cfg_data = '0;
  logic e_cfg_valid;
  logic [17:0] e_cfg_data;
  logic w_line_in_valid = 1'b0;
  logic [23:0] w_line_in_data = '0;
  logic e_line_out_valid;
  logic [23:0] e_line_out_data;
  logic w_line_out_valid;
  logic [23:0] w_line_out_data;
  logic e_line_in_valid = 1'b0;
  logic [23:0] e_line_in_data = '0;
  logic [3:0] w_scan_in = '0;
  logic [3:0] e_scan_out;

  cst_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .w_step_valid     (w_step_valid),
    .w_step_data      (w_step_data),
    .e_step_valid     (e_step_valid),
    .e_step_data      (e_step_data),
    .w_res_valid      (w_res_valid),
    .w_res_data       (w_res_data),
    .e_res_valid      (e_res_valid),
    .e_res_data       (e_res_data),
    .w_cfg_valid      (w_cfg_valid),
    .w_cfg_data       (w_cfg_data),
    .e_cfg_valid      (e_cfg_valid),
    .e_cfg_data       (e_cfg_data),
    .w_line_in_valid  (w_line_in_valid),
    .w_line_in_data   (w_line_in_data),
    .e_line_out_valid (e_line_out_valid),
    .e_line_out_data  (e_line_out_data),
    .w_line_out_valid (w_line_out_valid),
    .w_line_out_data  (w_line_out_data),
    .e_line_in_valid  (e_line_in_valid),
    .e_line_in_data   (e_line_in_data),
    .w_scan_in        (w_scan_in),
    .e_scan_out       (e_scan_out)
  );

  // run state
  int cycle = 0;
  int cycle_limit = 20000;
  int check_from = 1 << 30;
  int errors = 0;
  int compared = 0;
  int seed = 1;
  int unsigned random_state = 32'h2545_f491;

  string test_name = "workload";
  string case_name = "workload";
  string case_dir = "tests/cases";

  // case
  logic [31:0] meta [0:3];
  logic [17:0] config_words [0:MAX_CONFIGURATIONS*MAX_WORDS-1];
  logic [199:0] step_in [0:MAX_STEPS-1];
  logic [115:0] step_out [0:MAX_STEPS-1];
  int steps = 0;
  int nodes = 0;
  int words = 0;
  int configurations = 1;
  int loaded = 0;

  // input plans by cycle
  bit plan_reset [int];
  logic [95:0] plan_step [int];
  logic [63:0] plan_result [int];
  logic [17:0] plan_config [int];
  logic [23:0] plan_west [int];
  logic [23:0] plan_east [int];
  step_t step_plan [int];

  // expected outputs
  step_entry_t step_queue [$];
  result_entry_t result_queue [$];
  config_entry_t config_queue [$];
  logic [17:0] store_data [$];
  bit store_known [$];
  int strobe_mark = 0;

  step_t current;
  bit step_active = 1'b0;
  bit line_pending = 1'b0;
  bit result_pending = 1'b0;
  logic [7:0] extra_flags = '0;
  int started = 0;
  int finished = 0;
  int reset_low = -10;
  int reset_high = -10;

  int result_latency = 0;
  int line_latency = 0;
  int line_latency_max = -1;
  int hop_max = -1;

  // case channel that each result channel carries, -1 for a select of NODES or more
  int channel_source [0:1] = '{0, 1};

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [95:0] random_beat();
    return {random32(), random32(), random32()};
  endfunction

  function automatic void mismatch(string what);
    errors++;
    if (cycle <= reset_high + HOP && cycle > reset_low)
      what = $sformatf("%s, in cycle %0d of a reset from cycle %0d to %0d", what, cycle - reset_low + 1, reset_low, reset_high - 1);
    else if (reset_high < reset_low)
      what = $sformatf("%s, in cycle %0d of a reset from cycle %0d", what, cycle - reset_low + 1, reset_low);
    if (errors <= SHOWN) $display("ERROR cycle %0d: %s", cycle, what);
    if (errors == SHOWN + 1) $display("ERROR further mismatches are counted only");
  endfunction

  function automatic int kind_of(logic [95:0] beat);
    case (beat[94:93])
      2'd0: return KIND_STEP;
      2'd1: return KIND_CLEAR;
      default: return KIND_HOLD;
    endcase
  endfunction

  // driver
  always @(negedge clk) begin
    rst_n = !plan_reset.exists(cycle);
    plan_reset.delete(cycle);

    w_step_valid = plan_step.exists(cycle);
    w_step_data = w_step_valid ? plan_step[cycle] : random_beat();
    plan_step.delete(cycle);

    w_res_valid = plan_result.exists(cycle);
    w_res_data = w_res_valid ? plan_result[cycle] : {random32(), random32()};
    plan_result.delete(cycle);

    w_cfg_valid = plan_config.exists(cycle);
    w_cfg_data = w_cfg_valid ? plan_config[cycle] : 18'(random32());
    plan_config.delete(cycle);

    w_line_in_valid = plan_west.exists(cycle);
    w_line_in_data = w_line_in_valid ? plan_west[cycle] : 24'(random32());
    plan_west.delete(cycle);

    e_line_in_valid = plan_east.exists(cycle);
    e_line_in_data = e_line_in_valid ? plan_east[cycle] : 24'(random32());
    plan_east.delete(cycle);
  end

  // what the tile takes at its west pins
  // outputs are invalid from the QUIET_FROM-th cycle with rst_n low, so beats due then are dropped
  task automatic reset_seen(int t);
    int newest = t + QUIET_FROM - 1 - HOP;
    while (step_queue.size() > 0 && step_queue[$].arrival >= newest) void'(step_queue.pop_back());
    while (result_queue.size() > 0 && result_queue[$].arrival >= newest) void'(result_queue.pop_back());
    while (config_queue.size() > 0 && config_queue[$].arrival >= newest) begin
      void'(config_queue.pop_back());
      foreach (store_known[i]) store_known[i] = 1'b0;
    end
    if (step_active) begin
      step_active = 1'b0;
      line_pending = 1'b0;
      result_pending = 1'b0;
      finished++;
    end
    if (strobe_mark == 1) strobe_mark = 2;
  endtask

  task automatic strobe_seen(int t);
    if (step_plan.exists(t)) begin
      if (result_pending) mismatch($sformatf("step %0d strobe planned while step %0d is busy", step_plan[t].index, current.index));
      if (step_active) finished++;
      current = step_plan[t];
      step_plan.delete(t);
      step_active = 1'b1;
      line_pending = current.outcome[113:112] != 2'b00;
      result_pending = 1'b1;
      extra_flags = '0;
      started++;
    end else if (result_pending) begin
      extra_flags[2] = 1'b1;
    end else begin
      mismatch("bench plan: a strobe reached an idle tile without a step");
    end
    strobe_mark = 1;
  endtask

  task automatic config_seen(int t, logic [17:0] word);
    config_entry_t entry;
    entry.arrival = t;
    entry.data = store_data.pop_front();
    entry.known = store_known.pop_front();
    store_data.push_back(word);
    store_known.push_back(1'b1);
    config_queue.push_back(entry);
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (reset_high >= reset_low) reset_low = cycle;
      reset_seen(cycle);
    end else begin
      if (reset_high < reset_low) reset_high = cycle;
      if (w_step_valid) begin
        if (w_step_data[95]) begin
          strobe_seen(cycle);
        end else begin
          step_queue.push_back('{arrival: cycle, data: {strobe_mark == 1, w_step_data[94:0]}, strobe_known: strobe_mark != 2});
          strobe_mark = 0;
        end
      end
      if (w_res_valid) result_queue.push_back('{arrival: cycle, data: w_res_data});
      if (w_cfg_valid) config_seen(cycle, w_cfg_data);
    end
    cycle++;
    if (cycle >= cycle_limit) begin
      $display("ERROR watchdog: cycle %0d reached", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // output checks
  task automatic check_step_frame();
    step_entry_t entry;
    while (step_queue.size() > 0 && step_queue[0].arrival + HOP < cycle) begin
      entry = step_queue.pop_front();
      mismatch($sformatf("step beat from cycle %0d not forwarded", entry.arrival));
    end
    if (e_step_valid !== 1'b1) return;
    if (step_queue.size() == 0) begin
      mismatch($sformatf("e_step_valid with nothing to forward, data %h", e_step_data));
      return;
    end
    entry = step_queue.pop_front();
    if (cycle - entry.arrival > hop_max) hop_max = cycle - entry.arrival;
    if (cycle - entry.arrival != HOP)
      mismatch($sformatf("step beat from cycle %0d forwarded after %0d cycles", entry.arrival, cycle - entry.arrival));
    if (entry.strobe_known ? e_step_data !== entry.data : e_step_data[94:0] !== entry.data[94:0])
      mismatch($sformatf("forwarded step beat from cycle %0d: got %h expected %h", entry.arrival, e_step_data, entry.data));
    compared++;
  endtask

  task automatic compare_result(logic [63:0] beat);
    logic [63:0] expected;
    logic [23:0] channel [0:1];
    expected = current.outcome[63:0];
    expected[55:48] = expected[55:48] | extra_flags;
    channel[0] = expected[47:24];
    channel[1] = expected[23:0];
    expected[47:24] = channel_source[0] < 0 ? 24'd0 : channel[channel_source[0]];
    expected[23:0] = channel_source[1] < 0 ? 24'd0 : channel[channel_source[1]];
    compared++;
    if (!current.check_data) return;
    if (beat[63:56] !== expected[63:56])
      mismatch($sformatf("step %0d step number: got %h expected %h", current.index, beat[63:56], expected[63:56]));
    if (beat[55:48] !== expected[55:48])
      mismatch($sformatf("step %0d flags: got %b expected %b", current.index, beat[55:48], expected[55:48]));
    if (beat[47:24] !== expected[47:24])
      mismatch($sformatf("step %0d channel 0: got %h expected %h", current.index, beat[47:24], expected[47:24]));
    if (beat[23:0] !== expected[23:0])
      mismatch($sformatf("step %0d channel 1: got %h expected %h", current.index, beat[23:0], expected[23:0]));
  endtask

  task automatic check_result_frame();
    result_entry_t entry;
    bit forward_due;
    bit own_due;
    while (result_queue.size() > 0 && result_queue[0].arrival + HOP < cycle) void'(result_queue.pop_front());
    forward_due = result_queue.size() > 0 && result_queue[0].arrival + HOP == cycle;
    own_due = result_pending && cycle >= current.start + result_latency && !forward_due;
    if (forward_due) begin
      entry = result_queue.pop_front();
      if (e_res_valid !== 1'b1)
        mismatch($sformatf("result beat from cycle %0d not forwarded", entry.arrival));
      else if (e_res_data !== entry.data)
        mismatch($sformatf("forwarded result beat from cycle %0d: got %h expected %h", entry.arrival, e_res_data, entry.data));
      compared++;
    end else if (own_due) begin
      result_pending = 1'b0;
      if (e_res_valid !== 1'b1)
        mismatch($sformatf("step %0d result beat missing in the first free cycle", current.index));
      else
        compare_result(e_res_data);
    end else if (e_res_valid === 1'b1) begin
      mismatch($sformatf("unexpected result beat %h", e_res_data));
    end
  endtask

  task automatic check_line_links();
    bit due;
    bit expect_west;
    bit expect_east;
    due = line_pending && cycle == current.start + line_latency;
    expect_west = due && current.outcome[112];
    expect_east = due && current.outcome[113];
    if (due) begin
      line_pending = 1'b0;
      if (cycle - current.start > line_latency_max) line_latency_max = cycle - current.start;
    end
    if (w_line_out_valid !== expect_west)
      mismatch($sformatf("w_line_out_valid %b, expected %b (step %0d)", w_line_out_valid, expect_west, current.index));
    else if (expect_west && current.check_data && w_line_out_data !== current.outcome[111:88])
      mismatch($sformatf("step %0d h_west: got %h expected %h", current.index, w_line_out_data, current.outcome[111:88]));
    if (e_line_out_valid !== expect_east)
      mismatch($sformatf("e_line_out_valid %b, expected %b (step %0d)", e_line_out_valid, expect_east, current.index));
    else if (expect_east && current.check_data && e_line_out_data !== current.outcome[87:64])
      mismatch($sformatf("step %0d h_east: got %h expected %h", current.index, e_line_out_data, current.outcome[87:64]));
    if (due) compared++;
  endtask

  task automatic check_config_ring();
    config_entry_t entry;
    while (config_queue.size() > 0 && config_queue[0].arrival + HOP < cycle) void'(config_queue.pop_front());
    if (config_queue.size() > 0 && config_queue[0].arrival + HOP == cycle) begin
      entry = config_queue.pop_front();
      if (e_cfg_valid !== 1'b1)
        mismatch($sformatf("configuration word pushed in cycle %0d displaced nothing", entry.arrival));
      else if (entry.known && e_cfg_data !== entry.data)
        mismatch($sformatf("word displaced by the push in cycle %0d: got %h expected %h", entry.arrival, e_cfg_data, entry.data));
      else if (entry.known)
        compared++;
      if (entry.known)
        assert (!$isunknown(e_cfg_data)) else begin
          errors++;
          $error("e_cfg_data unknown while valid");
        end
    end else if (e_cfg_valid === 1'b1) begin
      mismatch($sformatf("unexpected e_cfg_valid, data %h", e_cfg_data));
    end
  endtask

  task automatic check_unknown();
    assert (!$isunknown({e_step_valid, e_res_valid, e_cfg_valid, w_line_out_valid, e_line_out_valid})) else begin
      errors++;
      $error("output valid unknown after reset");
    end
    if (e_step_valid === 1'b1)
      assert (!$isunknown(e_step_data)) else begin
        errors++;
        $error("e_step_data unknown while valid");
      end
    if (e_res_valid === 1'b1)
      assert (!$isunknown(e_res_data)) else begin
        errors++;
        $error("e_res_data unknown while valid");
      end
    if (w_line_out_valid === 1'b1)
      assert (!$isunknown(w_line_out_data)) else begin
        errors++;
        $error("w_line_out_data unknown while valid");
      end
    if (e_line_out_valid === 1'b1)
      assert (!$isunknown(e_line_out_data)) else begin
        errors++;
        $error("e_line_out_data unknown while valid");
      end
  endtask

  always @(negedge clk) begin
    if (cycle >= check_from) begin
      check_unknown();
      check_step_frame();
      check_result_frame();
      check_line_links();
      check_config_ring();
      if (step_active && !line_pending && !result_pending) begin
        step_active = 1'b0;
        finished++;
      end
    end
  end

  // planning
  task automatic wait_cycle(int t);
    while (cycle < t) @(negedge clk);
  endtask

  task automatic wait_idle();
    wait_cycle(cycle + 1);
    while (finished != started) @(negedge clk);
  endtask

  function automatic void require_future(int t);
    if (t <= cycle) mismatch($sformatf("bench plan: cycle %0d is already past", t));
  endfunction

  function automatic void put_step(int t, logic [95:0] beat);
    require_future(t);
    plan_step[t] = beat;
  endfunction

  function automatic void put_word(int t, bit east, logic [23:0] word);
    require_future(t);
    if (east) plan_east[t] = word;
    else plan_west[t] = word;
  endfunction

  function automatic int configuration_of(int index);
    return int'(step_in[index][99:97]);
  endfunction

  // a step of another configuration reloads the whole store first, with the tile idle
  task automatic reconfigure(int index);
    int t;
    if (configuration_of(index) == loaded) return;
    wait_idle();
    loaded = configuration_of(index);
    t = plan_config_load(cycle + pick(1, 4), 2);
    wait_cycle(t);
  endtask

  function automatic int word_count(int index, bit east);
    return east ? int'(step_in[index][103:102]) : int'(step_in[index][101:100]);
  endfunction

  function automatic int plan_side(int index, bit east, int low, int high);
    logic [23:0] first = east ? step_in[index][47:24] : step_in[index][95:72];
    logic [23:0] second = east ? step_in[index][23:0] : step_in[index][71:48];
    int count = word_count(index, east);
    int a;
    int b;
    if (count == 1) begin
      a = pick(0, 3) == 0 ? high : pick(low, high);
      put_word(a, east, first);
    end else if (count >= 2) begin
      a = pick(low, high - 1);
      b = pick(a + 1, high);
      put_word(a, east, first);
      put_word(b, east, second);
    end
    return count;
  endfunction

  function automatic void plan_words(int index, int low, int high);
    void'(plan_side(index, 1'b0, low, high));
    void'(plan_side(index, 1'b1, low, high));
  endfunction

  // a strobe beat that the tile must drop, with a plain beat behind it to carry the strobe on
  function automatic void plan_dropped_strobe(int t);
    logic [95:0] beat = random_beat();
    beat[95] = 1'b1;
    put_step(t, beat);
    beat = random_beat();
    beat[95] = 1'b0;
    put_step(t + 1, beat);
  endfunction

  function automatic void plan_result_burst(int due_first, int count);
    for (int i = 0; i < count; i++) begin
      if (due_first + i - HOP > cycle && !plan_result.exists(due_first + i - HOP))
        plan_result[due_first + i - HOP] = {random32(), random32()};
    end
  endfunction

  function automatic void plan_strobe(int index, int t, int trailing, bit traffic, bit check_data);
    step_t entry;
    logic [95:0] beat;
    int count;
    int drop;
    entry.index = index;
    entry.start = t;
    entry.outcome = step_out[index];
    entry.check_data = check_data;
    step_plan[t] = entry;
    put_step(t, step_in[index][199:104]);

    // the case's extra strobe goes right behind the strobe or anywhere behind the trailing beats
    drop = 0;
    if (step_in[index][96]) begin
      drop = random32() % 4 == 0 ? t + 1 : pick(t + trailing + 2, t + result_latency - 4);
      plan_dropped_strobe(drop);
    end
    for (int i = 1, slot = t + 1; i <= trailing; i++, slot++) begin
      if (slot == drop) slot++;
      beat = random_beat();
      beat[95] = 1'b0;
      put_step(slot, beat);
    end
    if (traffic) begin
      count = pick(0, 7);
      plan_result_burst(t + result_latency - count + pick(-3, 3), count);
    end
  endfunction

  // case steps, each with its line words after the previous step's outputs
  task automatic run_steps(int first, int last, int spacing, int trailing, bit traffic);
    int t;
    int next = cycle + 8;
    for (int k = first; k <= last; k++) begin
      wait_idle();
      if (configuration_of(k) != loaded) begin
        reconfigure(k);
        next = cycle + 8;
      end
      if (spacing == SPACING_PERIOD) begin
        t = next;
        if (t < cycle + 4) begin
          mismatch($sformatf("step %0d outputs still due when the next strobe should go", k - 1));
          t = cycle + 4;
        end
      end else begin
        t = cycle + pick(2, 6);
      end
      plan_words(k, cycle + 1, t);
      plan_strobe(k, t, trailing < 0 ? pick(0, 7) : trailing, traffic, 1'b1);
      next = t + STEP_PERIOD;
      wait_cycle(t + 1);
    end
    wait_idle();
  endtask

  function automatic void plan_reset_cycles(int t, int length);
    logic [95:0] beat;
    for (int i = 0; i < length; i++) begin
      plan_reset[t + i] = 1'b1;
      beat = random_beat();
      beat[95] = random32() % 2 == 0;
      plan_step[t + i] = beat;
      plan_result[t + i] = {random32(), random32()};
      plan_config[t + i] = 18'(random32());
      plan_west[t + i] = 24'(random32());
      plan_east[t + i] = 24'(random32());
    end
  endfunction

  function automatic int plan_config_load(int t, int gaps);
    for (int i = 0; i < words; i++) begin
      plan_config[t] = config_words[loaded * words + i];
      t += 1 + (gaps > 0 ? pick(0, gaps) : 0);
    end
    return t;
  endfunction

  // the first case powers up from cycle 0, each further one resets the tile before its load
  function automatic int power_up(int length);
    int t = cycle == 0 ? 0 : cycle + 2;
    plan_reset_cycles(t, length);
    if (check_from > t + length) check_from = t + length;
    return t + length;
  endfunction

  // case files
  task automatic read_case();
    string prefix = {case_dir, "/tile_", case_name};
    for (int i = 0; i < 4; i++) meta[i] = '0;
    $readmemh({prefix, "_meta.hex"}, meta);
    $readmemh({prefix, "_cfg.hex"}, config_words);
    $readmemh({prefix, "_in.hex"}, step_in);
    $readmemh({prefix, "_out.hex"}, step_out);
    steps = int'(meta[0]);
    nodes = int'(meta[1]);
    words = int'(meta[2]);
    configurations = int'(meta[3]);
    if (steps < 1 || steps > MAX_STEPS || nodes < 6 || nodes > 10 || words != nodes * (nodes + 1) / 2 + 7 * nodes + 21
        || configurations < 1 || configurations > MAX_CONFIGURATIONS) begin
      $display("ERROR case %s: %0d steps, NODES %0d, %0d words, %0d configurations", prefix, meta[0], meta[1], meta[2], meta[3]);
      $display("BENCH FAIL");
      $finish;
    end
    loaded = configuration_of(0);
    line_latency = voltage_start() + 16;
    result_latency = voltage_start() + 4 * ((nodes + 1) / 2) + 2 * nodes + 13;
  endtask

  // the voltage phase starts when ic is ready, or later if the v0 phase lasts longer
  function automatic int voltage_start();
    int open_end = 2 * nodes + nodes * ((nodes + 1) / 2) + 4;
    return open_end > IC_CYCLE ? open_end : IC_CYCLE;
  endfunction

  function automatic int last_planned();
    int key;
    int last = cycle;
    if (plan_step.last(key) != 0 && key > last) last = key;
    if (plan_result.last(key) != 0 && key > last) last = key;
    if (plan_config.last(key) != 0 && key > last) last = key;
    if (plan_west.last(key) != 0 && key > last) last = key;
    if (plan_east.last(key) != 0 && key > last) last = key;
    if (plan_reset.last(key) != 0 && key > last) last = key;
    return last;
  endfunction

  task automatic finish_run();
    wait_idle();
    wait_cycle(last_planned() + 8);
    wait_idle();
    if (step_queue.size() + result_queue.size() + config_queue.size() > 0)
      mismatch("beats still expected at the end of the run");
    if (line_latency_max >= 0) $display("FIGURE line_latency_cycles %0d", line_latency_max);
    if (hop_max >= 0) $display("FIGURE frame_hop_cycles %0d", hop_max);
    $display("%s: %0d steps started, %0d outputs compared, %0d mismatches; line words after %0d and result beat after %0d cycles",
             test_name, started, compared, errors, line_latency, result_latency);
    if (errors == 0 && compared > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // runs
  task automatic test_workload();
    int t;
    cycle_limit = cycle + 2000 + words + (steps + 4) * STEP_PERIOD;
    t = power_up(4);
    t = plan_config_load(t, 0);
    wait_cycle(t);
    run_steps(0, steps - 1, SPACING_PERIOD, 7, 1'b1);
  endtask

  task automatic test_case();
    int t;
    cycle_limit = cycle + 2000 + configurations * words * 4 + steps * (STEP_PERIOD + 20);
    t = power_up(pick(2, 6));
    t = plan_config_load(t + pick(0, 3), 2);
    wait_cycle(t);
    run_steps(0, steps - 1, SPACING_TIGHT, -1, 1'b0);
  endtask

  function automatic int output_bound(int kind);
    int bound = result_latency;
    if (kind != KIND_HOLD && line_latency < bound) bound = line_latency;
    return bound;
  endfunction

  // strobe of the probe step with a strobe overrun and a line-word overrun pending, then rst_n low
  task automatic reset_mid_step(int probe, int length, output int restart);
    int t = cycle + pick(2, 6);
    int low;
    int bound = output_bound(kind_of(step_in[probe][199:104]));
    plan_words(probe, cycle + 1, t);
    plan_strobe(probe, t, 0, 1'b0, 1'b1);
    if (!step_in[probe][96]) plan_dropped_strobe(t + 2);
    put_word(t + 8, 1'b1, 24'(random32()));
    put_word(t + 9, 1'b1, 24'(random32()));
    low = t + pick(12, bound > 18 ? bound - 6 : 12);
    put_step(low - 2, random_beat() & {1'b0, {95{1'b1}}});
    plan_result[low - 2] = {random32(), random32()};
    if (length > 1) begin
      put_step(low - 1, random_beat() & {1'b0, {95{1'b1}}});
      plan_result[low - 1] = {random32(), random32()};
    end
    plan_reset_cycles(low, length);
    restart = low + length;
  endtask

  // step 0 again, its strobe and line words in the first cycle with rst_n high where they fit
  function automatic void plan_restart(int t);
    int strobe = t;
    for (int side = 0; side < 2; side++) begin
      bit east = side == 1;
      logic [23:0] first = east ? step_in[0][47:24] : step_in[0][95:72];
      logic [23:0] second = east ? step_in[0][23:0] : step_in[0][71:48];
      if (word_count(0, east) >= 1) put_word(t, east, first);
      if (word_count(0, east) >= 2) begin
        put_word(t + 1, east, second);
        strobe = t + 1;
      end
    end
    plan_result[t] = {random32(), random32()};
    plan_strobe(0, strobe, 1, 1'b0, 1'b1);
  endfunction

  task automatic test_reset();
    int t;
    int last = (steps < 6 ? steps : 6) - 1;
    int probe = -1;
    int pushed;
    for (int k = steps - 1; k >= 0; k--)
      if (kind_of(step_in[k][199:104]) != KIND_HOLD && (probe < 0 || k > last)) probe = k;
    if (probe < 0 || configurations > 1) begin
      mismatch("case has more than one configuration or no step to reset in the middle of");
      return;
    end
    cycle_limit = cycle + 4000 + words * 6 + 6 * (last + 2) * (STEP_PERIOD + 20);

    // power-up, with a word, a plain beat and a result beat in the first cycle
    t = power_up(5);
    put_step(t, random_beat() & {1'b0, {95{1'b1}}});
    plan_result[t] = {random32(), random32()};
    t = plan_config_load(t, 0);
    wait_cycle(t);
    run_steps(0, last, SPACING_TIGHT, -1, 1'b0);

    // mid-step, several cycles low
    wait_idle();
    reset_mid_step(probe, pick(2, 5), t);
    plan_restart(t);
    wait_cycle(t + 1);
    run_steps(1, last, SPACING_TIGHT, -1, 1'b0);

    // mid-step, one cycle low
    wait_idle();
    reset_mid_step(probe, 1, t);
    plan_restart(t);
    wait_cycle(t + 1);
    run_steps(1, last, SPACING_TIGHT, -1, 1'b0);

    // mid-load: part of a reload, rst_n low, then the whole load from the first cycle high
    wait_idle();
    t = cycle + 2;
    pushed = pick(10, words - 10);
    for (int i = 0; i < pushed; i++) plan_config[t + i] = config_words[i];
    t += pushed + 1;
    plan_reset_cycles(t, pick(2, 5));
    while (plan_reset.exists(t)) t++;
    t = plan_config_load(t, 0);
    wait_cycle(t);
    run_steps(0, last, SPACING_TIGHT, -1, 1'b0);
  endtask

  task automatic test_frames();
    int t;
    int kind;
    int bound;
    int early_west;
    int early_east;
    int count = steps < 40 ? steps : 40;
    logic [95:0] beat;
    cycle_limit = cycle + 4000 + configurations * words * 4 + count * (STEP_PERIOD + 40);
    t = power_up(3);
    t = plan_config_load(t, 0);

    // plain beats on both frames with no tile step
    for (int i = 0; i < 160; i++) begin
      if (random32() % 3 != 0) put_step(t + i, random_beat() & {1'b0, {95{1'b1}}});
      if (random32() % 3 != 0) plan_result[t + i] = {random32(), random32()};
    end
    wait_cycle(t + 170);

    // steps under traffic
    early_west = 0;
    early_east = 0;
    for (int k = 0; k < count; k++) begin
      wait_idle();
      reconfigure(k);
      t = cycle + pick(2, 6);
      if (early_west == 0) void'(plan_side(k, 1'b0, cycle + 1, t));
      if (early_east == 0) void'(plan_side(k, 1'b1, cycle + 1, t));
      plan_strobe(k, t, 0, 1'b0, 1'b1);
      kind = kind_of(step_in[k][199:104]);
      bound = output_bound(kind);

      // a single line word for the next step, sent while this one runs
      early_west = 0;
      early_east = 0;
      if (k + 1 < count && kind != KIND_HOLD) begin
        if (word_count(k + 1, 1'b0) == 1 && random32() % 2 == 0) begin
          early_west = random32() % 4 == 0 ? t + 1 : pick(t + 1, t + 60);
          put_word(early_west, 1'b0, step_in[k + 1][95:72]);
        end
        if (word_count(k + 1, 1'b1) == 1 && random32() % 2 == 0) begin
          early_east = random32() % 4 == 0 ? t + 1 : pick(t + 1, t + 60);
          put_word(early_east, 1'b1, step_in[k + 1][47:24]);
        end
      end

      // dropped strobes, sometimes two in a row, and plain beats with gaps
      if (bound >= 12) begin
        int drop = random32() % 4 == 0 ? t + 1 : pick(t + 1, t + bound - 8);
        if (!plan_step.exists(drop)) begin
          beat = random_beat();
          beat[95] = 1'b1;
          put_step(drop, beat);
          if (random32() % 3 == 0 && !plan_step.exists(drop + 1)) put_step(drop + 1, beat);
        end
      end
      for (int i = 1; i < bound + 30; i++) begin
        if (random32() % 4 == 0 && !plan_step.exists(t + i))
          put_step(t + i, random_beat() & {1'b0, {95{1'b1}}});
      end

      // result beats all through the step
      for (int i = 1; i < result_latency + 12; i++) begin
        if (random32() % 3 != 0 && !plan_result.exists(t + i)) plan_result[t + i] = {random32(), random32()};
      end
      wait_cycle(t + 1);
    end
    wait_idle();
  endtask

  task automatic test_config();
    int t;
    int first = steps < 4 ? steps : 4;
    int probe = -1;
    int resume = -1;
    if (configurations > 1) begin
      mismatch("case has more than one configuration");
      return;
    end
    cycle_limit = cycle + 6000 + words * 20 + 4 * steps * (STEP_PERIOD + 20);
    t = power_up(3);
    t = plan_config_load(t, 0);
    wait_cycle(t);
    run_steps(0, first - 1, SPACING_TIGHT, -1, 1'b0);

    // the same words again read back the store, then random words and the case again
    t = plan_config_load(cycle + 2, 3);
    wait_cycle(t);
    for (int i = 0; i < words; i++) plan_config[t + 2 + i] = 18'(random32());
    wait_cycle(t + 2 + words);
    t = plan_config_load(cycle + 1 + pick(0, 4), 1);
    wait_cycle(t);
    for (int k = first; k < steps && probe < 0; k++)
      if (kind_of(step_in[k][199:104]) != KIND_HOLD) probe = k;
    if (probe < 0) begin
      mismatch("case has no step after the first ones to push a word into");
      return;
    end
    if (probe > first) run_steps(first, probe - 1, SPACING_TIGHT, -1, 1'b0);

    // a word while busy: the step keeps its schedule, its values are not checked
    wait_idle();
    t = cycle + pick(2, 6);
    plan_words(probe, cycle + 1, t);
    plan_strobe(probe, t, 0, 1'b0, 1'b0);
    plan_config[t + pick(1, output_bound(KIND_STEP) - 2)] = 18'(random32());
    wait_cycle(t + 1);
    wait_idle();

    // reload with select 0 past the last node and select 1 on the case's first channel
    t = plan_config_load(cycle + 2, 0);
    plan_config[t - 1][8:5] = 4'(pick(nodes, 15));
    plan_config[t - 1][12:9] = config_words[loaded * words + words - 1][8:5];
    channel_source = '{-1, 0};
    wait_cycle(t);

    // resume at a clear step that follows a step, else from step 0 after a reset
    for (int k = probe + 1; k < steps && resume < 0; k++)
      if (kind_of(step_in[k][199:104]) == KIND_CLEAR && kind_of(step_in[k - 1][199:104]) != KIND_HOLD) resume = k;
    if (resume < 0) begin
      plan_reset_cycles(cycle + 2, 3);
      wait_cycle(cycle + 6);
      resume = 0;
    end
    run_steps(resume, (resume + 8 < steps ? resume + 8 : steps - 1), SPACING_TIGHT, -1, 1'b0);
  endtask

  // +case takes one name or several separated by commas, run one after the other
  function automatic void split_names(string list, ref string names [$]);
    int from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > from) names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  initial begin
    string names [$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0) random_state = 1;
    split_names(case_name, names);
    foreach (names[n]) begin
      if (n > 0) begin
        wait_cycle(last_planned() + 8);
        wait_idle();
      end
      case_name = names[n];
      read_case();
      if (n == 0) begin
        for (int i = 0; i < words; i++) begin
          store_data.push_back('0);
          store_known.push_back(1'b0);
        end
      end
      channel_source = '{0, 1};
      case (test_name)
        "workload": test_workload();
        "case": test_case();
        "reset": test_reset();
        "frames": test_frames();
        "config": test_config();
        default: begin
          $display("ERROR unknown test %s", test_name);
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    end
    finish_run();
  end

endmodule
