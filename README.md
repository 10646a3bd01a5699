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

The figures come from the whole sign-off runs recorded in `runs/signoff.csv`,
the tile's (`runs/tile_defined.rst`) and the cluster's
(`runs/cluster_signoff.rst`), on the layouts that commit d598729
builds, and from the project's own checks (`doc/checks.rst`) on the same
layouts, named in the last column.

| target | specification | measured | run |
|---|---|---|---|
| tile clock, SS 0.63 V 100 C | 1.111 ns, 33 ps setup uncertainty | +36.1 ps | tile sign-off |
| tile hold, FF, 8 ps uncertainty | >= 0 | +9.7 ps | tile sign-off |
| tile cells (planned size) | 25,000, ceiling 50,000 | 24,602 synthesized, 27,402 placed | tile sign-off |
| tile outline | height / width 1.98 to 2.02, 60% | 57.024 x 114.480 um (6,528 um2), 2.008, 60% at floorplan, 64% routed | tile sign-off |
| tile clock insertion, skew | 350 ps, 80 ps | 254 to 289 ps, 35 ps | `make clock-figures-tile` |
| tile static IR drop | 1% a rail | 0.76% | tile sign-off |
| cluster clock, SS | 1.111 ns | +30.5 ps | cluster sign-off |
| cluster hold, FF | >= 0 | +10.3 ps | cluster sign-off |
| cluster cells, own logic | 12,000 planned, ceiling 24,000 | 9,133 synthesized | cluster sign-off |
| cluster outline | two rows of eight tiles, channel at most 10 um | 472.284 x 241.110 um (113,872 um2), channel 7.56 um | cluster sign-off |
| cluster clock insertion, skew | 595 ps, 100 ps, tiles included | 543 to 688 ps (mean 564 ps), 145 ps | `make clock-figures-cluster` |
| cluster static IR drop | 2% a rail | 0.65% VDD, 0.61% VSS (1.41% with the tile's) | cluster sign-off |
| tile views against flat timing | within 10 ps | 10.6 ps at SS (a scan pin), 3.5 ps at FF | `make flat-timing` |
| hold at the 14 joints and 4 row ends, FF | >= 0 | +109 ps and +52 ps at least | `make flat-timing` |
| DRC, LVS | no error beyond a stock block's | 0 at both levels | both sign-offs |
| SLVT share | at most 25% at each level | 0% at both levels | `make slvt-tile`, `slvt-cluster` |
| line latency, strobe to line words | at most 160 cycles | 72 | tile bench `workload` |
| frame hop, W to E | at most 3, the same in every tile | 2 | tile bench |
| step period | 180 cycles | 180 | cluster bench `workload` |

## Status

The RTL is frozen at commit b3465e6, the last change to `rtl/`, which left
no value of the tile undefined; later RTL changes need a reason from a report,
a review or a failing test. The tile's die is 57.024 x 114.480 um
(die_area_um2 6,528.1) at 60% utilization at the floorplan, the cluster's
472.284 x 241.110 um (die_area_um2 113,872), and sign-off's `record` holds
both to within 2% of `runs/signoff.csv`.

Both levels pass their whole sign-off: `signoff run signoff/cst_tile.toml`
and `signoff run signoff/cst_cluster.toml` each end in SIGNOFF PASS
(`runs/tile_defined.rst`, `runs/cluster_signoff.rst`). `make signoff`
rebuilds both levels from a clean checkout to GDS and views, runs both
sign-offs and the project's own checks.

Two of the own checks miss their targets, and `signoff/pending` lists them:

- The cluster's clock reaches its registers at 543 to 688 ps, the tiles'
  included, against 595 ps of insertion and 100 ps of skew. The latest are
  the 169 registers of the north strip. The flow balances the branches on
  estimated wire parasitics, and the routed trunk comes out faster than
  estimated, so the tiles' registers end earlier than the strips'.
- Flat timing matches the tile's views within 9.0 ps on every functional pin,
  but the setup slack through one scan output, which chains into the next
  tile, is 10.6 ps better flat than in the view, against 10 ps.

Closed: the specification and interface documents, the reference model and its
checks, the RTL of both levels, both testbenches with coverage and mutants,
constraints of both modes, both layouts to GDS and views, both sign-offs, the
own checks of both levels (reset X check, scan shift through all chains, SLVT
share, floorplan, flat timing, clock figures), the design review table.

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
level's layout, GDS and hand-off views (LEF, Liberty at SS, TT and FF,
netlist, SPEF, SDC) under `build/`, the cluster on the tile's views.
`make signoff` builds both and runs `signoff run signoff/cst_tile.toml`,
`signoff run signoff/cst_cluster.toml` and `make own-checks`. Each layout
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
258bca4 it passed in 8.5 minutes with `THREADS=12`. `make signoff` is the
long run: about 3 minutes for each layout, 18 minutes for the tile's
sign-off, 42 for the cluster's and an hour for the own checks, on 8 to 10
threads.
