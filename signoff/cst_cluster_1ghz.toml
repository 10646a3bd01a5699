include = "signoff/cst_cluster_1ghz.limits.toml"
design = "designs/cst_cluster_1ghz.json"

[files]
synth = "build/cst_cluster_1ghz/synth/cst_cluster.v"
def = "build/cst_cluster_1ghz/8_eco.def"
gds = "build/cst_cluster_1ghz/cst_cluster.gds"

[[macro]]
name = "cst_tile"
lef = "build/cst_tile_1ghz/views/cst_tile.lef"
gds = "build/cst_tile_1ghz/cst_tile.gds"
lib = { slow = "build/cst_tile_1ghz/views/cst_tile_SS.lib", typical = "build/cst_tile_1ghz/views/cst_tile_TT.lib", fast = "build/cst_tile_1ghz/views/cst_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cst_cluster_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cst_cluster_1ghz.sdc"]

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

# written by scripts/cluster_bumps.py from the power grid of the layout
[power]
# 95 VDD and 95 VSS pads of 16 um, 50 um apart on each rail
sources.VDD = [["M9", 17.500, 4.055], ["M9", 17.500, 8.055], ["M9", 17.500, 12.055], ["M9", 7.500, 4.055], ["M9", 7.500, 8.055], ["M9", 7.500, 12.055], ["M9", 17.500, 54.055], ["M9", 17.500, 58.055], ["M9", 17.500, 62.055], ["M9", 7.500, 54.055], ["M9", 7.500, 58.055], ["M9", 7.500, 62.055], ["M9", 17.500, 104.055], ["M9", 17.500, 108.055], ["M9", 17.500, 112.055], ["M9", 7.500, 104.055], ["M9", 7.500, 108.055], ["M9", 7.500, 112.055], ["M9", 17.500, 154.055], ["M9", 17.500, 158.055], ["M9", 17.500, 162.055], ["M9", 7.500, 154.055], ["M9", 7.500, 158.055], ["M9", 7.500, 162.055], ["M9", 17.500, 204.055], ["M9", 17.500, 208.055], ["M9", 17.500, 212.055], ["M9", 7.500, 204.055], ["M9", 7.500, 208.055], ["M9", 7.500, 212.055], ["M9", 37.500, 29.055], ["M9", 37.500, 33.055], ["M9", 37.500, 37.055], ["M9", 28.221, 29.055], ["M9", 28.221, 33.055], ["M9", 28.221, 37.055], ["M9", 37.500, 79.055], ["M9", 37.500, 83.055], ["M9", 37.500, 87.055], ["M9", 28.221, 79.055], ["M9", 28.221, 83.055], ["M9", 28.221, 87.055], ["M9", 37.500, 129.055], ["M9", 37.500, 133.055], ["M9", 37.500, 137.055], ["M9", 28.221, 129.055], ["M9", 28.221, 133.055], ["M9", 28.221, 137.055], ["M9", 37.500, 179.055], ["M9", 37.500, 183.055], ["M9", 37.500, 187.055], ["M9", 28.221, 179.055], ["M9", 28.221, 183.055], ["M9", 28.221, 187.055], ["M9", 37.500, 229.055], ["M9", 37.500, 233.055], ["M9", 37.500, 237.055], ["M9", 28.221, 229.055], ["M9", 28.221, 233.055], ["M9", 28.221, 237.055], ["M9", 67.500, 4.055], ["M9", 67.500, 8.055], ["M9", 67.500, 12.055], ["M9", 57.500, 4.055], ["M9", 57.500, 8.055], ["M9", 57.500, 12.055], ["M9", 67.500, 54.055], ["M9", 67.500, 58.055], ["M9", 67.500, 62.055], ["M9", 57.500, 54.055], ["M9", 57.500, 58.055], ["M9", 57.500, 62.055], ["M9", 67.500, 104.055], ["M9", 67.500, 108.055], ["M9", 67.500, 112.055], ["M9", 57.500, 104.055], ["M9", 57.500, 108.055], ["M9", 57.500, 112.055], ["M9", 67.500, 154.055], ["M9", 67.500, 158.055], ["M9", 67.500, 162.055], ["M9", 57.500, 154.055], ["M9", 57.500, 158.055], ["M9", 57.500, 162.055], ["M9", 67.500, 204.055], ["M9", 67.500, 208.055], ["M9", 67.500, 212.055], ["M9", 57.500, 204.055], ["M9", 57.500, 208.055], ["M9", 57.500, 212.055], ["M9", 87.500, 29.055], ["M9", 87.500, 33.055], ["M9", 87.500, 37.055], ["M9", 78.221, 29.055], ["M9", 78.221, 33.055], ["M9", 78.221, 37.055], ["M9", 87.500, 79.055], ["M9", 87.500, 83.055], ["M9", 87.500, 87.055], ["M9", 78.221, 79.055], ["M9", 78.221, 83.055], ["M9", 78.221, 87.055], ["M9", 87.500, 129.055], ["M9", 87.500, 133.055], ["M9", 87.500, 137.055], ["M9", 78.221, 129.055], ["M9", 78.221, 133.055], ["M9", 78.221, 137.055], ["M9", 87.500, 179.055], ["M9", 87.500, 183.055], ["M9", 87.500, 187.055], ["M9", 78.221, 179.055], ["M9", 78.221, 183.055], ["M9", 78.221, 187.055], ["M9", 87.500, 229.055], ["M9", 87.500, 233.055], ["M9", 87.500, 237.055], ["M9", 78.221, 229.055], ["M9", 78.221, 233.055], ["M9", 78.221, 237.055], ["M9", 117.500, 4.055], ["M9", 117.500, 8.055], ["M9", 117.500, 12.055], ["M9", 107.500, 4.055], ["M9", 107.500, 8.055], ["M9", 107.500, 12.055], ["M9", 117.500, 54.055], ["M9", 117.500, 58.055], ["M9", 117.500, 62.055], ["M9", 107.500, 54.055], ["M9", 107.500, 58.055], ["M9", 107.500, 62.055], ["M9", 117.500, 104.055], ["M9", 117.500, 108.055], ["M9", 117.500, 112.055], ["M9", 107.500, 104.055], ["M9", 107.500, 108.055], ["M9", 107.500, 112.055], ["M9", 117.500, 154.055], ["M9", 117.500, 158.055], ["M9", 117.500, 162.055], ["M9", 107.500, 154.055], ["M9", 107.500, 158.055], ["M9", 107.500, 162.055], ["M9", 117.500, 204.055], ["M9", 117.500, 208.055], ["M9", 117.500, 212.055], ["M9", 107.500, 204.055], ["M9", 107.500, 208.055], ["M9", 107.500, 212.055], ["M9", 137.500, 29.055], ["M9", 137.500, 33.055], ["M9", 137.500, 37.055], ["M9", 128.221, 29.055], ["M9", 128.221, 33.055], ["M9", 128.221, 37.055], ["M9", 137.500, 79.055], ["M9", 137.500, 83.055], ["M9", 137.500, 87.055], ["M9", 128.221, 79.055], ["M9", 128.221, 83.055], ["M9", 128.221, 87.055], ["M9", 137.500, 129.055], ["M9", 137.500, 133.055], ["M9", 137.500, 137.055], ["M9", 128.221, 129.055], ["M9", 128.221, 133.055], ["M9", 128.221, 137.055], ["M9", 137.500, 179.055], ["M9", 137.500, 183.055], ["M9", 137.500, 187.055], ["M9", 128.221, 179.055], ["M9", 128.221, 183.055], ["M9", 128.221, 187.055], ["M9", 137.500, 229.055], ["M9", 137.500, 233.055], ["M9", 137.500, 237.055], ["M9", 128.221, 229.055], ["M9", 128.221, 233.055], ["M9", 128.221, 237.055], ["M9", 167.500, 4.055], ["M9", 167.500, 8.055], ["M9", 167.500, 12.055], ["M9", 157.500, 4.055], ["M9", 157.500, 8.055], ["M9", 157.500, 12.055], ["M9", 167.500, 54.055], ["M9", 167.500, 58.055], ["M9", 167.500, 62.055], ["M9", 157.500, 54.055], ["M9", 157.500, 58.055], ["M9", 157.500, 62.055], ["M9", 167.500, 104.055], ["M9", 167.500, 108.055], ["M9", 167.500, 112.055], ["M9", 157.500, 104.055], ["M9", 157.500, 108.055], ["M9", 157.500, 112.055], ["M9", 167.500, 154.055], ["M9", 167.500, 158.055], ["M9", 167.500, 162.055], ["M9", 157.500, 154.055], ["M9", 157.500, 158.055], ["M9", 157.500, 162.055], ["M9", 167.500, 204.055], ["M9", 167.500, 208.055], ["M9", 167.500, 212.055], ["M9", 157.500, 204.055], ["M9", 157.500, 208.055], ["M9", 157.500, 212.055], ["M9", 187.500, 29.055], ["M9", 187.500, 33.055], ["M9", 187.500, 37.055], ["M9", 178.221, 29.055], ["M9", 178.221, 33.055], ["M9", 178.221, 37.055], ["M9", 187.500, 79.055], ["M9", 187.500, 83.055], ["M9", 187.500, 87.055], ["M9", 178.221, 79.055], ["M9", 178.221, 83.055], ["M9", 178.221, 87.055], ["M9", 187.500, 129.055], ["M9", 187.500, 133.055], ["M9", 187.500, 137.055], ["M9", 178.221, 129.055], ["M9", 178.221, 133.055], ["M9", 178.221, 137.055], ["M9", 187.500, 179.055], ["M9", 187.500, 183.055], ["M9", 187.500, 187.055], ["M9", 178.221, 179.055], ["M9", 178.221, 183.055], ["M9", 178.221, 187.055], ["M9", 187.500, 229.055], ["M9", 187.500, 233.055], ["M9", 187.500, 237.055], ["M9", 178.221, 229.055], ["M9", 178.221, 233.055], ["M9", 178.221, 237.055], ["M9", 217.500, 4.055], ["M9", 217.500, 8.055], ["M9", 217.500, 12.055], ["M9", 207.500, 4.055], ["M9", 207.500, 8.055], ["M9", 207.500, 12.055], ["M9", 217.500, 54.055], ["M9", 217.500, 58.055], ["M9", 217.500, 62.055], ["M9", 207.500, 54.055], ["M9", 207.500, 58.055], ["M9", 207.500, 62.055], ["M9", 217.500, 104.055], ["M9", 217.500, 108.055], ["M9", 217.500, 112.055], ["M9", 207.500, 104.055], ["M9", 207.500, 108.055], ["M9", 207.500, 112.055], ["M9", 217.500, 154.055], ["M9", 217.500, 158.055], ["M9", 217.500, 162.055], ["M9", 207.500, 154.055], ["M9", 207.500, 158.055], ["M9", 207.500, 162.055], ["M9", 217.500, 204.055], ["M9", 217.500, 208.055], ["M9", 217.500, 212.055], ["M9", 207.500, 204.055], ["M9", 207.500, 208.055], ["M9", 207.500, 212.055], ["M9", 237.500, 29.055], ["M9", 237.500, 33.055], ["M9", 237.500, 37.055], ["M9", 228.221, 29.055], ["M9", 228.221, 33.055], ["M9", 228.221, 37.055], ["M9", 237.500, 79.055], ["M9", 237.500, 83.055], ["M9", 237.500, 87.055], ["M9", 228.221, 79.055], ["M9", 228.221, 83.055], ["M9", 228.221, 87.055], ["M9", 237.500, 129.055], ["M9", 237.500, 133.055], ["M9", 237.500, 137.055], ["M9", 228.221, 129.055], ["M9", 228.221, 133.055], ["M9", 228.221, 137.055], ["M9", 237.500, 179.055], ["M9", 237.500, 183.055], ["M9", 237.500, 187.055], ["M9", 228.221, 179.055], ["M9", 228.221, 183.055], ["M9", 228.221, 187.055], ["M9", 237.500, 229.055], ["M9", 237.500, 233.055], ["M9", 237.500, 237.055], ["M9", 228.221, 229.055], ["M9", 228.221, 233.055], ["M9", 228.221, 237.055], ["M9", 267.500, 4.055], ["M9", 267.500, 8.055], ["M9", 267.500, 12.055], ["M9", 257.500, 4.055], ["M9", 257.500, 8.055], ["M9", 257.500, 12.055], ["M9", 267.500, 54.055], ["M9", 267.500, 58.055], ["M9", 267.500, 62.055], ["M9", 257.500, 54.055], ["M9", 257.500, 58.055], ["M9", 257.500, 62.055], ["M9", 267.500, 104.055], ["M9", 267.500, 108.055], ["M9", 267.500, 112.055], ["M9", 257.500, 104.055], ["M9", 257.500, 108.055], ["M9", 257.500, 112.055], ["M9", 267.500, 154.055], ["M9", 267.500, 158.055], ["M9", 267.500, 162.055], ["M9", 257.500, 154.055], ["M9", 257.500, 158.055], ["M9", 257.500, 162.055], ["M9", 267.500, 204.055], ["M9", 267.500, 208.055], ["M9", 267.500, 212.055], ["M9", 257.500, 204.055], ["M9", 257.500, 208.055], ["M9", 257.500, 212.055], ["M9", 287.500, 29.055], ["M9", 287.500, 33.055], ["M9", 287.500, 37.055], ["M9", 278.221, 29.055], ["M9", 278.221, 33.055], ["M9", 278.221, 37.055], ["M9", 287.500, 79.055], ["M9", 287.500, 83.055], ["M9", 287.500, 87.055], ["M9", 278.221, 79.055], ["M9", 278.221, 83.055], ["M9", 278.221, 87.055], ["M9", 287.500, 129.055], ["M9", 287.500, 133.055], ["M9", 287.500, 137.055], ["M9", 278.221, 129.055], ["M9", 278.221, 133.055], ["M9", 278.221, 137.055], ["M9", 287.500, 179.055], ["M9", 287.500, 183.055], ["M9", 287.500, 187.055], ["M9", 278.221, 179.055], ["M9", 278.221, 183.055], ["M9", 278.221, 187.055], ["M9", 287.500, 229.055], ["M9", 287.500, 233.055], ["M9", 287.500, 237.055], ["M9", 278.221, 229.055], ["M9", 278.221, 233.055], ["M9", 278.221, 237.055], ["M9", 317.500, 4.055], ["M9", 317.500, 8.055], ["M9", 317.500, 12.055], ["M9", 307.500, 4.055], ["M9", 307.500, 8.055], ["M9", 307.500, 12.055], ["M9", 317.500, 54.055], ["M9", 317.500, 58.055], ["M9", 317.500, 62.055], ["M9", 307.500, 54.055], ["M9", 307.500, 58.055], ["M9", 307.500, 62.055], ["M9", 317.500, 104.055], ["M9", 317.500, 108.055], ["M9", 317.500, 112.055], ["M9", 307.500, 104.055], ["M9", 307.500, 108.055], ["M9", 307.500, 112.055], ["M9", 317.500, 154.055], ["M9", 317.500, 158.055], ["M9", 317.500, 162.055], ["M9", 307.500, 154.055], ["M9", 307.500, 158.055], ["M9", 307.500, 162.055], ["M9", 317.500, 204.055], ["M9", 317.500, 208.055], ["M9", 317.500, 212.055], ["M9", 307.500, 204.055], ["M9", 307.500, 208.055], ["M9", 307.500, 212.055], ["M9", 337.500, 29.055], ["M9", 337.500, 33.055], ["M9", 337.500, 37.055], ["M9", 328.221, 29.055], ["M9", 328.221, 33.055], ["M9", 328.221, 37.055], ["M9", 337.500, 79.055], ["M9", 337.500, 83.055], ["M9", 337.500, 87.055], ["M9", 328.221, 79.055], ["M9", 328.221, 83.055], ["M9", 328.221, 87.055], ["M9", 337.500, 129.055], ["M9", 337.500, 133.055], ["M9", 337.500, 137.055], ["M9", 328.221, 129.055], ["M9", 328.221, 133.055], ["M9", 328.221, 137.055], ["M9", 337.500, 179.055], ["M9", 337.500, 183.055], ["M9", 337.500, 187.055], ["M9", 328.221, 179.055], ["M9", 328.221, 183.055], ["M9", 328.221, 187.055], ["M9", 337.500, 229.055], ["M9", 337.500, 233.055], ["M9", 337.500, 237.055], ["M9", 328.221, 229.055], ["M9", 328.221, 233.055], ["M9", 328.221, 237.055], ["M9", 367.500, 4.055], ["M9", 367.500, 8.055], ["M9", 367.500, 12.055], ["M9", 357.500, 4.055], ["M9", 357.500, 8.055], ["M9", 357.500, 12.055], ["M9", 367.500, 54.055], ["M9", 367.500, 58.055], ["M9", 367.500, 62.055], ["M9", 357.500, 54.055], ["M9", 357.500, 58.055], ["M9", 357.500, 62.055], ["M9", 367.500, 104.055], ["M9", 367.500, 108.055], ["M9", 367.500, 112.055], ["M9", 357.500, 104.055], ["M9", 357.500, 108.055], ["M9", 357.500, 112.055], ["M9", 367.500, 154.055], ["M9", 367.500, 158.055], ["M9", 367.500, 162.055], ["M9", 357.500, 154.055], ["M9", 357.500, 158.055], ["M9", 357.500, 162.055], ["M9", 367.500, 204.055], ["M9", 367.500, 208.055], ["M9", 367.500, 212.055], ["M9", 357.500, 204.055], ["M9", 357.500, 208.055], ["M9", 357.500, 212.055], ["M9", 387.500, 29.055], ["M9", 387.500, 33.055], ["M9", 387.500, 37.055], ["M9", 378.221, 29.055], ["M9", 378.221, 33.055], ["M9", 378.221, 37.055], ["M9", 387.500, 79.055], ["M9", 387.500, 83.055], ["M9", 387.500, 87.055], ["M9", 378.221, 79.055], ["M9", 378.221, 83.055], ["M9", 378.221, 87.055], ["M9", 387.500, 129.055], ["M9", 387.500, 133.055], ["M9", 387.500, 137.055], ["M9", 378.221, 129.055], ["M9", 378.221, 133.055], ["M9", 378.221, 137.055], ["M9", 387.500, 179.055], ["M9", 387.500, 183.055], ["M9", 387.500, 187.055], ["M9", 378.221, 179.055], ["M9", 378.221, 183.055], ["M9", 378.221, 187.055], ["M9", 387.500, 229.055], ["M9", 387.500, 233.055], ["M9", 387.500, 237.055], ["M9", 378.221, 229.055], ["M9", 378.221, 233.055], ["M9", 378.221, 237.055], ["M9", 417.500, 4.055], ["M9", 417.500, 8.055], ["M9", 417.500, 12.055], ["M9", 407.500, 4.055], ["M9", 407.500, 8.055], ["M9", 407.500, 12.055], ["M9", 417.500, 54.055], ["M9", 417.500, 58.055], ["M9", 417.500, 62.055], ["M9", 407.500, 54.055], ["M9", 407.500, 58.055], ["M9", 407.500, 62.055], ["M9", 417.500, 104.055], ["M9", 417.500, 108.055], ["M9", 417.500, 112.055], ["M9", 407.500, 104.055], ["M9", 407.500, 108.055], ["M9", 407.500, 112.055], ["M9", 417.500, 154.055], ["M9", 417.500, 158.055], ["M9", 417.500, 162.055], ["M9", 407.500, 154.055], ["M9", 407.500, 158.055], ["M9", 407.500, 162.055], ["M9", 417.500, 204.055], ["M9", 417.500, 208.055], ["M9", 417.500, 212.055], ["M9", 407.500, 204.055], ["M9", 407.500, 208.055], ["M9", 407.500, 212.055], ["M9", 437.500, 29.055], ["M9", 437.500, 33.055], ["M9", 437.500, 37.055], ["M9", 428.221, 29.055], ["M9", 428.221, 33.055], ["M9", 428.221, 37.055], ["M9", 437.500, 79.055], ["M9", 437.500, 83.055], ["M9", 437.500, 87.055], ["M9", 428.221, 79.055], ["M9", 428.221, 83.055], ["M9", 428.221, 87.055], ["M9", 437.500, 129.055], ["M9", 437.500, 133.055], ["M9", 437.500, 137.055], ["M9", 428.221, 129.055], ["M9", 428.221, 133.055], ["M9", 428.221, 137.055], ["M9", 437.500, 179.055], ["M9", 437.500, 183.055], ["M9", 437.500, 187.055], ["M9", 428.221, 179.055], ["M9", 428.221, 183.055], ["M9", 428.221, 187.055], ["M9", 437.500, 229.055], ["M9", 437.500, 233.055], ["M9", 437.500, 237.055], ["M9", 428.221, 229.055], ["M9", 428.221, 233.055], ["M9", 428.221, 237.055], ["M9", 467.500, 4.055], ["M9", 467.500, 8.055], ["M9", 467.500, 12.055], ["M9", 457.500, 4.055], ["M9", 457.500, 8.055], ["M9", 457.500, 12.055], ["M9", 467.500, 54.055], ["M9", 467.500, 58.055], ["M9", 467.500, 62.055], ["M9", 457.500, 54.055], ["M9", 457.500, 58.055], ["M9", 457.500, 62.055], ["M9", 467.500, 104.055], ["M9", 467.500, 108.055], ["M9", 467.500, 112.055], ["M9", 457.500, 104.055], ["M9", 457.500, 108.055], ["M9", 457.500, 112.055], ["M9", 467.500, 154.055], ["M9", 467.500, 158.055], ["M9", 467.500, 162.055], ["M9", 457.500, 154.055], ["M9", 457.500, 158.055], ["M9", 457.500, 162.055], ["M9", 467.500, 204.055], ["M9", 467.500, 208.055], ["M9", 467.500, 212.055], ["M9", 457.500, 204.055], ["M9", 457.500, 208.055], ["M9", 457.500, 212.055]]
sources.VSS = [["M9", 12.500, 29.055], ["M9", 12.500, 33.055], ["M9", 12.500, 37.055], ["M9", 3.221, 29.055], ["M9", 3.221, 33.055], ["M9", 3.221, 37.055], ["M9", 12.500, 79.055], ["M9", 12.500, 83.055], ["M9", 12.500, 87.055], ["M9", 3.221, 79.055], ["M9", 3.221, 83.055], ["M9", 3.221, 87.055], ["M9", 12.500, 129.055], ["M9", 12.500, 133.055], ["M9", 12.500, 137.055], ["M9", 3.221, 129.055], ["M9", 3.221, 133.055], ["M9", 3.221, 137.055], ["M9", 12.500, 179.055], ["M9", 12.500, 183.055], ["M9", 12.500, 187.055], ["M9", 3.221, 179.055], ["M9", 3.221, 183.055], ["M9", 3.221, 187.055], ["M9", 12.500, 229.055], ["M9", 12.500, 233.055], ["M9", 12.500, 237.055], ["M9", 3.221, 229.055], ["M9", 3.221, 233.055], ["M9", 3.221, 237.055], ["M9", 42.500, 4.055], ["M9", 42.500, 8.055], ["M9", 42.500, 12.055], ["M9", 32.500, 4.055], ["M9", 32.500, 8.055], ["M9", 32.500, 12.055], ["M9", 42.500, 54.055], ["M9", 42.500, 58.055], ["M9", 42.500, 62.055], ["M9", 32.500, 54.055], ["M9", 32.500, 58.055], ["M9", 32.500, 62.055], ["M9", 42.500, 104.055], ["M9", 42.500, 108.055], ["M9", 42.500, 112.055], ["M9", 32.500, 104.055], ["M9", 32.500, 108.055], ["M9", 32.500, 112.055], ["M9", 42.500, 154.055], ["M9", 42.500, 158.055], ["M9", 42.500, 162.055], ["M9", 32.500, 154.055], ["M9", 32.500, 158.055], ["M9", 32.500, 162.055], ["M9", 42.500, 204.055], ["M9", 42.500, 208.055], ["M9", 42.500, 212.055], ["M9", 32.500, 204.055], ["M9", 32.500, 208.055], ["M9", 32.500, 212.055], ["M9", 62.500, 29.055], ["M9", 62.500, 33.055], ["M9", 62.500, 37.055], ["M9", 53.221, 29.055], ["M9", 53.221, 33.055], ["M9", 53.221, 37.055], ["M9", 62.500, 79.055], ["M9", 62.500, 83.055], ["M9", 62.500, 87.055], ["M9", 53.221, 79.055], ["M9", 53.221, 83.055], ["M9", 53.221, 87.055], ["M9", 62.500, 129.055], ["M9", 62.500, 133.055], ["M9", 62.500, 137.055], ["M9", 53.221, 129.055], ["M9", 53.221, 133.055], ["M9", 53.221, 137.055], ["M9", 62.500, 179.055], ["M9", 62.500, 183.055], ["M9", 62.500, 187.055], ["M9", 53.221, 179.055], ["M9", 53.221, 183.055], ["M9", 53.221, 187.055], ["M9", 62.500, 229.055], ["M9", 62.500, 233.055], ["M9", 62.500, 237.055], ["M9", 53.221, 229.055], ["M9", 53.221, 233.055], ["M9", 53.221, 237.055], ["M9", 92.500, 4.055], ["M9", 92.500, 8.055], ["M9", 92.500, 12.055], ["M9", 82.500, 4.055], ["M9", 82.500, 8.055], ["M9", 82.500, 12.055], ["M9", 92.500, 54.055], ["M9", 92.500, 58.055], ["M9", 92.500, 62.055], ["M9", 82.500, 54.055], ["M9", 82.500, 58.055], ["M9", 82.500, 62.055], ["M9", 92.500, 104.055], ["M9", 92.500, 108.055], ["M9", 92.500, 112.055], ["M9", 82.500, 104.055], ["M9", 82.500, 108.055], ["M9", 82.500, 112.055], ["M9", 92.500, 154.055], ["M9", 92.500, 158.055], ["M9", 92.500, 162.055], ["M9", 82.500, 154.055], ["M9", 82.500, 158.055], ["M9", 82.500, 162.055], ["M9", 92.500, 204.055], ["M9", 92.500, 208.055], ["M9", 92.500, 212.055], ["M9", 82.500, 204.055], ["M9", 82.500, 208.055], ["M9", 82.500, 212.055], ["M9", 112.500, 29.055], ["M9", 112.500, 33.055], ["M9", 112.500, 37.055], ["M9", 103.221, 29.055], ["M9", 103.221, 33.055], ["M9", 103.221, 37.055], ["M9", 112.500, 79.055], ["M9", 112.500, 83.055], ["M9", 112.500, 87.055], ["M9", 103.221, 79.055], ["M9", 103.221, 83.055], ["M9", 103.221, 87.055], ["M9", 112.500, 129.055], ["M9", 112.500, 133.055], ["M9", 112.500, 137.055], ["M9", 103.221, 129.055], ["M9", 103.221, 133.055], ["M9", 103.221, 137.055], ["M9", 112.500, 179.055], ["M9", 112.500, 183.055], ["M9", 112.500, 187.055], ["M9", 103.221, 179.055], ["M9", 103.221, 183.055], ["M9", 103.221, 187.055], ["M9", 112.500, 229.055], ["M9", 112.500, 233.055], ["M9", 112.500, 237.055], ["M9", 103.221, 229.055], ["M9", 103.221, 233.055], ["M9", 103.221, 237.055], ["M9", 142.500, 4.055], ["M9", 142.500, 8.055], ["M9", 142.500, 12.055], ["M9", 132.500, 4.055], ["M9", 132.500, 8.055], ["M9", 132.500, 12.055], ["M9", 142.500, 54.055], ["M9", 142.500, 58.055], ["M9", 142.500, 62.055], ["M9", 132.500, 54.055], ["M9", 132.500, 58.055], ["M9", 132.500, 62.055], ["M9", 142.500, 104.055], ["M9", 142.500, 108.055], ["M9", 142.500, 112.055], ["M9", 132.500, 104.055], ["M9", 132.500, 108.055], ["M9", 132.500, 112.055], ["M9", 142.500, 154.055], ["M9", 142.500, 158.055], ["M9", 142.500, 162.055], ["M9", 132.500, 154.055], ["M9", 132.500, 158.055], ["M9", 132.500, 162.055], ["M9", 142.500, 204.055], ["M9", 142.500, 208.055], ["M9", 142.500, 212.055], ["M9", 132.500, 204.055], ["M9", 132.500, 208.055], ["M9", 132.500, 212.055], ["M9", 162.500, 29.055], ["M9", 162.500, 33.055], ["M9", 162.500, 37.055], ["M9", 153.221, 29.055], ["M9", 153.221, 33.055], ["M9", 153.221, 37.055], ["M9", 162.500, 79.055], ["M9", 162.500, 83.055], ["M9", 162.500, 87.055], ["M9", 153.221, 79.055], ["M9", 153.221, 83.055], ["M9", 153.221, 87.055], ["M9", 162.500, 129.055], ["M9", 162.500, 133.055], ["M9", 162.500, 137.055], ["M9", 153.221, 129.055], ["M9", 153.221, 133.055], ["M9", 153.221, 137.055], ["M9", 162.500, 179.055], ["M9", 162.500, 183.055], ["M9", 162.500, 187.055], ["M9", 153.221, 179.055], ["M9", 153.221, 183.055], ["M9", 153.221, 187.055], ["M9", 162.500, 229.055], ["M9", 162.500, 233.055], ["M9", 162.500, 237.055], ["M9", 153.221, 229.055], ["M9", 153.221, 233.055], ["M9", 153.221, 237.055], ["M9", 192.500, 4.055], ["M9", 192.500, 8.055], ["M9", 192.500, 12.055], ["M9", 182.500, 4.055], ["M9", 182.500, 8.055], ["M9", 182.500, 12.055], ["M9", 192.500, 54.055], ["M9", 192.500, 58.055], ["M9", 192.500, 62.055], ["M9", 182.500, 54.055], ["M9", 182.500, 58.055], ["M9", 182.500, 62.055], ["M9", 192.500, 104.055], ["M9", 192.500, 108.055], ["M9", 192.500, 112.055], ["M9", 182.500, 104.055], ["M9", 182.500, 108.055], ["M9", 182.500, 112.055], ["M9", 192.500, 154.055], ["M9", 192.500, 158.055], ["M9", 192.500, 162.055], ["M9", 182.500, 154.055], ["M9", 182.500, 158.055], ["M9", 182.500, 162.055], ["M9", 192.500, 204.055], ["M9", 192.500, 208.055], ["M9", 192.500, 212.055], ["M9", 182.500, 204.055], ["M9", 182.500, 208.055], ["M9", 182.500, 212.055], ["M9", 212.500, 29.055], ["M9", 212.500, 33.055], ["M9", 212.500, 37.055], ["M9", 203.221, 29.055], ["M9", 203.221, 33.055], ["M9", 203.221, 37.055], ["M9", 212.500, 79.055], ["M9", 212.500, 83.055], ["M9", 212.500, 87.055], ["M9", 203.221, 79.055], ["M9", 203.221, 83.055], ["M9", 203.221, 87.055], ["M9", 212.500, 129.055], ["M9", 212.500, 133.055], ["M9", 212.500, 137.055], ["M9", 203.221, 129.055], ["M9", 203.221, 133.055], ["M9", 203.221, 137.055], ["M9", 212.500, 179.055], ["M9", 212.500, 183.055], ["M9", 212.500, 187.055], ["M9", 203.221, 179.055], ["M9", 203.221, 183.055], ["M9", 203.221, 187.055], ["M9", 212.500, 229.055], ["M9", 212.500, 233.055], ["M9", 212.500, 237.055], ["M9", 203.221, 229.055], ["M9", 203.221, 233.055], ["M9", 203.221, 237.055], ["M9", 242.500, 4.055], ["M9", 242.500, 8.055], ["M9", 242.500, 12.055], ["M9", 232.500, 4.055], ["M9", 232.500, 8.055], ["M9", 232.500, 12.055], ["M9", 242.500, 54.055], ["M9", 242.500, 58.055], ["M9", 242.500, 62.055], ["M9", 232.500, 54.055], ["M9", 232.500, 58.055], ["M9", 232.500, 62.055], ["M9", 242.500, 104.055], ["M9", 242.500, 108.055], ["M9", 242.500, 112.055], ["M9", 232.500, 104.055], ["M9", 232.500, 108.055], ["M9", 232.500, 112.055], ["M9", 242.500, 154.055], ["M9", 242.500, 158.055], ["M9", 242.500, 162.055], ["M9", 232.500, 154.055], ["M9", 232.500, 158.055], ["M9", 232.500, 162.055], ["M9", 242.500, 204.055], ["M9", 242.500, 208.055], ["M9", 242.500, 212.055], ["M9", 232.500, 204.055], ["M9", 232.500, 208.055], ["M9", 232.500, 212.055], ["M9", 262.500, 29.055], ["M9", 262.500, 33.055], ["M9", 262.500, 37.055], ["M9", 253.221, 29.055], ["M9", 253.221, 33.055], ["M9", 253.221, 37.055], ["M9", 262.500, 79.055], ["M9", 262.500, 83.055], ["M9", 262.500, 87.055], ["M9", 253.221, 79.055], ["M9", 253.221, 83.055], ["M9", 253.221, 87.055], ["M9", 262.500, 129.055], ["M9", 262.500, 133.055], ["M9", 262.500, 137.055], ["M9", 253.221, 129.055], ["M9", 253.221, 133.055], ["M9", 253.221, 137.055], ["M9", 262.500, 179.055], ["M9", 262.500, 183.055], ["M9", 262.500, 187.055], ["M9", 253.221, 179.055], ["M9", 253.221, 183.055], ["M9", 253.221, 187.055], ["M9", 262.500, 229.055], ["M9", 262.500, 233.055], ["M9", 262.500, 237.055], ["M9", 253.221, 229.055], ["M9", 253.221, 233.055], ["M9", 253.221, 237.055], ["M9", 292.500, 4.055], ["M9", 292.500, 8.055], ["M9", 292.500, 12.055], ["M9", 282.500, 4.055], ["M9", 282.500, 8.055], ["M9", 282.500, 12.055], ["M9", 292.500, 54.055], ["M9", 292.500, 58.055], ["M9", 292.500, 62.055], ["M9", 282.500, 54.055], ["M9", 282.500, 58.055], ["M9", 282.500, 62.055], ["M9", 292.500, 104.055], ["M9", 292.500, 108.055], ["M9", 292.500, 112.055], ["M9", 282.500, 104.055], ["M9", 282.500, 108.055], ["M9", 282.500, 112.055], ["M9", 292.500, 154.055], ["M9", 292.500, 158.055], ["M9", 292.500, 162.055], ["M9", 282.500, 154.055], ["M9", 282.500, 158.055], ["M9", 282.500, 162.055], ["M9", 292.500, 204.055], ["M9", 292.500, 208.055], ["M9", 292.500, 212.055], ["M9", 282.500, 204.055], ["M9", 282.500, 208.055], ["M9", 282.500, 212.055], ["M9", 312.500, 29.055], ["M9", 312.500, 33.055], ["M9", 312.500, 37.055], ["M9", 303.221, 29.055], ["M9", 303.221, 33.055], ["M9", 303.221, 37.055], ["M9", 312.500, 79.055], ["M9", 312.500, 83.055], ["M9", 312.500, 87.055], ["M9", 303.221, 79.055], ["M9", 303.221, 83.055], ["M9", 303.221, 87.055], ["M9", 312.500, 129.055], ["M9", 312.500, 133.055], ["M9", 312.500, 137.055], ["M9", 303.221, 129.055], ["M9", 303.221, 133.055], ["M9", 303.221, 137.055], ["M9", 312.500, 179.055], ["M9", 312.500, 183.055], ["M9", 312.500, 187.055], ["M9", 303.221, 179.055], ["M9", 303.221, 183.055], ["M9", 303.221, 187.055], ["M9", 312.500, 229.055], ["M9", 312.500, 233.055], ["M9", 312.500, 237.055], ["M9", 303.221, 229.055], ["M9", 303.221, 233.055], ["M9", 303.221, 237.055], ["M9", 342.500, 4.055], ["M9", 342.500, 8.055], ["M9", 342.500, 12.055], ["M9", 332.500, 4.055], ["M9", 332.500, 8.055], ["M9", 332.500, 12.055], ["M9", 342.500, 54.055], ["M9", 342.500, 58.055], ["M9", 342.500, 62.055], ["M9", 332.500, 54.055], ["M9", 332.500, 58.055], ["M9", 332.500, 62.055], ["M9", 342.500, 104.055], ["M9", 342.500, 108.055], ["M9", 342.500, 112.055], ["M9", 332.500, 104.055], ["M9", 332.500, 108.055], ["M9", 332.500, 112.055], ["M9", 342.500, 154.055], ["M9", 342.500, 158.055], ["M9", 342.500, 162.055], ["M9", 332.500, 154.055], ["M9", 332.500, 158.055], ["M9", 332.500, 162.055], ["M9", 342.500, 204.055], ["M9", 342.500, 208.055], ["M9", 342.500, 212.055], ["M9", 332.500, 204.055], ["M9", 332.500, 208.055], ["M9", 332.500, 212.055], ["M9", 362.500, 29.055], ["M9", 362.500, 33.055], ["M9", 362.500, 37.055], ["M9", 353.221, 29.055], ["M9", 353.221, 33.055], ["M9", 353.221, 37.055], ["M9", 362.500, 79.055], ["M9", 362.500, 83.055], ["M9", 362.500, 87.055], ["M9", 353.221, 79.055], ["M9", 353.221, 83.055], ["M9", 353.221, 87.055], ["M9", 362.500, 129.055], ["M9", 362.500, 133.055], ["M9", 362.500, 137.055], ["M9", 353.221, 129.055], ["M9", 353.221, 133.055], ["M9", 353.221, 137.055], ["M9", 362.500, 179.055], ["M9", 362.500, 183.055], ["M9", 362.500, 187.055], ["M9", 353.221, 179.055], ["M9", 353.221, 183.055], ["M9", 353.221, 187.055], ["M9", 362.500, 229.055], ["M9", 362.500, 233.055], ["M9", 362.500, 237.055], ["M9", 353.221, 229.055], ["M9", 353.221, 233.055], ["M9", 353.221, 237.055], ["M9", 392.500, 4.055], ["M9", 392.500, 8.055], ["M9", 392.500, 12.055], ["M9", 382.500, 4.055], ["M9", 382.500, 8.055], ["M9", 382.500, 12.055], ["M9", 392.500, 54.055], ["M9", 392.500, 58.055], ["M9", 392.500, 62.055], ["M9", 382.500, 54.055], ["M9", 382.500, 58.055], ["M9", 382.500, 62.055], ["M9", 392.500, 104.055], ["M9", 392.500, 108.055], ["M9", 392.500, 112.055], ["M9", 382.500, 104.055], ["M9", 382.500, 108.055], ["M9", 382.500, 112.055], ["M9", 392.500, 154.055], ["M9", 392.500, 158.055], ["M9", 392.500, 162.055], ["M9", 382.500, 154.055], ["M9", 382.500, 158.055], ["M9", 382.500, 162.055], ["M9", 392.500, 204.055], ["M9", 392.500, 208.055], ["M9", 392.500, 212.055], ["M9", 382.500, 204.055], ["M9", 382.500, 208.055], ["M9", 382.500, 212.055], ["M9", 412.500, 29.055], ["M9", 412.500, 33.055], ["M9", 412.500, 37.055], ["M9", 403.221, 29.055], ["M9", 403.221, 33.055], ["M9", 403.221, 37.055], ["M9", 412.500, 79.055], ["M9", 412.500, 83.055], ["M9", 412.500, 87.055], ["M9", 403.221, 79.055], ["M9", 403.221, 83.055], ["M9", 403.221, 87.055], ["M9", 412.500, 129.055], ["M9", 412.500, 133.055], ["M9", 412.500, 137.055], ["M9", 403.221, 129.055], ["M9", 403.221, 133.055], ["M9", 403.221, 137.055], ["M9", 412.500, 179.055], ["M9", 412.500, 183.055], ["M9", 412.500, 187.055], ["M9", 403.221, 179.055], ["M9", 403.221, 183.055], ["M9", 403.221, 187.055], ["M9", 412.500, 229.055], ["M9", 412.500, 233.055], ["M9", 412.500, 237.055], ["M9", 403.221, 229.055], ["M9", 403.221, 233.055], ["M9", 403.221, 237.055], ["M9", 442.500, 4.055], ["M9", 442.500, 8.055], ["M9", 442.500, 12.055], ["M9", 432.500, 4.055], ["M9", 432.500, 8.055], ["M9", 432.500, 12.055], ["M9", 442.500, 54.055], ["M9", 442.500, 58.055], ["M9", 442.500, 62.055], ["M9", 432.500, 54.055], ["M9", 432.500, 58.055], ["M9", 432.500, 62.055], ["M9", 442.500, 104.055], ["M9", 442.500, 108.055], ["M9", 442.500, 112.055], ["M9", 432.500, 104.055], ["M9", 432.500, 108.055], ["M9", 432.500, 112.055], ["M9", 442.500, 154.055], ["M9", 442.500, 158.055], ["M9", 442.500, 162.055], ["M9", 432.500, 154.055], ["M9", 432.500, 158.055], ["M9", 432.500, 162.055], ["M9", 442.500, 204.055], ["M9", 442.500, 208.055], ["M9", 442.500, 212.055], ["M9", 432.500, 204.055], ["M9", 432.500, 208.055], ["M9", 432.500, 212.055], ["M9", 462.500, 29.055], ["M9", 462.500, 33.055], ["M9", 462.500, 37.055], ["M9", 453.221, 29.055], ["M9", 453.221, 33.055], ["M9", 453.221, 37.055], ["M9", 462.500, 79.055], ["M9", 462.500, 83.055], ["M9", 462.500, 87.055], ["M9", 453.221, 79.055], ["M9", 453.221, 83.055], ["M9", 453.221, 87.055], ["M9", 462.500, 129.055], ["M9", 462.500, 133.055], ["M9", 462.500, 137.055], ["M9", 453.221, 129.055], ["M9", 453.221, 133.055], ["M9", 453.221, 137.055], ["M9", 462.500, 179.055], ["M9", 462.500, 183.055], ["M9", 462.500, 187.055], ["M9", 453.221, 179.055], ["M9", 453.221, 183.055], ["M9", 453.221, 187.055], ["M9", 462.500, 229.055], ["M9", 462.500, 233.055], ["M9", 462.500, 237.055], ["M9", 453.221, 229.055], ["M9", 453.221, 233.055], ["M9", 453.221, 237.055]]

