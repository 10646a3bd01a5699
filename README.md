# Kangravalley-CST

Kangravalley-CST is the compensation-method switching solver of a real-time
power-electronics simulator. The tile `cst_tile` solves one linear subnetwork
of six nodes, twelve branch companions, two line ends and four ideal switches
every step of 180 cycles, 200 ns at 900 MHz or 180 ns in the 1 GHz grade: an
inverse-conductance multiply, an LDLT solve of the 4 x 4 switch system, the
compensation and the trapezoidal history updates, bit-exact against the
reference model. It is hardened once in ASAP7 and placed sixteen times in the
cluster `cst_cluster`, which adds the APB3 slave, the step timer, the
gate-state and source capture and the DAC result stream.

<img src="runs/cst_cluster_r15.png" alt="release 1.5 cluster, spare groups marked" width="400"> <img src="runs/cst_tile_r15.png" alt="release 1.5 tile, spare groups marked" width="64">

Release 1.5 is current: release 1.4's function (command 3 is clear and hold)
with two mends, laid out anew at 900 MHz with release 1.3's spare cells as
`cst_tile_r15` and `cst_cluster_r15`, a drop-in for release 1.4 in outline,
pins and budgets but not in chain lengths. The 1 GHz grade, `cst_tile_1ghz`
and `cst_cluster_1ghz`, is laid out again with the same mends and otherwise
keeps release 1.1's function.

- The tile forms each step's injection from the standing branch histories
  with the node codes of the configuration that the step reads, one node a
  cycle in the cycle before the lanes first read it. Releases 1.0 to 1.4 kept
  a sum per node built at the previous step's write-backs, so the first step
  after a reload that moved branches injected the histories at the old nodes.
  No cycle figure changes, and the tile holds 277 fewer flip-flops.
- `src_ready` and the DAC enable are one-flop stages loaded from the core's
  own reset synchronizer and cleared at once by `rst_n`. Releases 1.0 to 1.4
  took `src_ready` from a second synchronizer of `rst_n`, which could release
  an edge before the source capture and acknowledge a beat that was never
  written. `src_ready` now rises after edge E0 + 2, one cycle later.

(Specification, section Release 1.5; Interface, Launch; Integration notes,
Release 1.5; Design review, rows R1 to R3.) Releases 1.0 to 1.4 and the
grade's first layout carry both bugs.

## Targets and results

The figures below come from the whole sign-off runs with `--record` of the
working checkout (the tiles' at commit 39ab59e, the clusters' at 9a602dd) and
the own checks that followed (`runs/r15.rst`). `make -j3 signoff` on a clean
clone of commit 2d297c2 rebuilt the four layouts byte for byte and signed them
off again (`runs/release.rst`, Release 1.5 sign-off run).

### Release 1.5

