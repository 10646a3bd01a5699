# cst_tile_1ghz: the solver tile of the 1 GHz speed grade, hardened once and placed sixteen times
kind = "block"
kit = "asap7"
cells = 50000                  # twice the 25,000-cell estimate, a ceiling

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000              # 1 GHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[[goal]]
figure = "bench_line_latency_cycles"
max = 160                      # step strobe to line-history outputs

[[goal]]
figure = "bench_frame_hop_cycles"
max = 3                        # west to east frame pass-through

[[goal]]
figure = "outline_aspect"
value = "die_height_um / die_width_um"
min = 1.98                     # the outline is twice as tall as wide
max = 2.02

[[goal]]
figure = "die_area_um2"
max = 6530                     # release 1.1's outline, 57.024 x 114.480 um, kept so that the grade is a drop-in
