# cst_cluster: two rows of eight cst_tile instances with the APB slave, step timer, input capture and result packer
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
period_ns = 1.111              # 900 MHz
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
max = 180                      # one step every 200 ns, sustained over the workload

[[goal]]
figure = "die_area_um2"
max = 113900                   # the outline at RTL freeze: 472.284 x 241.110 um, two rows of eight tiles and a 7.56 um channel
