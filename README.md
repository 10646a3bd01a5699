# Kangravalley-CST

Kangravalley-CST is the compensation-method switching solver of a real-time
power-electronics simulator. The tile `cst_tile` solves one linear subnetwork
of six nodes, twelve branch companions, two line ends and four ideal switches
every step of 180 cycles, 200 ns at 900 MHz or 180 ns in the 1 GHz grade: an
inverse-conductance multiply, an LDLT
solve of the 4 x 4 switch system, the compensation and the trapezoidal history
updates, bit-exact against the reference model. It is hardened once in ASAP7
and placed sixteen times in the cluster `cst_cluster`, which adds the APB3
slave, the step timer, the gate-state and source capture and the DAC result
stream. Release 1.3 lays both levels out again with spare cells, and release
1.4 uses them: command 3 becomes clear and hold, made in metal only.

<img src="runs/cst_cluster.png" alt="routed cluster" width="400"> <img src="runs/cst_tile.png" alt="routed tile" width="64">

## Targets and results

### Release 1.4

Release 1.4 is current. It gives the step command 3, reserved until now, a
meaning: clear and hold. The tile clears every branch history, the branch
injection and both received line words, as a clear and step does, and then
holds, so a host can take the simulated network out of service with its
histories at zero and start the next run from rest; before, it could only
clear and step and then hold, which left the histories of that step's
sources and line words behind. COMMAND accepts 3 and turns it into 2 at its
launch, and the DAC headers and FLAGS carry the beats' flags 4 and 5
(Specification, Clear and hold; Interface, Clear and hold and First access
after a cut; Integration notes, Release 1.4).

The change is ECO 2, made in metal only on release 1.3's routed layouts,
`cst_tile_eco2` and `cst_cluster_eco2`: every cell keeps its master and place,
the tile takes one spare OR2 and a tie, the cluster moves one pin of each of
two released gates, and only the changed nets are routed, with every other net
held. The masks that change are M2, M3, M4 and the cuts V1, V2 and V3; the base
layers, V0, M1 and every layer from V4 up are release 1.3's. The 1 GHz grade
carries no spares and stays release 1.1's function. The figures below are
those of the Release 1.4 sign-off run (`runs/release.rst`), made in parts on
clean clones of commits 6922de6 and f43dd21, which rebuilt the ECO layouts
byte for byte as first made for `runs/tile_eco2.rst` and
`runs/cluster_eco2.rst`.

<img src="runs/cst_tile_eco2.png" alt="release 1.4 tile, used spare and changed nets marked" width="64"> <img src="runs/cst_cluster_eco2.png" alt="release 1.4 cluster, changed nets marked" width="300">

| target | specification | release 1.4 | release 1.3 | run |
|---|---|---|---|---|
| SIGNOFF PASS, then `--release` | both ECO levels | PASS, then `--release` PASS, at both levels | PASS | both ECO sign-offs |
| cells added, removed, resized, moved | 0 | 0, 0, 0, 0 at both levels | -- | ECO sign-offs, goals and frozen |
| nets rerouted | at most the first held-net routing | tile 5 of 5, cluster 4 of 4 | -- | ECO sign-offs, goals |
| base layers, ports, pins, pin order, outline, clock tree, layers from V4 up | unchanged | unchanged at both levels | -- | ECO sign-offs, frozen; `flow/eco2/mask_compare.py` |
| tile clock, SS; hold, FF | 1.111 ns; >= 0 | +42.5 ps; +10.0 ps | +42.5 ps; +10.0 ps | tile ECO sign-off |
| cluster clock, SS; hold, FF | 1.111 ns; >= 0 | +106.6 ps; +6.9 ps | +106.6 ps; +6.9 ps | cluster ECO sign-off |
| clock latencies against release 1.3's | within 1 ps | within 1 ps, own checks of ECO 2 passed | -- | `make eco2-port-latency eco2-register-latency` |
| tile latest register, SS; cluster insertion, skew | 291 ps; 595 ps, 100 ps | 230.0 ps; 531.2 ps, 69.1 ps | 230.0 ps; 531.2 ps, 69.1 ps | `make clock-figures-tile clock-figures-cluster` |
| tile views against release 1.3's | within 1 ps off the changed paths | within 0.07 ps | -- | `make eco2-compare-views` |
| views against flat timing | within 10 ps; joints' hold at FF >= 0 | passed in the own checks of ECO 2 | within 7.3 ps; +19.2 ps | `make flat-timing cluster-liberty-check` |
| workload power, TT; static drop | -- ; 1% and 2% a rail | tile 7.34 mW, 0.68% / 0.74%; cluster 123.9 mW, 0.60% / 0.57% | the same | both ECO sign-offs |
| chains, pins and outline | release 1.3's | equal at both levels | -- | `make eco2-chain-lengths eco2-pins-tile eco2-pins-cluster` |
| spares | used ones marked, the rest tied | tile 1 of 512 used, cluster 0 of 1,518 | -- | `make eco2-tile-check-floorplan eco2-cluster-check-floorplan` |
| first core access after a cut | the Interface's bound | 7 wait states at 100 MHz, swept over phases at 15 `pclk` periods | not bounded | cluster bench `stress`, `workload` |
| mutants | 85% and 70% | tile 30 of 30, 19 of 20; cluster 28 of 30, 18 of 20, `release_cut` caught | cluster 27 of 30, 17 of 20 | both ECO sign-offs, mutants |

