include = "signoff/cst_tile.limits.toml"
design = "designs/cst_tile_r15.json"

[files]
synth = "build/cst_tile_r15/synth/cst_tile.v"
def = "build/cst_tile_r15/11_eco.def"
gds = "build/cst_tile_r15/cst_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/cst_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cst_tile.sdc"]

# abutted neighbors: 390 ps each way, and -50 ps of early arrival from a
# neighbor whose port registers are clocked ahead of this tile's mean
[[timing.port]]
name = "w_*"
input_ns = [-0.050, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "e_*"
input_ns = [-0.050, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [-0.050, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
input_ns = [-0.050, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["w_scan_in*", "e_scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup_0", "scan_lockup_1", "scan_lockup_2", "scan_lockup_3"]
reason = "each scan chain ends in a lockup latch, transparent while clk is low, ahead of its e_scan_out pin"

# the cluster feeds the M6 straps from its M7 straps; taken here as crossing every
# 10.8 um, the pitch of the tile's own M6 straps, so each strap has five feed points
[power.sources]
VDD = [
  ["M6", 5.4, 3.084], ["M6", 16.2, 3.084], ["M6", 27.0, 3.084], ["M6", 37.8, 3.084], ["M6", 48.6, 3.084],
  ["M6", 5.4, 13.884], ["M6", 16.2, 13.884], ["M6", 27.0, 13.884], ["M6", 37.8, 13.884], ["M6", 48.6, 13.884],
  ["M6", 5.4, 24.684], ["M6", 16.2, 24.684], ["M6", 27.0, 24.684], ["M6", 37.8, 24.684], ["M6", 48.6, 24.684],
  ["M6", 5.4, 35.484], ["M6", 16.2, 35.484], ["M6", 27.0, 35.484], ["M6", 37.8, 35.484], ["M6", 48.6, 35.484],
  ["M6", 5.4, 46.284], ["M6", 16.2, 46.284], ["M6", 27.0, 46.284], ["M6", 37.8, 46.284], ["M6", 48.6, 46.284],
  ["M6", 5.4, 57.084], ["M6", 16.2, 57.084], ["M6", 27.0, 57.084], ["M6", 37.8, 57.084], ["M6", 48.6, 57.084],
  ["M6", 5.4, 67.884], ["M6", 16.2, 67.884], ["M6", 27.0, 67.884], ["M6", 37.8, 67.884], ["M6", 48.6, 67.884],
  ["M6", 5.4, 78.684], ["M6", 16.2, 78.684], ["M6", 27.0, 78.684], ["M6", 37.8, 78.684], ["M6", 48.6, 78.684],
  ["M6", 5.4, 89.484], ["M6", 16.2, 89.484], ["M6", 27.0, 89.484], ["M6", 37.8, 89.484], ["M6", 48.6, 89.484],
  ["M6", 5.4, 100.284], ["M6", 16.2, 100.284], ["M6", 27.0, 100.284], ["M6", 37.8, 100.284], ["M6", 48.6, 100.284],
  ["M6", 5.4, 111.084], ["M6", 16.2, 111.084], ["M6", 27.0, 111.084], ["M6", 37.8, 111.084], ["M6", 48.6, 111.084],
]
VSS = [
  ["M6", 5.4, 2.7], ["M6", 16.2, 2.7], ["M6", 27.0, 2.7], ["M6", 37.8, 2.7], ["M6", 48.6, 2.7],
  ["M6", 5.4, 13.5], ["M6", 16.2, 13.5], ["M6", 27.0, 13.5], ["M6", 37.8, 13.5], ["M6", 48.6, 13.5],
  ["M6", 5.4, 24.3], ["M6", 16.2, 24.3], ["M6", 27.0, 24.3], ["M6", 37.8, 24.3], ["M6", 48.6, 24.3],
  ["M6", 5.4, 35.1], ["M6", 16.2, 35.1], ["M6", 27.0, 35.1], ["M6", 37.8, 35.1], ["M6", 48.6, 35.1],
  ["M6", 5.4, 45.9], ["M6", 16.2, 45.9], ["M6", 27.0, 45.9], ["M6", 37.8, 45.9], ["M6", 48.6, 45.9],
  ["M6", 5.4, 56.7], ["M6", 16.2, 56.7], ["M6", 27.0, 56.7], ["M6", 37.8, 56.7], ["M6", 48.6, 56.7],
  ["M6", 5.4, 67.5], ["M6", 16.2, 67.5], ["M6", 27.0, 67.5], ["M6", 37.8, 67.5], ["M6", 48.6, 67.5],
  ["M6", 5.4, 78.3], ["M6", 16.2, 78.3], ["M6", 27.0, 78.3], ["M6", 37.8, 78.3], ["M6", 48.6, 78.3],
  ["M6", 5.4, 89.1], ["M6", 16.2, 89.1], ["M6", 27.0, 89.1], ["M6", 37.8, 89.1], ["M6", 48.6, 89.1],
  ["M6", 5.4, 99.9], ["M6", 16.2, 99.9], ["M6", 27.0, 99.9], ["M6", 37.8, 99.9], ["M6", 48.6, 99.9],
  ["M6", 5.4, 110.7], ["M6", 16.2, 110.7], ["M6", 27.0, 110.7], ["M6", 37.8, 110.7], ["M6", 48.6, 110.7],
]