| target | specification | release 1.5 | release 1.4 | run |
|---|---|---|---|---|
| SIGNOFF PASS, then `--release` | both levels | PASS, then `--release` PASS, at both levels | PASS, `--release` PASS | `signoff/cst_tile_r15.toml`, `cst_cluster_r15.toml` |
| tile clock, SS; hold, FF | 1.111 ns, 33 ps setup uncertainty; >= 0 | +50.2 ps; +8.2 ps | +42.5 ps; +10.0 ps | tile sign-off |
| tile cells, registers | 25,000, ceiling 50,000 | 24,206 synthesized, 4,669 registers, 27,547 placed | 24,663, 4,946 | tile sign-off |
| tile outline, utilization | 57.024 x 114.480 um; 60 +- 3% placed | equal; 61.3% placed | 62.4% | `make spare-tile-check-floorplan` |
| tile latest register, skew, SS | 291 ps, 80 ps | 224.0 ps, 56.1 ps | 230.0 ps, 60.1 ps | `make clock-figures-tile` |
| tile workload power, TT; static drop | 1% a rail | 6.68 mW; 0.77% | 7.34 mW; 0.74% | tile sign-off |
| cluster clock, SS; hold, FF | 1.111 ns; >= 0 | +120.7 ps; +9.1 ps | +106.6 ps; +6.9 ps | cluster sign-off |
| cluster insertion, skew, tiles included | 595 ps, 100 ps | SS 525.6 ps, 68.1 ps; FF 318.9 ps, 49.3 ps | SS 531.2 ps, 69.1 ps | `make clock-figures-cluster` |
| cluster workload power, TT; static drop | 2% a rail, 3% with the tile's | 113.2 mW; 0.66%, 1.43% with the tile's | 123.9 mW; 0.60% | cluster sign-off |
| views against flat timing | within 10 ps at SS, TT and FF | tile pins within 6.7 ps at SS, 5.2 ps (setup) and 4.1 ps (hold) at TT, 2.8 ps at FF, joints' hold +42.2 ps at FF; cluster classes within 5.6, 4.4 and 3.3 ps | SS 7.3, TT 5.2 / 4.1, FF 3.0 ps | `make flat-timing`, `make cluster-liberty-check` |
| pins and outline | release 1.3's | equal at both levels | equal | `make grade-pins-tile grade-pins-cluster` |
| spares | 32 and 98 groups, all unused | equal, dont_touch held | 1 of the tile's used | `make spare-tile-check-routed spare-cluster-check-routed` |
| chains | even spares each | tile 1,175, 1,175, 1,175, 1,176; cluster 9,400 or 9,408, 3,736, 72 | 1,244 and 1,245; 9,952 or 9,960 | `make scan-shift-tile scan-shift-cluster` |
| reload of moved branch words | the model, bit for bit | equal | fails at the first step after it | tile case and cluster case `reload` |
| source beat across a late core release | written | written | lost | `make r15-late-release`, probe on release 1.4 |
| line latency, frame hop, step | 160, 3, 180 cycles | 72, 2, 180 | 72, 2, 180 | benches |
| coverage; mutants | 90%; 85% and 70% | tile 99.9% lines, 98.4% branches, 29 of 30, 18 of 20; cluster 99.0% lines, 97.0% branches, 29 of 30, 18 of 20 | tile 30 of 30, 19 of 20; cluster 28 of 30, 18 of 20 | both sign-offs |
| SLVT share | at most 25% | 0% at both levels | 0% | `make slvt-tile slvt-cluster` |

### The 1 GHz grade

| target | specification | grade, release 1.5's mends | grade's first layout | run |
|---|---|---|---|---|
| SIGNOFF PASS, then `--release` | both levels | PASS, then `--release` PASS, at both levels | PASS | `signoff/cst_tile_1ghz.toml`, `cst_cluster_1ghz.toml` |
| tile clock, SS; hold, FF | 1.000 ns; >= 0 | +36.4 ps; +4.2 ps | +36.1 ps; +8.2 ps | tile sign-off |
| tile cells | ceiling 50,000 | 23,817 synthesized, 26,477 placed | 25,014, 27,420 | tile sign-off |
| tile workload power, TT; static drop | 1% a rail | 7.54 mW; 0.81% | 8.02 mW; 0.87% | tile sign-off |
| tile latest register, SS | 291 ps | 250.7 ps, skew 77.8 ps | 244.5 ps | `make clock-figures-tile` |
| cluster clock, SS; hold, FF | 1.000 ns; >= 0 | +51.6 ps; +8.5 ps | +50.4 ps; +3.4 ps | cluster sign-off |
| cluster workload power, TT; static drop | 2% a rail | 127.6 mW; 0.69% | 135.4 mW; 0.71% | cluster sign-off |
| cluster insertion, skew | 595 ps, 100 ps | SS 553.5 ps, 88.9 ps; FF 343.8 ps, 67.3 ps | SS 545.3 ps, 66.1 ps | `make clock-figures-cluster` |
| views against flat timing | within 10 ps at SS, TT and FF | tile pins within 6.7 ps at SS, 4.9 ps (setup) and 3.7 ps (hold) at TT, 2.9 ps at FF, joints' hold +19.1 ps at FF; cluster classes within 5.9, 4.5 and 3.3 ps | SS 6.7, FF 2.9 ps (TT not run) | `make flat-timing`, `make cluster-liberty-check` |
| pins and outline | release 1.1's | equal to release 1.3's, which equal release 1.1's, at both levels | equal | `make grade-pins-tile grade-pins-cluster` |
| SLVT share | at most 25% | tile 10.1%, cluster 2.1% | tile 4.8%, cluster 2.4% | `make slvt-tile slvt-cluster` |
| mutants | 85% and 70% | tile 29 of 30, 18 of 20; cluster 27 of 30, 18 of 20 | cluster 27 of 30, 18 of 20 | both sign-offs |