### Release 1.3

Release 1.3 was current before release 1.4. It is release 1.1's function at 900 MHz laid out
anew with spare cells at both levels, `cst_tile_spare` and
`cst_cluster_spare`, as a drop-in for release 1.1 in layout, pins and timing
but not in chain lengths (Specification, Spare cells; Integration notes,
Release 1.3). The spares serve the next functional change, which can then be
a metal-only ECO that keeps the base masks: each tile carries 32 groups on a
4 x 8 grid, every site within 15 um of one, and the cluster 98 along its
strips and channel, each group with two NAND2, two NOR2, AND2, OR2, two
inverters, a buffer, AOI21, OAI21, AO22 and XOR2, tied and left open, its own
ties, and in the strips a scan flip-flop on the strip's clock and chain, with
a pair of asynchronous-reset flip-flops in each strip. Every layout writes a
spare map for the ECO scripts. The figures below are those of the Release 1.3
sign-off run, `make -j3 signoff` on a clean clone of commit 5a7b031
(`runs/release.rst`), which rebuilt the layouts first made at commit 7dd4c37
and described in `runs/tile_spare.rst` and `runs/cluster_spare.rst`, and
recorded the same figures.

<img src="runs/cst_tile_spare.png" alt="release 1.3 tile, spares marked" width="64"> <img src="runs/cst_cluster_spare.png" alt="release 1.3 cluster, spares marked" width="300">

| target | specification | release 1.3 | release 1.1 | run |
|---|---|---|---|---|
| tile clock, SS | 1.111 ns, 33 ps setup uncertainty | +42.5 ps | +27.1 ps | tile sign-off |
| tile hold, FF | >= 0 | +10.0 ps | +8.6 ps | tile sign-off |
| tile spares | 32 groups, every site within 15 um | 32 groups, 512 cells, 14.283 um | none | `make spare-tile-check-routed` |
| tile placed utilization | 60 +- 3% | 62.4% (65.1% routed) | 61.5% (64%) | `make spare-tile-check-floorplan` |
| tile latest register, skew, SS | 291 ps, 80 ps | 230.0 ps, 60.1 ps | 286.0 ps, 57.6 ps | `make clock-figures-tile` |
| tile chains | even number of spares each | 1,244, 1,245, 1,244, 1,245 flops | 1,236, 1,237, 1,236, 1,237 | `make scan-shift-tile` |
| tile workload power, TT; static drop | 1% a rail | 7.34 mW; 0.68% VDD, 0.74% VSS | 7.47 mW; 0.78%, 0.65% | tile sign-off |
| cluster clock, SS | 1.111 ns | +106.6 ps | +121.6 ps | cluster sign-off |
| cluster hold, FF | >= 0 | +6.9 ps | +12.7 ps | cluster sign-off |
| cluster spares | strips and channel, none in a tile | 98 groups, 1,518 cells, 10.773 um | none | `make spare-cluster-check-routed` |
| cluster insertion, skew, tiles included | 595 ps, 100 ps | SS 531.2 ps, 69.1 ps; FF 329.4 ps, 57.2 ps | SS 589.6 ps, 66.8 ps | `make clock-figures-cluster` |
| cluster chains 0 to 7, 8, 9 | even, uninverted | 9,952 or 9,960; 3,736; 72 | 9,888 or 9,896; 3,702; 64 | `make scan-shift-cluster` |
| cluster workload power, TT; static drop | 2% a rail, 3% with the tile's | 123.9 mW; 0.60% VDD, 0.57% VSS, 1.35% with the tile's | 125.7 mW; 1.46% | cluster sign-off |
| views against flat timing | within 10 ps | tile pins within 7.3 ps at SS and 3.0 ps at FF, joints' hold +19.2 ps at FF; cluster classes within 6.9 ps at SS and 3.6 ps at FF | within 2.1 ps | `make flat-timing`, `make cluster-liberty-check` |
| pins and outline | release 1.1's | equal at both levels | -- | `make grade-pins-tile`, `grade-pins-cluster` |

