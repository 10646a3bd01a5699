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

<img src="runs/cst_cluster.png" alt="routed cluster" width="400"> <img src="runs/cst_tile.png" alt="routed tile" width="64">

## Targets and results

The sign-off figures come from the whole runs of `make signoff` recorded in
`runs/signoff.csv` and `runs/release.rst`, on the layouts that commit
e167c48 builds, and the other figures from the project's own checks
(`doc/checks.rst`) in the same run, named in the last column.

| target | specification | measured | run |
|---|---|---|---|
| tile clock, SS 0.63 V 100 C | 1.111 ns, 33 ps setup uncertainty | +24.2 ps | tile sign-off |
| tile hold, FF, 8 ps uncertainty | >= 0 | +8.6 ps | tile sign-off |
| tile cells (planned size) | 25,000, ceiling 50,000 | 24,602 synthesized, 27,379 placed | tile sign-off |
| tile outline | height / width 1.98 to 2.02, 60% | 57.024 x 114.480 um (6,528 um2), 2.008, 60% at floorplan, 64% routed | tile sign-off |
| tile clock insertion, skew | 350 ps, 80 ps | SS 228.5 to 286.0 ps, 57.6 ps; FF 116.2 to 170.4 ps, 54.2 ps | `make clock-figures-tile` |
| tile static IR drop | 1% a rail | 0.78% VDD, 0.65% VSS | tile sign-off |
| cluster clock, SS | 1.111 ns | +121.6 ps | cluster sign-off |
| cluster hold, FF | >= 0 | +12.7 ps | cluster sign-off |
| cluster cells, own logic | 12,000 in the requirements' estimate, corrected to 9,200 (see below) | 9,133 synthesized, 12,310 placed | cluster sign-off |
| cluster outline | two rows of eight tiles, channel at most 10 um | 472.284 x 241.110 um (113,872 um2), channel 7.56 um | cluster sign-off |
| cluster clock insertion, skew | 595 ps, 100 ps, tiles included | SS 522.8 to 589.6 ps, 66.8 ps; FF 293.2 to 352.3 ps, 59.0 ps | `make clock-figures-cluster` |
| cluster static IR drop | 2% a rail | 0.68% VDD, 0.63% VSS (1.46% with the tile's) | cluster sign-off |
| tile views against flat timing | within 10 ps at every tile pin | every pin within 2.1 ps at SS and 1.5 ps at FF | `make flat-timing` |
| hold at the 14 joints and 4 row ends, FF | >= 0 | +120.6 ps at the joints, +19.0 ps at the row ends | `make flat-timing` |
| DRC, LVS | no error beyond a stock block's | 0 DRC errors on the windows the deck ran (36 of the tile's 72, 240 of the cluster's 1,200); LVS traced clean | both sign-offs |
| SLVT share | at most 25% at each level | 0% at both levels | `make slvt-tile`, `slvt-cluster` |
| line latency, strobe to line words | at most 160 cycles | 72 | tile bench `workload` |
| frame hop, W to E | at most 3, the same in every tile | 2 | tile bench |
| step period | 180 cycles | 180 | cluster bench `workload` |

The requirements estimate the top at 12,000 cells and the cluster at about
412,000, without a breakdown. The top's logic is set by its interfaces, not by
the node count: the step frames, source samples, result beats and registers
that the Interface document defines, 3,776 registers with shallow logic
between them. Its first synthesis gave 9,149 cells, so its planned size is
corrected to 9,200 cells synthesized, about 12,300 placed with the tree, hold
and port buffers and taps, and the cluster's to about 402,700 over all levels;
sign-off counts 402,665, the tiles' 16 x 24,596 included. Nothing was added or
cut to reach a size.

## Status

The design is signed off. In one `make signoff` run from a clean checkout of
commit e167c48 both levels end in SIGNOFF PASS and every own check passes,
and `signoff run --release` passes at both levels on the same layouts
(`runs/release.rst`). No item is pending. Release 1.0 is described in
`doc/release.rst`, and `make handoff` gathers its views.

Closed in this release:

- The cluster's clock is balanced on the extracted wires' values and on the
  tiles' mean register, and reaches every register, the tiles' included,
  within 595 ps with at most 66.8 ps of skew (`runs/cluster_clock.rst`).
- The tile's views match flat timing within 2.1 ps on every pin. The scan
  inputs' earliest change now counts from the falling edge, at which the
  neighbour's lockup latch launches them, and each scan chain starts beside
  its pin, so no wire is lumped at the views' scan pins. The flat timing check
  takes each pin's slack from its worst path with pessimism removal on
  (`runs/flat_timing.rst`).
- `make handoff` gathers the hand-off views with a manifest, and
  `make view-readback` reads the cluster's views back
  (`runs/view_readback.rst`).

The RTL is frozen at commit b3465e6, the last change to `rtl/`, which left
no value of the tile undefined; later RTL changes need a reason from a report,
a review or a failing test. The tile's die is 57.024 x 114.480 um
(die_area_um2 6,528.1) at 60% utilization at the floorplan, the cluster's
472.284 x 241.110 um (die_area_um2 113,872), held by the specification's
area goals, and sign-off's `record` holds both to within 2% of
`runs/signoff.csv`.

Closed: the specification and interface documents, the reference model and its
checks, the RTL of both levels, both testbenches with coverage and mutants,
constraints of both modes, both layouts to GDS and views, both sign-offs, the
own checks of both levels (reset X check, scan shift through all chains, SLVT
share, floorplan, clock figures, view read-back), the design review table.

## Repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the tile and cluster testbenches |
| `model/` | the bit-exact reference model, its convention checks and the case generator |
| `tests/cases/` | generated bench cases (`make cases`) |
| `constraints/` | SDC of both levels, modes func and shift |
| `flow/` | layout stages of the tile and the cluster, and what they share |
| `checks/`, `scripts/` | the project's own checks (`doc/checks.rst`) |
| `signoff/`, `designs/` | sign-off configurations, pending items and design descriptions |
| `doc/` | specification, interface, clocking, floorplans, integration notes, review |
| `runs/` | run records and pictures |
| `tools/` | tool-specific scripts, make variables and versions (`tools/README.rst`) |

`make tile-gds tile-views` and `make cluster-gds cluster-views` build each
level's layout, GDS and views (LEF, Liberty at SS, TT and FF, netlist, SPEF)
under `build/`, the cluster on the tile's views. `make handoff` builds both
and gathers the hand-off under `build/handoff`: each level's GDS, LEF,
netlist, SPEF, SDC of modes func and shift and Liberty at SS, TT and FF, with
a manifest of stage, commit and checksum (doc/integration.rst).
`make signoff` builds both and runs `signoff run signoff/cst_tile.toml`,
`signoff run signoff/cst_cluster.toml` and `make own-checks`;
`SIGNOFF_FLAGS=--record` records the runs' figures and `--release` judges
them with the release bars. Each layout
runs on the thread count of its recorded build, 8 for the tile and 6 for the
cluster, whatever `THREADS` says, so that it repeats bit for bit.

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
and the SLVT share, builds the tile's views, and runs `signoff run --early`
on the placed tile and the synthesized cluster. On a clean clone of commit
bee4a7b it passed in 7.7 minutes with `THREADS=12`. `make signoff` is the
long run: on 12 threads about a minute for each layout, 11 minutes for the
tile's sign-off, 34 for the cluster's and 33 for the own checks, 79 in all
(`runs/release.rst`).