### Earlier releases

Release 1.4 (`cst_tile_eco2`, `cst_cluster_eco2`, command 3 as clear and hold
made in metal only on release 1.3's layouts), release 1.3 (`cst_tile_spare`,
`cst_cluster_spare`, spare cells), release 1.1 (`cst_tile_eco1`,
`cst_cluster_eco1`, the pivot-fault ECO on release 1.0's layouts) and release
1.0 (`cst_tile`, `cst_cluster`) were signed off at every level by one
`make signoff` each, the last on commits 6922de6 and f43dd21 (`runs/release.rst`,
Release 1.4 sign-off run), and carry both faults that release 1.5 mends.
Their sources, patches, ECO scripts (`flow/tile_eco/`, `flow/eco2/`,
`flow/eco*.mk`) and sign-off configurations stay in the tree, outside
`make signoff`, `make ci` and `make handoff`; at commit 4eb5a71 `make signoff`
rebuilds and signs them off and `make handoff` gathers their views. Their
figures are in `doc/release.rst` and in the README of that commit. The
tile's TT view of release 1.4 is within 5.2 ps in setup and 4.1 ps in hold of
flat timing, and its cluster's classes within 5.1 ps at TT
(`runs/flat_timing.rst`, The typical corner).

## Status

Release 1.5 and the 1 GHz grade are signed off: SIGNOFF PASS at all four
levels, and both sets of own checks passed (`make own-checks-r15`,
`make own-checks-grade`). One `make -j3 signoff THREADS=15
SIGNOFF_FLAGS=--record` on a clean clone of commit 2d297c2 then ended in
SIGNOFF PASS at all four levels with both sets of own checks passing, exit 0
after 93 minutes; it rebuilt the four layouts byte for byte and recorded
every figure unchanged (`runs/release.rst`, Release 1.5 sign-off run).
On that build, `signoff run --release` then passed at all four levels, record
included, and `make handoff` gathered release 1.5 in `build/handoff_r15` and
the grade in `build/handoff_1ghz`.

Open:

- The late core release (a source beat across a core reset whose
  synchronizer releases an edge late) is tested outside the sign-off, on RTL
  only, by `make r15-late-release` and `make grade-late-release`, since a
  sign-off bench may not reach inside the design; the sign-off's benches
  check `src_ready`'s edge after every reset.
- Row R3 of the design review: the APB side's `u_core_alive` samples the
  core reset's release apart from the core. By reasoning it cannot answer a
  new request as a cut one within the `rst_n` bound of one period from the
  pin, and no run provokes it; it is left as it is, since a change would move
  the published timing of the first access after a core reset.
- The cluster's reload case moves only branch words, so its networks after
  the reload are not physical; a whole real network is reloaded in the tile
  case.
- The shift mode is not compared between the views and flat timing.

Closed in release 1.5: both mends in RTL, with tests that fail on release
1.4's RTL and on the grade's first RTL and pass on the mended RTL; the
Specification, Interface, Integration notes, Model, Verification, Checks
and Design review at release 1.5; four layouts signed off with their records;
the typical corner in the comparison of views with flat timing at every
handed-off level; `make signoff`, `make ci` and `make handoff` at release 1.5.

## Repository

| folder | content |
|---|---|
| `rtl/` | release 1.0's RTL, one module per file; later releases are patches in `eco/` |
| `tb/` | the tile and cluster testbenches (release 1.0's), and `tb/grade_1ghz.patch`, the 1 GHz grade's cluster bench changes |
| `eco/` | `eco1.patch` (release 1.1), `eco2.patch` (release 1.4), `r15.patch` (release 1.5, after both) and `grade_r15.patch` (the grade's mends and tests, after `eco1.patch` and `tb/grade_1ghz.patch`), each applied by make to a copy of the sources under `build/` |
| `model/` | the bit-exact reference model, its convention checks and the case generator |
| `tests/cases/` | generated bench cases (`make cases`) and the probes' inputs |
| `constraints/` | SDC of both levels and of the grade, modes func and shift |
| `flow/` | layout stages of the tile and the cluster, their settings for each release, the spare placement, the make files of each release (`flow/r15.mk`, `flow/grade.mk`), and the ECO stages of releases 1.1 and 1.4 |
| `checks/`, `scripts/` | the project's own checks (`doc/checks.rst`) |
| `signoff/`, `designs/` | sign-off configurations and design descriptions of every level |
| `doc/` | specification, interface, clocking, floorplans, integration notes, model, verification, checks, review, releases |
| `runs/` | run records, `runs.rst`, `signoff.csv` and pictures |
| `tools/` | tool-specific scripts, make variables and versions (`tools/README.rst`) |

`make r15-tile-build` and `make r15-cluster-build` build release 1.5's
layouts, GDS and views (LEF, Liberty at SS, TT and FF, netlist, SPEF) under
`build/cst_tile_r15` and `build/cst_cluster_r15`, the cluster on the tile's
views; `make grade-tile-build` and `make grade-cluster-build` build the
grade's under `build/cst_tile_1ghz` and `build/cst_cluster_1ghz`.
`make handoff` gathers release 1.5 in `build/handoff_r15`, with both spare
maps and the chain lengths, and the grade in `build/handoff_1ghz`: each
level's GDS, LEF, netlist, SPEF, SDC of modes func and shift and Liberty at
SS, TT and FF, with a manifest of stage, commit and checksum.
`make signoff` builds the four levels and release 1.3's layouts, which are
the pins' reference, runs `signoff run` on `signoff/cst_tile_r15.toml`,
`signoff/cst_cluster_r15.toml`, `signoff/cst_tile_1ghz.toml` and
`signoff/cst_cluster_1ghz.toml`, and runs `make own-checks-r15` and
`make own-checks-grade`. Run it as

    make -j3 signoff THREADS=15

The builds run one after the other on their pinned threads (8 for the tile,
6 for the cluster), so that they repeat bit for bit; each sign-off and set
of own checks runs on `THREADS / 3`, and a cluster's sign-off follows its
tile's. `SIGNOFF_FLAGS=--record` records the runs' figures in
`runs/signoff.csv`, and `--release` judges them with the release bars.

## Tools

The project needs the installed `signoff` command, which is its sign-off, the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge,
Verilator, Python 3 with NumPy, and the ASAP7 platform under `$FLOW_HOME`.

## Test command

    make ci

applies the patches to copies of the sources, runs the model's convention
checks and checks that the committed cases are current, runs `signoff run
--only lock,design,bench,coverage,mutants` on release 1.5's tile and cluster,
takes release 1.5's tile through synthesis, floorplan, scan, placement with
its spares and stitching, holds it to the floorplan check with the spare
items, proves the stitched netlist equal to the RTL, runs the reset X checks,
the scan shift, the late core release and its probe and the SLVT share,
builds the tile's views and runs `signoff run --early` on the placed tile and
the synthesized cluster. Then it runs `signoff run --only lock,design,bench`
on both 1 GHz configurations and the grade's late core release, and takes the
grade's tile through placement with the floorplan check, the SLVT share and
`signoff run --early`. On a clean clone of commit 2b92900 with an empty HOME
and the environment cleared but for `PATH`, `.ci/run` (`make ci THREADS=12`)
passed in 9.4 minutes.
