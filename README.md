# Kangravalley-CST

Kangravalley-CST is the compensation-method switching solver of a real-time
power-electronics simulator. The tile `cst_tile` solves one linear subnetwork
of six nodes, twelve branch companions, two line ends and four ideal switches
every 200 ns (180 cycles at 900 MHz): an inverse-conductance multiply, an LDLT
solve of the 4 x 4 switch system, the compensation and the trapezoidal history
updates, bit-exact against the reference model. It is hardened once in ASAP7
and placed sixteen times in the cluster `cst_cluster`, which adds the APB3
slave, the step timer, the gate-state and source capture and the DAC result
stream.

<img src="runs/cst_tile.png" alt="routed tile" width="120">

## Targets and results

Tile figures come from the whole sign-off run `tile_pins` on the layout of
commit 6367263 (`runs/tile_pins.rst`; the run before it, `tile_final`, is in
`runs/tile_signoff.rst`), bench figures from the CI runs on the same commit,
cluster figures from the runs named in `runs/runs.rst`.

| target | specification | measured | run |
|---|---|---|---|
| tile clock, SS 0.63 V 100 C | 1.111 ns, 33 ps setup uncertainty | +28.3 ps | tile_pins |
| tile hold, FF, 8 ps uncertainty | >= 0 | +2.3 ps | tile_pins |
| tile cells (planned size) | 25,000, ceiling 50,000 | 24,995 synthesised, 27,720 placed | tile_pins |
| tile outline | height / width 1.98 to 2.02, 60% | 57.456 x 114.480 um, 1.993, 64% placed | tile_pins |
| tile clock insertion, skew | 350 ps, 80 ps | 254 ps, 71 ps | tile_pins |
| tile static IR drop | 1% a rail | 0.71% | tile_pins |
| tile DRC, router, antennas | 0 | 0, 0, none in the kit | tile_pins |
| SLVT share | at most 25% at each level | 0% (tile and cluster netlists) | CI `slvt-tile`, `slvt-cluster` |
| line latency, strobe to line words | at most 160 cycles | 72 | tile bench `workload` |
| frame hop, W to E | at most 3, the same in every tile | 2 | tile bench |
| step period | 180 cycles | 180 | cluster bench `workload` |
| cluster cells, own logic | 12,000 planned, ceiling 24,000 | 9,223 synthesised | `make synth-cluster` |
| cluster clock insertion, skew | 595 ps, 100 ps | 783 to 863 ps, 80 ps, after the tree, before routing | runs/cluster_layout.rst |
| cluster setup at SS | >= 0 | -68 ps after the tree, placement estimate | runs/cluster_layout.rst |
| cluster IR drop, DRC, LVS | 2%, 0 | not routed, not run | |
| tile views against flat timing | within 10 ps | not run | |

## Status

The tile is signed off: `signoff run signoff/cst_tile.toml` gave SIGNOFF PASS
(run `tile_pins`), with hold at the fast corner thin at +2.3 ps. The cluster
is **not signed off**: its layout reaches the clock tree with setup open by 68
ps at SS (the step number from the west strip to the DAC header in the east),
and its global route overflows at the channel's mouths once timing repair has
added buffers there (a trial detailed route without those repairs connected
every tile pin with no violation); the open items, each with its figure, are
in `signoff/pending`, and the causes in `runs/cluster_layout.rst`. The RTL is
not frozen yet.

Closed: the specification and interface documents, the reference model and its
circuit-theory checks, the RTL of both levels, both testbenches with their
coverage and mutants, constraints of both modes, the tile flow from synthesis
to GDS and views, the own checks (reset X check, SLVT share, scan shift, floor
plan), the design review table.

Open: the cluster layout to GDS and its whole sign-off, the flat timing of the
cluster against the tile's views, and the cluster's own scan chains.

## Repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the tile and cluster testbenches |
| `model/` | the bit-exact reference model, its convention checks and the case generator |
| `tests/cases/` | generated bench cases (`make cases`) |
| `constraints/` | SDC of both levels, modes func and shift |
| `flow/` | layout stages of the tile and the cluster |
| `checks/`, `scripts/` | the project's own checks (`doc/checks.rst`) |
| `signoff/`, `designs/` | sign-off configurations, pending items and design descriptions |
| `doc/` | specification, interface, clocking, floorplans, integration notes, review |
| `runs/` | run records and pictures |
| `tools/` | tool-specific scripts, make variables and versions (`tools/README.rst`) |

`make synth-tile`, `make tile-eco tile-gds tile-views` and `make synth-cluster`
build the tile's netlist, layout, GDS and views (LEF, Liberty at SS, TT and FF,
netlist, SPEF, SDC) under `build/`. `make signoff` is not written yet; the
sign-off runs are `signoff run signoff/cst_tile.toml` and
`signoff run signoff/cst_cluster.toml`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge,
Verilator, Python 3 with NumPy, and the ASAP7 platform under `$FLOW_HOME`.

## Test command

    make ci

runs the model's convention checks, checks that the committed cases are
current, runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, takes the tile through synthesis, floorplan, scan, placement and
stitching, holds the placed tile to the floorplan and scan targets, proves
the stitched netlist equal to the RTL, runs the reset X checks, the scan shift
and the SLVT share, and runs `signoff run --early` on the placed tile and the
synthesised cluster.