# crossings between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.req", "u_apb_cdc.ack"]
reason = "request and acknowledge of the APB crossing, each taken through a two-stage synchronizer on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.req_tag", "u_apb_slave.req_write", "u_apb_slave.req_index", "u_apb_slave.req_wdata"]
reason = "held by the APB side while its request is up; the core takes them once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb_cdc.ack_tag", "u_apb_cdc.ack_reject", "u_apb_cdc.ack_error", "u_apb_cdc.ack_rdata"]
reason = "held by the core while its acknowledge is up; the APB side reads them once the synchronized acknowledge rises"

# reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserts the core and APB-side core-alive reset synchronizers and the DAC and source port stages asynchronously; released through the synchronizers, the stages one cycle after the core's"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "asserts the APB reset synchronizer asynchronously and is released through it"

[[allow]]
what = "latch"
names = ["scan_lockup_8", "scan_lockup_9"]
reason = "each of the cluster's own scan chains ends in a lockup latch, transparent while its clock is low, ahead of its scan_out pin"

# inputs that the APB slave does not read
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the slave takes each transfer in its setup cycle and ends it with apb_pready, so apb_penable adds nothing; registers are word-addressed, and no writable register is wider than 18 bits"

# the tile is mutated and judged by its own bench at its own level; here the
# draw goes to the cluster's own modules, whose behaviour this bench tests
[[mutants.keep]]
module = "cst_tile"
reason = "mutated at its own level by the tile's bench"