### Release 1.1 and the releases before it

Release 1.2.1 was current before release 1.3: release 1.1 at 900 MHz, which is release 1.0's
layouts with ECO 1, a functional change made on the routed tile, and the
1 GHz grade, both levels signed off (see Status). Every level's layout is the one
judged by the Release 1.2.1 sign-off run, `make -j3 signoff THREADS=12
SIGNOFF_FLAGS=--record` on a clean clone of commit fbd5f8f, which recorded
the same figures as the serial runs named below (`runs/release.rst`).
The first table judges release 1.1's shipped layouts,
the ECO tile `cst_tile_eco1` and the cluster built with it `cst_cluster_eco1`,
in the one `make signoff` run on a clean checkout of commit 785d478 recorded
in `runs/signoff.csv` and `runs/release.rst` (Release 1.1 sign-off run); the
other figures come from the project's own checks (`doc/checks.rst`) of the ECO
in the same run, named in the last column. Release 1.0's figures, from its own
levels in the same run, differ only where the ECO table below says so.
Release 1.2's runs on commit 839024e rebuilt release 1.0's tile and cluster
and the ECO tile and recorded the same figures (`runs/release.rst`, Release
1.2 sign-off runs).

| target | specification | measured | run |
|---|---|---|---|
| tile clock, SS 0.63 V 100 C | 1.111 ns, 33 ps setup uncertainty | +27.1 ps (release 1.0: +24.2 ps) | tile ECO sign-off |
| tile hold, FF, 8 ps uncertainty | >= 0 | +8.6 ps | tile ECO sign-off |
| tile cells (planned size) | 25,000, ceiling 50,000 | 24,663 synthesized, 27,385 placed (release 1.0: 24,602, 27,379) | tile ECO sign-off |
| tile outline | height / width 1.98 to 2.02, 60% | 57.024 x 114.480 um (6,528 um2), 2.008, 60% at floorplan, 64% routed | tile ECO sign-off |
| tile clock insertion, skew | 350 ps, 80 ps | SS 228.5 to 286.0 ps, 57.6 ps; FF 116.2 to 170.4 ps, 54.2 ps | `make clock-figures-tile` |
| tile static IR drop | 1% a rail | 0.78% VDD, 0.65% VSS | tile ECO sign-off |
| cluster clock, SS | 1.111 ns | +121.6 ps | cluster ECO sign-off |
| cluster hold, FF | >= 0 | +12.7 ps | cluster ECO sign-off |
| cluster cells, own logic | 12,000 in the requirements' estimate, corrected to 9,200 (see below) | 9,133 synthesized, 12,310 placed | cluster ECO sign-off |
| cluster outline | two rows of eight tiles, channel at most 10 um | 472.284 x 241.110 um (113,872 um2), channel 7.56 um | cluster ECO sign-off |
| cluster clock insertion, skew | 595 ps, 100 ps, tiles included | SS 522.8 to 589.6 ps, 66.8 ps; FF 293.2 to 352.3 ps, 59.0 ps | `make clock-figures-cluster` |
| cluster static IR drop | 2% a rail | 0.68% VDD, 0.63% VSS (1.46% with the tile's) | cluster ECO sign-off |
| tile views against flat timing | within 10 ps at every tile pin | every pin within 2.1 ps at SS and 1.5 ps at FF | `make flat-timing` |
| hold at the 14 joints and 4 row ends, FF | >= 0 | +120.6 ps at the joints, +18.9 ps at the row ends (release 1.0: +19.0) | `make flat-timing` |
| DRC, LVS | no error beyond a stock block's | 0 DRC errors on the windows the deck ran (36 of the tile's 72, 240 of the cluster's 1,200); LVS traced clean | both ECO sign-offs |
| SLVT share | at most 25% at each level | 0% at both levels | `make slvt-tile`, `slvt-cluster` on the ECO |
| line latency, strobe to line words | at most 160 cycles | 72 | tile bench `workload` |
| frame hop, W to E | at most 3, the same in every tile | 2 | tile bench |
| step period | 180 cycles | 180, with one tile faulting every few steps too | cluster bench `workload` |

The requirements estimate the top at 12,000 cells and the cluster at about
412,000, without a breakdown. The top's logic is set by its interfaces, not by
the node count: the step frames, source samples, result beats and registers
that the Interface document defines, 3,776 registers with shallow logic
between them. Its first synthesis gave 9,149 cells, so its planned size is
corrected to 9,200 cells synthesized, about 12,300 placed with the tree, hold
and port buffers and taps, and the cluster's to about 402,700 over all levels;
sign-off counts 402,665, the tiles' 16 x 24,596 included. Nothing was added or
cut to reach a size.

### The 1 GHz grade

The 1 GHz grade, `cst_tile_1ghz` and `cst_cluster_1ghz`, is release 1.1's
function laid out anew at 1.000 ns as a drop-in for release 1.1: the same
ports, pins, outlines, layers and supply interface (Specification, Speed
grades). Its figures come from the sign-off runs and the grade's own checks
on clean clones of commit 839024e (`runs/release.rst`, Release 1.2 sign-off
runs), and those of the cluster's workload from the Release 1.2.1 sign-off
run on a clean clone of commit fbd5f8f, which repeated every other figure.

| target | specification | measured | run |
|---|---|---|---|
| tile clock, SS | 1.000 ns, 33 ps setup uncertainty | +36.1 ps | tile 1 GHz sign-off |
| tile hold, FF | >= 0 | +8.2 ps | tile 1 GHz sign-off |
| tile cells | ceiling 50,000 | 25,014 synthesized, 27,420 placed | tile 1 GHz sign-off |
| tile outline and pins | release 1.1's | 57.024 x 114.480 um, 475 of 475 pins equal | `make grade-pins-tile` |
| tile latest register, SS | 291 ps (the cluster's 595 ps less its tiles' room) | 244.5 ps, skew 56.7 ps | `make clock-figures-tile` on the grade |
| tile static IR drop | 1% a rail | 0.87% VDD, 0.78% VSS | tile 1 GHz sign-off |
| tile workload power, TT | -- | 8.02 mW (release 1.1: 7.47 mW) | tile 1 GHz sign-off |
| SLVT share | at most 25% at each level | tile 4.8%, cluster 2.4% of its own cells | `make slvt-tile`, `slvt-cluster` on the grade |
| cluster clock, SS | 1.000 ns | +50.4 ps | cluster 1 GHz sign-off |
| cluster hold, FF | >= 0 | +3.4 ps | cluster 1 GHz sign-off |
| cluster outline and pins | release 1.1's | 472.284 x 241.110 um, 283 of 283 pins equal | `make grade-pins-cluster` |
| cluster clock insertion, skew | 595 ps, 100 ps | SS 545.3 ps, 66.1 ps; FF 333.7 ps, 47.3 ps | `make clock-figures-cluster` on the grade |
| tile views against flat timing | within 10 ps | +6.7 ps at SS, +2.9 ps at FF | `make flat-timing` on the grade |
| hold at the joints and row ends, FF | >= 0 | +13.1 ps | `make flat-timing` on the grade |
| cluster views against flat timing | within 10 ps at every port class | every class within 6.4 ps at SS and 3.4 ps at FF; `rst_n` and `presetn` within 0.2 ps | `make cluster-liberty-check` on the grade |
| step period, step time | 180 cycles, 180 ns | 180 cycles, 180 ns | cluster 1 GHz sign-off, goals (release 1.2.1) |
| cluster workload power, TT | -- | 135.4 mW, 128.4 mW of it in the tiles (release 1.1: 125.7 mW) | cluster 1 GHz sign-off (release 1.2.1) |
| cluster static IR drop | 2% a rail, 3% with the tile's | 0.71% VDD, 0.61% VSS; 1.58% with the tile's 0.87% | cluster 1 GHz sign-off (release 1.2.1) |
| cluster coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.1%, 97.0%; 27 of 30, 18 of 20 | cluster 1 GHz sign-off (release 1.2.1) |
| line latency, frame hop | 160, 3 cycles | 72, 2 | tile 1 GHz bench |


## Status

Release 1.4 is current: release 1.3 with command 3 made clear and hold,
in metal only, beside release 1.3, release 1.1 and the 1 GHz grade. Both ECO
levels ended in SIGNOFF PASS and then `signoff run --release` PASS, on the
layouts that a clean build rebuilds byte for byte. The release run was made
in two recorded parts (`runs/release.rst`, Release 1.4 sign-off run): a whole
`make -j3 signoff THREADS=15 SIGNOFF_FLAGS=--record` on a clean clone of
commit 6922de6 signed off the eight older levels, rebuilt them bit for bit
and recorded every figure unchanged, and stopped at ECO 2's first build,
which read a spare map that release 1.3 wrote only among its checks; after
the fix (f404cd0, and f43dd21 for the cluster views' order) the same clone
built and signed off the two ECO levels and ran the own checks. It ended with exit 0: both ECO sign-offs
passed and all five sets of own checks passed.

Open in release 1.4:

- The release run is in two parts on two commits, whose difference touches
  only ECO 2's make files, not one whole run on one commit.
- `flow/eco2/` repeats about a hundred lines of release 1.1's ECO scripts
  (`flow/tile_eco/`), which are left unchanged so that release 1.1 rebuilds
  from its own scripts.
- The reset parts of the new bench runs were not seen to fail on their own,
  and the bound on the first access after a cut is not tested for resets
  shorter than two `pclk` periods or for a push as that access
  (`doc/verification.rst`, Release 1.4).
- `make ci` was not timed on release 1.4's commit.

Closed in release 1.4: the Interface, specification, model, verification,
integration, clocking and floorplan documents; rows M1 to M4 of the design
review; `eco/eco2.patch` with its tests, each seen to fail on release 1.3's
RTL or its probe, and `release_cut` caught; both metal-only ECO levels with
their frozen tables and goals, signed off with `--release`; the hand-off of
release 1.4 with the masks that change.

Release 1.3 was: release 1.1's function with spare cells at both
levels, beside release 1.1 and the 1 GHz grade. One `make -j3 signoff
THREADS=12 SIGNOFF_FLAGS=--record` on a clean clone of commit 5a7b031, with
the specification's lock folder beside it, built all eight levels and ended
in SIGNOFF PASS at all eight, with all four sets of own checks passing, exit
0 after 131 minutes (`runs/release.rst`, Release 1.3 sign-off run). Every
figure recorded for the eight levels came out of it unchanged, and the first
attempt at the run, on commit 19d0495 with the same stage scripts and
settings, found the layouts of releases 1.0, 1.1 and 1.2 byte for byte as
before. On the same build `signoff run --release` then passed on both
release 1.3 levels, record included, and `make handoff` gathered release
1.3's views with both spare maps and the chain lengths in
`build/handoff_spare`.

Open in release 1.3:

- The cluster's strips have no utilization band in the specification; the
  floorplan check quotes their placed utilization (64.6% west, 64.7% east,
  40.5% north) and does not judge it.
- dont_touch is read from the layout database, since a DEF does not carry
  it; the floorplan check, which reads DEFs, says so and leaves it to
  `make spare-tile-dont-touch` and `spare-cluster-dont-touch`.
- The cluster's surviving mutants are release 1.1's, as in release 1.2.1.

Closed in release 1.3: the spares in the specification, both floorplan
documents, the clocking document and the integration notes; rows S1 to S5 of
the design review; both spare levels signed off, `--release` included, with
their own checks; the floorplan check's spare items, seen failing on release
1.1's layouts; CI with the spare tile within 20 minutes; the hand-off of
release 1.3; and one whole `make signoff` of all eight levels.

Release 1.2.1 was: release 1.1 and the 1 GHz grade, all six levels
signed off. One `make -j3 signoff THREADS=12
SIGNOFF_FLAGS=--record` on a clean clone of commit fbd5f8f, with the
specification's lock folder beside it, ended in SIGNOFF PASS at all six
levels with every own check passing, and recorded the same figures as the
earlier serial runs (`runs/release.rst`, Release 1.2.1 sign-off run).
Then `signoff run signoff/cst_cluster_1ghz.toml --release` on the same
build passed, record included (SIGNOFF PASS, 30 passed, 32 minutes).
Releases 1.0 to 1.2.1 are described in `doc/release.rst`, and
`make handoff` gathers release 1.1's views in `build/handoff` and the
grade's in `build/handoff_1ghz`.

What changed in release 1.2.1: the grade's cluster bench, release 1.1's
with `tb/grade_1ghz.patch` applied to a copy of its own, makes no more
core-register accesses in a step than a 180 ns step holds with `pclk` at
10 ns, which the Interface document now gives for each grade (two a step at
1 GHz for a host that sets up up to 70 ns after the launch, three only
within 10 ns of it, against three at 900 MHz); release 1.1's cluster Liberty
views are written again from the unchanged layout with the reset inputs'
setup arcs moved by their capture latency, and now agree with flat timing
within 0.1 ps on `rst_n` and `presetn` (`runs/cluster_liberty_eco1.rst`);
and `make -j N signoff` is safe and shares `THREADS` among its parts. No
layout and no RTL changed.

What changed in release 1.2: the 1 GHz grade, `cst_tile_1ghz` and
`cst_cluster_1ghz`, built anew from synthesis of release 1.1's patched
sources at 1.000 ns with the release's stage scripts and a settings file for
each level (`flow/grade.mk`, `flow/tile/settings_1ghz.tcl`,
`flow/cluster/settings_1ghz.tcl`; `runs/tile_1ghz.rst`, `runs/cluster_1ghz.rst`).
The time step is 180 ns, and the host computes every coefficient for it
(Specification, Speed grades). No RTL change was needed. The grade's rows
G1 to G4 are in the design review.

<img src="runs/cst_tile_1ghz.png" alt="1 GHz tile" width="64"> <img src="runs/cst_cluster_1ghz.png" alt="1 GHz cluster" width="300">

What changed in release 1.1: a step or clear-and-step in which any pivot
faults writes no branch history, sends no line word on either link and
reports its node voltages with flag 1 set; steps without a fault are
unchanged bit for bit, and no port, register or cluster RTL was added or
changed (Specification, Interface and Model documents). The change is a patch
(`eco/eco1.patch`) that `make` applies to a copy of the sources, and a
scripted all-layer ECO on release 1.0's routed tile (`flow/tile_eco/`,
`runs/eco1_tile.rst`): release 1.0 has no spare cells, so a metal-only ECO
would have needed spare gates placed in 1.0's layout. The cluster keeps its
own layout and takes the ECO tile's views and GDS (`runs/eco1_cluster.rst`).
Release 1.0's sources are unchanged, and `make` still rebuilds it bit for bit.

<img src="runs/cst_tile_eco1.png" alt="ECO tile, changed cells marked" width="64">

The ECO's own targets, set in `signoff/cst_tile_eco1.toml`,
`signoff/cst_cluster_eco1.toml` and `checks/eco.mk` before the run, against
the figures of the Release 1.1 sign-off run (commit 785d478):

| ECO target | limit | measured | run |
|---|---|---|---|
| tile ports, pins, pin order, outline, clock tree | unchanged | 0 changes each | tile ECO sign-off, frozen |
| released tile cells moved | 0 | 0 | tile ECO sign-off, frozen |
| tile gates swept | listed under frozen.except with their reason | 13 listed, 13 removed, 0 names matching no change | tile ECO sign-off, frozen |
| tile cells added, removed, resized | at most 19, 13, 0 (from the patch) | 19, 13, 0 | tile ECO sign-off, goals |
| tile nets rerouted | at most 64 (first held-net routing) | 64 | tile ECO sign-off, goals |
| tile views against release 1.0 | within 1 ps and 0.1 fF | 0.030 ps SS, 0.020 ps TT, 0.035 ps FF, 0.0007 fF | `make eco-compare-views` |
| port registers' clock latency against release 1.0 | within 1 ps | 467 registers, 0.229 ps SS, 0.109 ps FF | `make eco-port-latency` |
| floorplan items an ECO keeps | pins, layers, outline, chains | met; utilization quoted from release 1.0's placed layout (61.5%) | `make eco-check-floorplan` |
| cluster's own layout (ports, netlist, tree, placement, pins, wires M1 to M9) | unchanged | 24 of 24 items, 0 changes | cluster ECO sign-off, frozen |
| step period with one tile faulting every few steps | 180 cycles | 180 | cluster ECO bench `workload` |

Open:

- Release 1.0's cluster Liberty views still time `rst_n` and `presetn`
  more optimistically than flat timing (519.8 ps and 248.7 ps at SS), since
  a view's setup arc credits the capture registers' clock latency that the
  constraints' bound leaves out (`runs/cluster_liberty.rst`). Release 1.0 is
  no longer handed off; release 1.1's and the grade's views model the reset
  inputs, and `make cluster-liberty-check` is one of their own checks.
- Two mutants of the cluster's control draw survive at releases 1.1 to 1.3
  and the grade because the Interface document bounded no wait-state count
  for the access after a cut transfer; the others that survive are equivalent
  (`doc/verification.rst`, Mutants). Release 1.4 states the bound and its
  bench catches `release_cut`.
- `signoff run --record` rewrites `runs/signoff.csv` at the end of each run;
  under `make -j` two runs that end at the same moment could each write the
  file. The release run's rows came out equal to the serial runs' rows, and
  the file is compared after every recording run.

Closed in release 1.2.1: the grade's cluster sign-off (bench, coverage,
mutants, netlist runs, workload power and static drop, the goals
`bench_step_cycles` and `step_time_ns`), the host's APB budget per step in
the Interface document, release 1.1's cluster Liberty views, `make -j`, and
one whole `make signoff` of all six levels in one run.

