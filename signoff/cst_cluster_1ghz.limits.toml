# cst_cluster_1ghz: the 1 GHz speed grade of the cluster, two rows of eight cst_tile_1ghz instances
kind = "block"
kit = "asap7"
cells = 24000                  # twice the 12,000-cell estimate of the top's own logic, a ceiling

[limits]
ir_drop_pct = 2.0              # the cluster's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000              # 1 GHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0               # APB at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]          # half the pclk period
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "gate_*"
modes = ["func"]
input_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_step_cycles"
max = 180                      # the schedule, sustained over the workload

[[goal]]
figure = "step_time_ns"
value = "bench_step_cycles * period_ns"
max = 180.0                    # the grade's time step, 10% shorter than the 900 MHz part's 200 ns

[[goal]]
figure = "die_area_um2"
max = 113900                   # release 1.1's outline, kept so that the grade is a drop-in
