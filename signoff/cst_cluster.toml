include = "signoff/cst_cluster.limits.toml"
design = "designs/cst_cluster.json"

[files]
synth = "build/cst_cluster/synth/cst_cluster.v"

[[macro]]
name = "cst_tile"

[[mode]]
name = "func"
sdc = ["constraints/cst_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cst_cluster.sdc"]

# clocks and resets
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the handshake port back to the source stream, timed like the DAC outputs
[[timing.port]]
name = "src_ready"
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan ports, next to the tiles' own abutted scan budgets
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# the functional ports keep their budgets while the chains shift
[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "gate_*"
modes = ["shift"]
input_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "src_*"
modes = ["shift"]
input_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the cluster's own scan chains and the tiles' chains are stitched in layout"