Closed in release 1.2: the grade's documents (Specification, Clocks, resets
and timing budgets, Integration notes, Model), the model's circuit checks at
180 ns, both grade layouts to GDS and views, the grade tile's sign-off, the
grade's own checks (flat timing, clock figures with the tile's 291 ps,
scan shift, reset X checks, SLVT share, floorplan and pin comparison with
release 1.1's, view read-back, cluster Liberty against flat timing), the
grade's hand-off, the design review's rows G1 to G4, and `make signoff`
made serial by declaration (`.NOTPARALLEL`), since its parts shared the
patched sources and a cluster's sign-off reads its tile's (lifted in release
1.2.1, whose dependencies make `-j` safe).

Closed in release 1.1: the specification, interface and model documents;
the patch with its tests; the tile ECO and its views; the cluster built with
it; both ECO sign-offs with their frozen tables and goals; the ECO's own
checks; the review findings of release 1.0; the design review's rows E1 to E5.

Closed in release 1.0:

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
a review or a failing test. Release 1.1's RTL change is not in `rtl/` but in
the ECO patch. The tile's die is 57.024 x 114.480 um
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
| `tb/` | the tile and cluster testbenches, and `tb/grade_1ghz.patch`, the 1 GHz grade's cluster bench changes, applied by `make grade-source` after the ECO patch to a copy of its own (no open item stands, so there is no `tb/pending`) |
| `model/` | the bit-exact reference model, its convention checks and the case generator |
| `tests/cases/` | generated bench cases (`make cases`) |
| `constraints/` | SDC of both levels, modes func and shift |
| `flow/` | layout stages of the tile and the cluster, what they share, the 1 GHz grade's settings and make targets, release 1.3's spare settings, spare placement and make targets, and ECO 2's metal-only stages (`flow/eco2/`) with each level's change file (`flow/tile_eco2/`, `flow/cluster_eco2/`) |
| `checks/`, `scripts/` | the project's own checks (`doc/checks.rst`) |
| `signoff/`, `designs/` | sign-off configurations of the ten levels and design descriptions (release 1.3 reads release 1.1's) |
| `doc/` | specification, interface, clocking, floorplans, integration notes, review |
| `eco/` | the ECO patches: release 1.1's, applied by `make eco-source` to a copy of the sources, and release 1.4's, applied after it by `make eco2-source` to a copy of its own |
| `runs/` | run records and pictures |
| `tools/` | tool-specific scripts, make variables and versions (`tools/README.rst`) |

`make tile-gds tile-views` and `make cluster-gds cluster-views` build each
level's layout, GDS and views (LEF, Liberty at SS, TT and FF, netlist, SPEF)
under `build/`, the cluster on the tile's views; `make eco-tile-build` and
`make eco-cluster-build` build release 1.1's ECO levels under `build/eco1`,
`make grade-tile-build` and `make grade-cluster-build` the 1 GHz grade
under `build/cst_tile_1ghz` and `build/cst_cluster_1ghz`, and
`make spare-tile-build` and `make spare-cluster-build` release 1.3 under
`build/cst_tile_spare` and `build/cst_cluster_spare`, and
`make eco2-tile-build` and `make eco2-cluster-build` release 1.4 under
`build/eco2` from release 1.3's routed layouts.
`make handoff` builds release 1.1's levels, the grade's, release 1.3's and
release 1.4's and gathers the hand-off under `build/handoff`,
`build/handoff_1ghz`, `build/handoff_spare` and `build/handoff_eco2`: each level's GDS, LEF, netlist, SPEF, SDC of modes
func and shift and Liberty at SS, TT and FF, with a manifest of stage, commit
and checksum, and for release 1.3 both spare maps and the chain lengths in
the manifest, and for release 1.4 the spare maps with the used spares marked
and the masks that change (doc/integration.rst).
`make signoff` builds both and runs `signoff run signoff/cst_tile.toml`,
`signoff run signoff/cst_cluster.toml` and `make own-checks`, then builds the
ECO's levels and runs `signoff run` on `signoff/cst_tile_eco1.toml` and
`signoff/cst_cluster_eco1.toml` and `make own-checks-eco`, then the grade's
with `signoff/cst_tile_1ghz.toml`, `signoff/cst_cluster_1ghz.toml` and
`make own-checks-grade`, then release 1.3's with `signoff/cst_tile_spare.toml`,
`signoff/cst_cluster_spare.toml` and `make own-checks-spare`, then release
1.4's with `signoff/cst_tile_eco2.toml`, `signoff/cst_cluster_eco2.toml` and
`make own-checks-eco2`. Run it as

    make -j3 signoff THREADS=15

which built and signed off the eight older levels in 103 minutes on a clean
clone of commit 6922de6 before it stopped at ECO 2's first build (Release 1.4
sign-off run in `runs/release.rst`). Under `make -j N` the patched copies of the sources are
made once, before any build or sign-off that reads them; the builds run one
after the other, each one recipe at a time; each sign-off and each set of
own checks runs on `THREADS / N` threads; and a cluster's sign-off follows its
tile's sign-off and views. Each layout runs on the thread count of its
recorded build, 8 for the tile and 6 for the cluster, whatever `THREADS`
says, so that it repeats bit for bit; while a layout runs beside two other
parts, the machine carries its 8 threads on top of the parts' 2 x 4.
`SIGNOFF_FLAGS=--record` records the runs' figures and `--release` judges
them with the release bars. `make signoff THREADS=12` runs the same parts
one after the other.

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
on the placed tile and the synthesized cluster. It applies the ECO patches to
copies of the sources, checks the cases of both copies and runs release 1.4's
configurations' benches, coverage and mutants on release 1.4's copy, which
holds release 1.1's patch too; release 1.1's own function runs are left to
`make signoff`, since both sets together would take CI past its 20 minutes.
Last it runs
`signoff run --only lock,design,bench` on both 1 GHz configurations, on the
grade's own copy of the sources with its bench patch, takes the grade's tile
through placement with the floorplan check and the SLVT share, and runs
`signoff run --early` on it. Beside the grade, it takes release 1.3's tile
through placement with its spares, holds it to the floorplan check with the
spare items, proves the stitched netlist with its spares equal to the RTL,
and runs `signoff run --early` on it. On a clean clone of commit 5a7b031, with an empty HOME, `make ci THREADS=6`
passed in 18 minutes beside a recorded sign-off part. Release 1.4's
function checks take the place of release 1.1's in it, since both sets
together would pass the 20 minutes; on 3 threads they took 3.5 minutes for
the tile and 5.4 for the cluster. `make ci` itself was not timed on release
1.4's commit.
`make -j3 signoff THREADS=15` is the long run: it builds and signs off the
ten levels and runs the five sets of own checks (`runs/release.rst`, Release
1.4 sign-off run).
