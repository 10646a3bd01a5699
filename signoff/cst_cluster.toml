include = "signoff/cst_cluster.limits.toml"
design = "designs/cst_cluster.json"

[files]
synth = "build/cst_cluster/synth/cst_cluster.v"
def = "build/cst_cluster/8_eco.def"
gds = "build/cst_cluster/cst_cluster.gds"

[[macro]]
name = "cst_tile"
lef = "build/cst_tile/views/cst_tile.lef"
gds = "build/cst_tile/cst_tile.gds"
lib = { slow = "build/cst_tile/views/cst_tile_SS.lib", typical = "build/cst_tile/views/cst_tile_TT.lib", fast = "build/cst_tile/views/cst_tile_FF.lib" }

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

# written by scripts/cluster_bumps.py from the power grid of the layout
[power]
# 86 VDD and 85 VSS pads of 16 um, 50 um apart on each rail
sources.VDD = [["M9", 17.500, 15.205], ["M9", 17.500, 19.205], ["M9", 17.500, 23.205], ["M9", 7.500, 15.205], ["M9", 7.500, 19.205], ["M9", 7.500, 23.205], ["M9", 17.500, 65.205], ["M9", 17.500, 69.205], ["M9", 17.500, 73.205], ["M9", 7.500, 65.205], ["M9", 7.500, 69.205], ["M9", 7.500, 73.205], ["M9", 17.500, 115.205], ["M9", 17.500, 119.205], ["M9", 17.500, 123.205], ["M9", 7.500, 115.205], ["M9", 7.500, 119.205], ["M9", 7.500, 123.205], ["M9", 17.500, 165.205], ["M9", 17.500, 169.205], ["M9", 17.500, 173.205], ["M9", 7.500, 165.205], ["M9", 7.500, 169.205], ["M9", 7.500, 173.205], ["M9", 17.500, 215.205], ["M9", 17.500, 219.205], ["M9", 17.500, 223.205], ["M9", 7.500, 215.205], ["M9", 7.500, 219.205], ["M9", 7.500, 223.205], ["M9", 37.500, 40.205], ["M9", 37.500, 44.205], ["M9", 37.500, 48.205], ["M9", 37.500, 90.205], ["M9", 37.500, 94.205], ["M9", 37.500, 98.205], ["M9", 37.500, 140.205], ["M9", 37.500, 144.205], ["M9", 37.500, 148.205], ["M9", 37.500, 190.205], ["M9", 37.500, 194.205], ["M9", 37.500, 198.205], ["M9", 67.500, 15.205], ["M9", 67.500, 19.205], ["M9", 67.500, 23.205], ["M9", 57.500, 15.205], ["M9", 57.500, 19.205], ["M9", 57.500, 23.205], ["M9", 67.500, 65.205], ["M9", 67.500, 69.205], ["M9", 67.500, 73.205], ["M9", 57.500, 65.205], ["M9", 57.500, 69.205], ["M9", 57.500, 73.205], ["M9", 67.500, 115.205], ["M9", 67.500, 119.205], ["M9", 67.500, 123.205], ["M9", 57.500, 115.205], ["M9", 57.500, 119.205], ["M9", 57.500, 123.205], ["M9", 67.500, 165.205], ["M9", 67.500, 169.205], ["M9", 67.500, 173.205], ["M9", 57.500, 165.205], ["M9", 57.500, 169.205], ["M9", 57.500, 173.205], ["M9", 67.500, 215.205], ["M9", 67.500, 219.205], ["M9", 67.500, 223.205], ["M9", 57.500, 215.205], ["M9", 57.500, 219.205], ["M9", 57.500, 223.205], ["M9", 87.500, 40.205], ["M9", 87.500, 44.205], ["M9", 87.500, 48.205], ["M9", 87.500, 90.205], ["M9", 87.500, 94.205], ["M9", 87.500, 98.205], ["M9", 87.500, 140.205], ["M9", 87.500, 144.205], ["M9", 87.500, 148.205], ["M9", 87.500, 190.205], ["M9", 87.500, 194.205], ["M9", 87.500, 198.205], ["M9", 117.500, 15.205], ["M9", 117.500, 19.205], ["M9", 117.500, 23.205], ["M9", 107.500, 15.205], ["M9", 107.500, 19.205], ["M9", 107.500, 23.205], ["M9", 117.500, 65.205], ["M9", 117.500, 69.205], ["M9", 117.500, 73.205], ["M9", 107.500, 65.205], ["M9", 107.500, 69.205], ["M9", 107.500, 73.205], ["M9", 117.500, 115.205], ["M9", 117.500, 119.205], ["M9", 117.500, 123.205], ["M9", 107.500, 115.205], ["M9", 107.500, 119.205], ["M9", 107.500, 123.205], ["M9", 117.500, 165.205], ["M9", 117.500, 169.205], ["M9", 117.500, 173.205], ["M9", 107.500, 165.205], ["M9", 107.500, 169.205], ["M9", 107.500, 173.205], ["M9", 117.500, 215.205], ["M9", 117.500, 219.205], ["M9", 117.500, 223.205], ["M9", 107.500, 215.205], ["M9", 107.500, 219.205], ["M9", 107.500, 223.205], ["M9", 137.500, 40.205], ["M9", 137.500, 44.205], ["M9", 137.500, 48.205], ["M9", 137.500, 90.205], ["M9", 137.500, 94.205], ["M9", 137.500, 98.205], ["M9", 137.500, 140.205], ["M9", 137.500, 144.205], ["M9", 137.500, 148.205], ["M9", 137.500, 190.205], ["M9", 137.500, 194.205], ["M9", 137.500, 198.205], ["M9", 167.500, 15.205], ["M9", 167.500, 19.205], ["M9", 167.500, 23.205], ["M9", 157.500, 15.205], ["M9", 157.500, 19.205], ["M9", 157.500, 23.205], ["M9", 167.500, 65.205], ["M9", 167.500, 69.205], ["M9", 167.500, 73.205], ["M9", 157.500, 65.205], ["M9", 157.500, 69.205], ["M9", 157.500, 73.205], ["M9", 167.500, 115.205], ["M9", 167.500, 119.205], ["M9", 167.500, 123.205], ["M9", 157.500, 115.205], ["M9", 157.500, 119.205], ["M9", 157.500, 123.205], ["M9", 167.500, 165.205], ["M9", 167.500, 169.205], ["M9", 167.500, 173.205], ["M9", 157.500, 165.205], ["M9", 157.500, 169.205], ["M9", 157.500, 173.205], ["M9", 167.500, 215.205], ["M9", 167.500, 219.205], ["M9", 167.500, 223.205], ["M9", 157.500, 215.205], ["M9", 157.500, 219.205], ["M9", 157.500, 223.205], ["M9", 187.500, 40.205], ["M9", 187.500, 44.205], ["M9", 187.500, 48.205], ["M9", 187.500, 90.205], ["M9", 187.500, 94.205], ["M9", 187.500, 98.205], ["M9", 187.500, 140.205], ["M9", 187.500, 144.205], ["M9", 187.500, 148.205], ["M9", 187.500, 190.205], ["M9", 187.500, 194.205], ["M9", 187.500, 198.205], ["M9", 217.500, 15.205], ["M9", 217.500, 19.205], ["M9", 217.500, 23.205], ["M9", 207.500, 15.205], ["M9", 207.500, 19.205], ["M9", 207.500, 23.205], ["M9", 217.500, 65.205], ["M9", 217.500, 69.205], ["M9", 217.500, 73.205], ["M9", 207.500, 65.205], ["M9", 207.500, 69.205], ["M9", 207.500, 73.205], ["M9", 217.500, 115.205], ["M9", 217.500, 119.205], ["M9", 217.500, 123.205], ["M9", 207.500, 115.205], ["M9", 207.500, 119.205], ["M9", 207.500, 123.205], ["M9", 217.500, 165.205], ["M9", 217.500, 169.205], ["M9", 217.500, 173.205], ["M9", 207.500, 165.205], ["M9", 207.500, 169.205], ["M9", 207.500, 173.205], ["M9", 217.500, 215.205], ["M9", 217.500, 219.205], ["M9", 217.500, 223.205], ["M9", 207.500, 215.205], ["M9", 207.500, 219.205], ["M9", 207.500, 223.205], ["M9", 237.500, 40.205], ["M9", 237.500, 44.205], ["M9", 237.500, 48.205], ["M9", 237.500, 90.205], ["M9", 237.500, 94.205], ["M9", 237.500, 98.205], ["M9", 237.500, 140.205], ["M9", 237.500, 144.205], ["M9", 237.500, 148.205], ["M9", 237.500, 190.205], ["M9", 237.500, 194.205], ["M9", 237.500, 198.205], ["M9", 267.500, 15.205], ["M9", 267.500, 19.205], ["M9", 267.500, 23.205], ["M9", 257.500, 15.205], ["M9", 257.500, 19.205], ["M9", 257.500, 23.205], ["M9", 267.500, 65.205], ["M9", 267.500, 69.205], ["M9", 267.500, 73.205], ["M9", 257.500, 65.205], ["M9", 257.500, 69.205], ["M9", 257.500, 73.205], ["M9", 267.500, 115.205], ["M9", 267.500, 119.205], ["M9", 267.500, 123.205], ["M9", 257.500, 115.205], ["M9", 257.500, 119.205], ["M9", 257.500, 123.205], ["M9", 267.500, 165.205], ["M9", 267.500, 169.205], ["M9", 267.500, 173.205], ["M9", 257.500, 165.205], ["M9", 257.500, 169.205], ["M9", 257.500, 173.205], ["M9", 267.500, 215.205], ["M9", 267.500, 219.205], ["M9", 267.500, 223.205], ["M9", 257.500, 215.205], ["M9", 257.500, 219.205], ["M9", 257.500, 223.205], ["M9", 287.500, 40.205], ["M9", 287.500, 44.205], ["M9", 287.500, 48.205], ["M9", 287.500, 90.205], ["M9", 287.500, 94.205], ["M9", 287.500, 98.205], ["M9", 287.500, 140.205], ["M9", 287.500, 144.205], ["M9", 287.500, 148.205], ["M9", 287.500, 190.205], ["M9", 287.500, 194.205], ["M9", 287.500, 198.205], ["M9", 317.500, 15.205], ["M9", 317.500, 19.205], ["M9", 317.500, 23.205], ["M9", 307.500, 15.205], ["M9", 307.500, 19.205], ["M9", 307.500, 23.205], ["M9", 317.500, 65.205], ["M9", 317.500, 69.205], ["M9", 317.500, 73.205], ["M9", 307.500, 65.205], ["M9", 307.500, 69.205], ["M9", 307.500, 73.205], ["M9", 317.500, 115.205], ["M9", 317.500, 119.205], ["M9", 317.500, 123.205], ["M9", 307.500, 115.205], ["M9", 307.500, 119.205], ["M9", 307.500, 123.205], ["M9", 317.500, 165.205], ["M9", 317.500, 169.205], ["M9", 317.500, 173.205], ["M9", 307.500, 165.205], ["M9", 307.500, 169.205], ["M9", 307.500, 173.205], ["M9", 317.500, 215.205], ["M9", 317.500, 219.205], ["M9", 317.500, 223.205], ["M9", 307.500, 215.205], ["M9", 307.500, 219.205], ["M9", 307.500, 223.205], ["M9", 337.500, 40.205], ["M9", 337.500, 44.205], ["M9", 337.500, 48.205], ["M9", 337.500, 90.205], ["M9", 337.500, 94.205], ["M9", 337.500, 98.205], ["M9", 337.500, 140.205], ["M9", 337.500, 144.205], ["M9", 337.500, 148.205], ["M9", 337.500, 190.205], ["M9", 337.500, 194.205], ["M9", 337.500, 198.205], ["M9", 367.500, 15.205], ["M9", 367.500, 19.205], ["M9", 367.500, 23.205], ["M9", 357.500, 15.205], ["M9", 357.500, 19.205], ["M9", 357.500, 23.205], ["M9", 367.500, 65.205], ["M9", 367.500, 69.205], ["M9", 367.500, 73.205], ["M9", 357.500, 65.205], ["M9", 357.500, 69.205], ["M9", 357.500, 73.205], ["M9", 367.500, 115.205], ["M9", 367.500, 119.205], ["M9", 367.500, 123.205], ["M9", 357.500, 115.205], ["M9", 357.500, 119.205], ["M9", 357.500, 123.205], ["M9", 367.500, 165.205], ["M9", 367.500, 169.205], ["M9", 367.500, 173.205], ["M9", 357.500, 165.205], ["M9", 357.500, 169.205], ["M9", 357.500, 173.205], ["M9", 367.500, 215.205], ["M9", 367.500, 219.205], ["M9", 367.500, 223.205], ["M9", 357.500, 215.205], ["M9", 357.500, 219.205], ["M9", 357.500, 223.205], ["M9", 387.500, 40.205], ["M9", 387.500, 44.205], ["M9", 387.500, 48.205], ["M9", 387.500, 90.205], ["M9", 387.500, 94.205], ["M9", 387.500, 98.205], ["M9", 387.500, 140.205], ["M9", 387.500, 144.205], ["M9", 387.500, 148.205], ["M9", 387.500, 190.205], ["M9", 387.500, 194.205], ["M9", 387.500, 198.205], ["M9", 417.500, 15.205], ["M9", 417.500, 19.205], ["M9", 417.500, 23.205], ["M9", 407.500, 15.205], ["M9", 407.500, 19.205], ["M9", 407.500, 23.205], ["M9", 417.500, 65.205], ["M9", 417.500, 69.205], ["M9", 417.500, 73.205], ["M9", 407.500, 65.205], ["M9", 407.500, 69.205], ["M9", 407.500, 73.205], ["M9", 417.500, 115.205], ["M9", 417.500, 119.205], ["M9", 417.500, 123.205], ["M9", 407.500, 115.205], ["M9", 407.500, 119.205], ["M9", 407.500, 123.205], ["M9", 417.500, 165.205], ["M9", 417.500, 169.205], ["M9", 417.500, 173.205], ["M9", 407.500, 165.205], ["M9", 407.500, 169.205], ["M9", 407.500, 173.205], ["M9", 417.500, 215.205], ["M9", 417.500, 219.205], ["M9", 417.500, 223.205], ["M9", 407.500, 215.205], ["M9", 407.500, 219.205], ["M9", 407.500, 223.205], ["M9", 437.500, 40.205], ["M9", 437.500, 44.205], ["M9", 437.500, 48.205], ["M9", 437.500, 90.205], ["M9", 437.500, 94.205], ["M9", 437.500, 98.205], ["M9", 437.500, 140.205], ["M9", 437.500, 144.205], ["M9", 437.500, 148.205], ["M9", 437.500, 190.205], ["M9", 437.500, 194.205], ["M9", 437.500, 198.205], ["M9", 467.500, 15.205], ["M9", 467.500, 19.205], ["M9", 467.500, 23.205], ["M9", 457.500, 15.205], ["M9", 457.500, 19.205], ["M9", 457.500, 23.205], ["M9", 467.500, 65.205], ["M9", 467.500, 69.205], ["M9", 467.500, 73.205], ["M9", 457.500, 65.205], ["M9", 457.500, 69.205], ["M9", 457.500, 73.205], ["M9", 467.500, 115.205], ["M9", 467.500, 119.205], ["M9", 467.500, 123.205], ["M9", 457.500, 115.205], ["M9", 457.500, 119.205], ["M9", 457.500, 123.205], ["M9", 467.500, 165.205], ["M9", 467.500, 169.205], ["M9", 467.500, 173.205], ["M9", 457.500, 165.205], ["M9", 457.500, 169.205], ["M9", 457.500, 173.205], ["M9", 467.500, 215.205], ["M9", 467.500, 219.205], ["M9", 467.500, 223.205], ["M9", 457.500, 215.205], ["M9", 457.500, 219.205], ["M9", 457.500, 223.205]]
sources.VSS = [["M9", 12.500, 40.205], ["M9", 12.500, 44.205], ["M9", 12.500, 48.205], ["M9", 12.500, 90.205], ["M9", 12.500, 94.205], ["M9", 12.500, 98.205], ["M9", 12.500, 140.205], ["M9", 12.500, 144.205], ["M9", 12.500, 148.205], ["M9", 12.500, 190.205], ["M9", 12.500, 194.205], ["M9", 12.500, 198.205], ["M9", 42.500, 15.205], ["M9", 42.500, 19.205], ["M9", 42.500, 23.205], ["M9", 32.500, 15.205], ["M9", 32.500, 19.205], ["M9", 32.500, 23.205], ["M9", 42.500, 65.205], ["M9", 42.500, 69.205], ["M9", 42.500, 73.205], ["M9", 32.500, 65.205], ["M9", 32.500, 69.205], ["M9", 32.500, 73.205], ["M9", 42.500, 115.205], ["M9", 42.500, 119.205], ["M9", 42.500, 123.205], ["M9", 32.500, 115.205], ["M9", 32.500, 119.205], ["M9", 32.500, 123.205], ["M9", 42.500, 165.205], ["M9", 42.500, 169.205], ["M9", 42.500, 173.205], ["M9", 32.500, 165.205], ["M9", 32.500, 169.205], ["M9", 32.500, 173.205], ["M9", 42.500, 215.205], ["M9", 42.500, 219.205], ["M9", 42.500, 223.205], ["M9", 32.500, 215.205], ["M9", 32.500, 219.205], ["M9", 32.500, 223.205], ["M9", 62.500, 40.205], ["M9", 62.500, 44.205], ["M9", 62.500, 48.205], ["M9", 62.500, 90.205], ["M9", 62.500, 94.205], ["M9", 62.500, 98.205], ["M9", 62.500, 140.205], ["M9", 62.500, 144.205], ["M9", 62.500, 148.205], ["M9", 62.500, 190.205], ["M9", 62.500, 194.205], ["M9", 62.500, 198.205], ["M9", 92.500, 15.205], ["M9", 92.500, 19.205], ["M9", 92.500, 23.205], ["M9", 82.500, 15.205], ["M9", 82.500, 19.205], ["M9", 82.500, 23.205], ["M9", 92.500, 65.205], ["M9", 92.500, 69.205], ["M9", 92.500, 73.205], ["M9", 82.500, 65.205], ["M9", 82.500, 69.205], ["M9", 82.500, 73.205], ["M9", 92.500, 115.205], ["M9", 92.500, 119.205], ["M9", 92.500, 123.205], ["M9", 82.500, 115.205], ["M9", 82.500, 119.205], ["M9", 82.500, 123.205], ["M9", 92.500, 165.205], ["M9", 92.500, 169.205], ["M9", 92.500, 173.205], ["M9", 82.500, 165.205], ["M9", 82.500, 169.205], ["M9", 82.500, 173.205], ["M9", 92.500, 215.205], ["M9", 92.500, 219.205], ["M9", 92.500, 223.205], ["M9", 82.500, 215.205], ["M9", 82.500, 219.205], ["M9", 82.500, 223.205], ["M9", 112.500, 40.205], ["M9", 112.500, 44.205], ["M9", 112.500, 48.205], ["M9", 112.500, 90.205], ["M9", 112.500, 94.205], ["M9", 112.500, 98.205], ["M9", 112.500, 140.205], ["M9", 112.500, 144.205], ["M9", 112.500, 148.205], ["M9", 112.500, 190.205], ["M9", 112.500, 194.205], ["M9", 112.500, 198.205], ["M9", 142.500, 15.205], ["M9", 142.500, 19.205], ["M9", 142.500, 23.205], ["M9", 132.500, 15.205], ["M9", 132.500, 19.205], ["M9", 132.500, 23.205], ["M9", 142.500, 65.205], ["M9", 142.500, 69.205], ["M9", 142.500, 73.205], ["M9", 132.500, 65.205], ["M9", 132.500, 69.205], ["M9", 132.500, 73.205], ["M9", 142.500, 115.205], ["M9", 142.500, 119.205], ["M9", 142.500, 123.205], ["M9", 132.500, 115.205], ["M9", 132.500, 119.205], ["M9", 132.500, 123.205], ["M9", 142.500, 165.205], ["M9", 142.500, 169.205], ["M9", 142.500, 173.205], ["M9", 132.500, 165.205], ["M9", 132.500, 169.205], ["M9", 132.500, 173.205], ["M9", 142.500, 215.205], ["M9", 142.500, 219.205], ["M9", 142.500, 223.205], ["M9", 132.500, 215.205], ["M9", 132.500, 219.205], ["M9", 132.500, 223.205], ["M9", 162.500, 40.205], ["M9", 162.500, 44.205], ["M9", 162.500, 48.205], ["M9", 162.500, 90.205], ["M9", 162.500, 94.205], ["M9", 162.500, 98.205], ["M9", 162.500, 140.205], ["M9", 162.500, 144.205], ["M9", 162.500, 148.205], ["M9", 162.500, 190.205], ["M9", 162.500, 194.205], ["M9", 162.500, 198.205], ["M9", 192.500, 15.205], ["M9", 192.500, 19.205], ["M9", 192.500, 23.205], ["M9", 182.500, 15.205], ["M9", 182.500, 19.205], ["M9", 182.500, 23.205], ["M9", 192.500, 65.205], ["M9", 192.500, 69.205], ["M9", 192.500, 73.205], ["M9", 182.500, 65.205], ["M9", 182.500, 69.205], ["M9", 182.500, 73.205], ["M9", 192.500, 115.205], ["M9", 192.500, 119.205], ["M9", 192.500, 123.205], ["M9", 182.500, 115.205], ["M9", 182.500, 119.205], ["M9", 182.500, 123.205], ["M9", 192.500, 165.205], ["M9", 192.500, 169.205], ["M9", 192.500, 173.205], ["M9", 182.500, 165.205], ["M9", 182.500, 169.205], ["M9", 182.500, 173.205], ["M9", 192.500, 215.205], ["M9", 192.500, 219.205], ["M9", 192.500, 223.205], ["M9", 182.500, 215.205], ["M9", 182.500, 219.205], ["M9", 182.500, 223.205], ["M9", 212.500, 40.205], ["M9", 212.500, 44.205], ["M9", 212.500, 48.205], ["M9", 212.500, 90.205], ["M9", 212.500, 94.205], ["M9", 212.500, 98.205], ["M9", 212.500, 140.205], ["M9", 212.500, 144.205], ["M9", 212.500, 148.205], ["M9", 212.500, 190.205], ["M9", 212.500, 194.205], ["M9", 212.500, 198.205], ["M9", 242.500, 15.205], ["M9", 242.500, 19.205], ["M9", 242.500, 23.205], ["M9", 232.500, 15.205], ["M9", 232.500, 19.205], ["M9", 232.500, 23.205], ["M9", 242.500, 65.205], ["M9", 242.500, 69.205], ["M9", 242.500, 73.205], ["M9", 232.500, 65.205], ["M9", 232.500, 69.205], ["M9", 232.500, 73.205], ["M9", 242.500, 115.205], ["M9", 242.500, 119.205], ["M9", 242.500, 123.205], ["M9", 232.500, 115.205], ["M9", 232.500, 119.205], ["M9", 232.500, 123.205], ["M9", 242.500, 165.205], ["M9", 242.500, 169.205], ["M9", 242.500, 173.205], ["M9", 232.500, 165.205], ["M9", 232.500, 169.205], ["M9", 232.500, 173.205], ["M9", 242.500, 215.205], ["M9", 242.500, 219.205], ["M9", 242.500, 223.205], ["M9", 232.500, 215.205], ["M9", 232.500, 219.205], ["M9", 232.500, 223.205], ["M9", 262.500, 40.205], ["M9", 262.500, 44.205], ["M9", 262.500, 48.205], ["M9", 262.500, 90.205], ["M9", 262.500, 94.205], ["M9", 262.500, 98.205], ["M9", 262.500, 140.205], ["M9", 262.500, 144.205], ["M9", 262.500, 148.205], ["M9", 262.500, 190.205], ["M9", 262.500, 194.205], ["M9", 262.500, 198.205], ["M9", 292.500, 15.205], ["M9", 292.500, 19.205], ["M9", 292.500, 23.205], ["M9", 282.500, 15.205], ["M9", 282.500, 19.205], ["M9", 282.500, 23.205], ["M9", 292.500, 65.205], ["M9", 292.500, 69.205], ["M9", 292.500, 73.205], ["M9", 282.500, 65.205], ["M9", 282.500, 69.205], ["M9", 282.500, 73.205], ["M9", 292.500, 115.205], ["M9", 292.500, 119.205], ["M9", 292.500, 123.205], ["M9", 282.500, 115.205], ["M9", 282.500, 119.205], ["M9", 282.500, 123.205], ["M9", 292.500, 165.205], ["M9", 292.500, 169.205], ["M9", 292.500, 173.205], ["M9", 282.500, 165.205], ["M9", 282.500, 169.205], ["M9", 282.500, 173.205], ["M9", 292.500, 215.205], ["M9", 292.500, 219.205], ["M9", 292.500, 223.205], ["M9", 282.500, 215.205], ["M9", 282.500, 219.205], ["M9", 282.500, 223.205], ["M9", 312.500, 40.205], ["M9", 312.500, 44.205], ["M9", 312.500, 48.205], ["M9", 312.500, 90.205], ["M9", 312.500, 94.205], ["M9", 312.500, 98.205], ["M9", 312.500, 140.205], ["M9", 312.500, 144.205], ["M9", 312.500, 148.205], ["M9", 312.500, 190.205], ["M9", 312.500, 194.205], ["M9", 312.500, 198.205], ["M9", 342.500, 15.205], ["M9", 342.500, 19.205], ["M9", 342.500, 23.205], ["M9", 332.500, 15.205], ["M9", 332.500, 19.205], ["M9", 332.500, 23.205], ["M9", 342.500, 65.205], ["M9", 342.500, 69.205], ["M9", 342.500, 73.205], ["M9", 332.500, 65.205], ["M9", 332.500, 69.205], ["M9", 332.500, 73.205], ["M9", 342.500, 115.205], ["M9", 342.500, 119.205], ["M9", 342.500, 123.205], ["M9", 332.500, 115.205], ["M9", 332.500, 119.205], ["M9", 332.500, 123.205], ["M9", 342.500, 165.205], ["M9", 342.500, 169.205], ["M9", 342.500, 173.205], ["M9", 332.500, 165.205], ["M9", 332.500, 169.205], ["M9", 332.500, 173.205], ["M9", 342.500, 215.205], ["M9", 342.500, 219.205], ["M9", 342.500, 223.205], ["M9", 332.500, 215.205], ["M9", 332.500, 219.205], ["M9", 332.500, 223.205], ["M9", 362.500, 40.205], ["M9", 362.500, 44.205], ["M9", 362.500, 48.205], ["M9", 362.500, 90.205], ["M9", 362.500, 94.205], ["M9", 362.500, 98.205], ["M9", 362.500, 140.205], ["M9", 362.500, 144.205], ["M9", 362.500, 148.205], ["M9", 362.500, 190.205], ["M9", 362.500, 194.205], ["M9", 362.500, 198.205], ["M9", 392.500, 15.205], ["M9", 392.500, 19.205], ["M9", 392.500, 23.205], ["M9", 382.500, 15.205], ["M9", 382.500, 19.205], ["M9", 382.500, 23.205], ["M9", 392.500, 65.205], ["M9", 392.500, 69.205], ["M9", 392.500, 73.205], ["M9", 382.500, 65.205], ["M9", 382.500, 69.205], ["M9", 382.500, 73.205], ["M9", 392.500, 115.205], ["M9", 392.500, 119.205], ["M9", 392.500, 123.205], ["M9", 382.500, 115.205], ["M9", 382.500, 119.205], ["M9", 382.500, 123.205], ["M9", 392.500, 165.205], ["M9", 392.500, 169.205], ["M9", 392.500, 173.205], ["M9", 382.500, 165.205], ["M9", 382.500, 169.205], ["M9", 382.500, 173.205], ["M9", 392.500, 215.205], ["M9", 392.500, 219.205], ["M9", 392.500, 223.205], ["M9", 382.500, 215.205], ["M9", 382.500, 219.205], ["M9", 382.500, 223.205], ["M9", 412.500, 40.205], ["M9", 412.500, 44.205], ["M9", 412.500, 48.205], ["M9", 412.500, 90.205], ["M9", 412.500, 94.205], ["M9", 412.500, 98.205], ["M9", 412.500, 140.205], ["M9", 412.500, 144.205], ["M9", 412.500, 148.205], ["M9", 412.500, 190.205], ["M9", 412.500, 194.205], ["M9", 412.500, 198.205], ["M9", 442.500, 15.205], ["M9", 442.500, 19.205], ["M9", 442.500, 23.205], ["M9", 432.500, 15.205], ["M9", 432.500, 19.205], ["M9", 432.500, 23.205], ["M9", 442.500, 65.205], ["M9", 442.500, 69.205], ["M9", 442.500, 73.205], ["M9", 432.500, 65.205], ["M9", 432.500, 69.205], ["M9", 432.500, 73.205], ["M9", 442.500, 115.205], ["M9", 442.500, 119.205], ["M9", 442.500, 123.205], ["M9", 432.500, 115.205], ["M9", 432.500, 119.205], ["M9", 432.500, 123.205], ["M9", 442.500, 165.205], ["M9", 442.500, 169.205], ["M9", 442.500, 173.205], ["M9", 432.500, 165.205], ["M9", 432.500, 169.205], ["M9", 432.500, 173.205], ["M9", 442.500, 215.205], ["M9", 442.500, 219.205], ["M9", 442.500, 223.205], ["M9", 432.500, 215.205], ["M9", 432.500, 219.205], ["M9", 432.500, 223.205], ["M9", 462.500, 40.205], ["M9", 462.500, 44.205], ["M9", 462.500, 48.205], ["M9", 462.500, 90.205], ["M9", 462.500, 94.205], ["M9", 462.500, 98.205], ["M9", 462.500, 140.205], ["M9", 462.500, 144.205], ["M9", 462.500, 148.205], ["M9", 462.500, 190.205], ["M9", 462.500, 194.205], ["M9", 462.500, 198.205]]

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
reason = "asserts the core, DAC port and source port reset synchronizers and the core-alive flag on pclk asynchronously, and is released through them"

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
