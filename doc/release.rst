Release 1.5
===========

Release 1.5 mends two faults of every earlier release and lays release 1.4's
function out anew with them, at 900 MHz with release 1.3's spare cells, as
``cst_tile_r15`` and ``cst_cluster_r15``. It is a drop-in for release 1.4 in
outline, pins and budgets, and not in chain lengths. The 1 GHz grade is laid
out again with the same mends and keeps release 1.1's function otherwise.
Releases 1.0 to 1.4 and the grade's first layout carry both faults; their
builds, ECO scripts and sign-offs run at commit 4eb5a71, and ``make handoff``
there gathers their views.

What changed
------------

- The tile forms each step's injection from the standing branch histories
  with the node codes that the step reads, one node a cycle in cycles 1 to
  6, each in the cycle before the lanes first read it. The sum per node that
  the history write-backs built, which a reload of moved branch words left at
  the old nodes for one step, is gone with its 277 registers (Design review,
  row R1). Every cycle figure stays.
- ``src_ready`` and the DAC enable are one-flop stages that ``rst_n`` clears at
  once and that load the core's own ``core_rst_n``, so no source beat is taken
  while the capture is in reset, however the synchronizers resolve the release
  (row R2). ``src_ready`` rises after edge E0 + 2, one cycle later than
  before.
- The RTL, model, bench and case changes are ``eco/r15.patch``, applied after
  ``eco/eco1.patch`` and ``eco/eco2.patch`` in ``build/r15/src``, and the same
  changes on the grade's copy are ``eco/grade_r15.patch``.
- ``make signoff``, ``make ci`` and ``make handoff`` cover release 1.5 and the
  grade; release 1.3's layouts are built as the pins' reference.

Verdicts
--------

All four levels ended in SIGNOFF PASS in whole runs with ``--record`` in the
working checkout, the tiles' at commit 39ab59e and the clusters' at commit
9a602dd, whose sources differ only in one message of the cluster bench
(``runs/r15.rst``, ``runs/runs.rst``). ``make -j3 signoff`` on a clean clone
of commit 2d297c2 rebuilt the four layouts byte for byte, signed them off
again with both sets of own checks passing, and ``signoff run --release``
then passed at all four levels (Release 1.5 sign-off run):

==============================  ======================  ======================
figure                          cst_tile_r15            cst_cluster_r15
==============================  ======================  ======================
setup, SS; hold, FF             +50.2 ps; +8.2 ps       +120.7 ps; +9.1 ps
workload power, TT              6.68 mW                 113.2 mW
static drop, worst rail         0.77%                   0.66%
coverage, lines and branches    99.9%, 98.4%            99.0%, 97.0%
mutants, all and control        29 of 30, 18 of 20      29 of 30, 18 of 20
==============================  ======================  ======================

==============================  ======================  ======================
figure                          cst_tile_1ghz           cst_cluster_1ghz
==============================  ======================  ======================
setup, SS; hold, FF             +36.4 ps; +4.2 ps       +51.6 ps; +8.5 ps
workload power, TT              7.54 mW                 127.6 mW
static drop, worst rail         0.81%                   0.69%
coverage, lines and branches    99.9%, 98.4%            99.4%, 97.6%
mutants, all and control        29 of 30, 18 of 20      27 of 30, 18 of 20
==============================  ======================  ======================

Open
----

- The late core release is tested outside the sign-off, on RTL only, since
  a sign-off bench may not reach inside the design.
- Row R3 of the design review stays open.

Release 1.4
===========

Release 1.4 gives the step command 3, reserved until now, a meaning: clear
and hold. A host can take the simulated network out of service with every
history and line word at zero, so that the next run starts from rest
(Specification, section Clear and hold; Interface document, section Clear
and hold). The change is ECO 2, made in metal only on release 1.3's routed
layouts at both levels, ``cst_tile_eco2`` and ``cst_cluster_eco2``: every cell
keeps its master and place, and only M2 to M4 and the cuts V1 to V3 change.
Releases 1.0 to 1.3 rebuild bit for bit. The 1 GHz grade carries no spares and
keeps release 1.1's function.

What changed
------------

- The tile: a frame with command 3 clears what a clear and step clears, in
  the same cycle, and is otherwise a hold, with flags 4 and 5 in its beat.
  Flag 5 now marks any command with a clear. In the RTL only the sequencer's
  ``clear`` and ``consume`` registers take new inputs (Design review, row
  M1).
- The cluster: COMMAND accepts 3, and a launch clears bit 0 alone, so 3
  becomes 2. The DAC headers and FLAGS carry flags 4 and 5.
- The Interface document bounds the wait states of the first core access
  after a transfer cut by a core reset, 7 with ``pclk`` at 100 MHz, and the
  cluster bench tests it, which catches the ``release_cut`` mutant that
  survived releases 1.1 to 1.3.
- The RTL, model, bench and case changes are one patch, ``eco/eco2.patch``,
  applied after ``eco/eco1.patch`` to a copy in ``build/eco2/src``.
- The tile's change takes one spare, the OR2 of group ``g26``, and ties one
  input of a sequencer gate from that group; the cluster's moves one pin of
  each of two released gates and takes no spare. The changed nets, 5 in the
  tile and 4 in the cluster, are routed with every other net held, on M2 to
  M4 (``runs/tile_eco2.rst``, ``runs/cluster_eco2.rst``).

==========================  ==================================  ==================================
masks                       tile                                cluster with its tiles
==========================  ==================================  ==================================
changed                     M2, M3, M4, V1, V2, V3              M2, M3, M4, V1, V2, V3 (its own
                                                                layout: M2, M3, V1, V2)
unchanged                   base layers, V0, M1, V4, M5, V5,    base layers, V0, M1, V4 to M9
                            M6
==========================  ==================================  ==================================

Verdicts
--------

Both ECO levels ended in SIGNOFF PASS, then ``signoff run --release`` PASS,
and all five sets of own checks passed. The release run was made in two parts
in one clone, on commits 6922de6 and f43dd21, whose difference touches only
ECO 2's make files (Release 1.4 sign-off run). The eight older levels signed
off again and rebuilt bit for bit. ECO 2's figures equal release 1.3's: tile
+42.5 ps setup, +10.0 ps hold, 7.34 mW; cluster +106.6 ps, +6.9 ps, 123.9 mW;
5 and 4 nets rerouted; no cell added, removed, resized or moved.

Open
----

- The release run is in two parts on two commits, not one whole run.
- ``flow/eco2/`` repeats about a hundred lines of release 1.1's ECO scripts,
  left unchanged so that release 1.1 rebuilds from its own.
- The reset parts of the new bench runs were not seen to fail alone, and the
  cut bound is untested for resets shorter than two ``pclk`` periods.

Release 1.3
===========

Release 1.3 lays out release 1.1's function again at 900 MHz with spare
cells at both levels, ``cst_tile_spare`` and ``cst_cluster_spare``, so that
the next functional change can be made in metal only and keep the base
masks. It is a drop-in for release 1.1 in layout, pins and timing, and not in
chain lengths. No RTL, model or bench changed, and releases 1.0, 1.1 and 1.2
rebuild bit for bit.

What changed
------------

- Spare groups: two NAND2, two NOR2, AND2, OR2, two inverters, a buffer,
  AOI21, OAI21, AO22 and XOR2, all RVT at drive 1 or 2, each input tied to the
  group's own tie and each output open, with dont_touch on the gates, ties and
  tie nets; and, where the group has one, a scan flip-flop on the ungated
  clock of the logic around it, stitched into that logic's chain
  (Specification, section Spare cells). Names follow ``spare_<group>_<function>``.
- The tile carries 32 groups on a 4 x 8 grid, every site within 15 um of one
  (14.283 um at most), and its placed utilization is 62.4% (Tile floorplan,
  section Spare cells). The cluster carries 98 groups along its west, east and
  north strips and its channel, with scan flip-flops only in the strips'
  guides, on their branch and chain, and a pair of asynchronous-reset
  flip-flops in each strip (Cluster floorplan, section Spare cells).
- Each tile chain gains 8 flops and each cluster chain 0 to 7 gains 64, chain
  8 gains 34 and chain 9 gains 8; every chain keeps release 1.1's polarity
  (Integration notes, section Release 1.3).
- The tile's clock tree is built from LVT buffers, as the 1 GHz grade's is,
  since the spare flip-flops took its latest register at SS past the 291 ps
  that the cluster leaves it (Clocks, resets and timing budgets, section
  Release 1.3).
- Every layout writes a spare map, and ``make handoff`` gathers release 1.3's
  views in ``build/handoff_spare`` with both maps and the chain lengths in
  the manifest.
- The floorplan check holds the spares on the placed and routed layouts of
  both levels, and a check of the layout database holds their dont_touch
  (Checks, section Spare cells).

Verdicts
--------

One ``make -j3 signoff THREADS=12 SIGNOFF_FLAGS=--record`` on a clean clone
of commit 5a7b031, with the specification's lock beside it, built all eight
levels and ended in SIGNOFF PASS at all eight with all four sets of own
checks passing, exit 0 after 131 minutes (Release 1.3 sign-off run). Every
figure recorded for the eight levels came out unchanged, and release 1.3's
layouts equal those of a recorded part on commit 19d0495. ``signoff run
--release`` then passed on both release 1.3 levels on the same build, record
included, and ``make handoff`` gathered release 1.3's views there.
``make ci`` passed in 18 minutes on a clean clone of commit 5a7b031 with an
empty HOME, within its aim of 20 with release 1.3's tile in it; an earlier CI
run on commit 19d0495, on a machine loaded by the first attempt at the
release run, took 36.

==============================  ======================  ======================
figure                          cst_tile_spare          cst_cluster_spare
==============================  ======================  ======================
setup, SS; hold, FF             +42.5 ps; +10.0 ps      +106.6 ps; +6.9 ps
spares                          32 groups, 512 cells    98 groups, 1,518 cells
largest distance to a group     14.283 um               10.773 um
clock insertion, skew, SS       230.0 ps, 60.1 ps       531.2 ps, 69.1 ps
workload power, TT              7.34 mW                 123.9 mW
static drop, worst rail         0.74%                   0.60%, 1.35% with the
                                                        tile's, of 3%
chains                          1,244 and 1,245 flops   9,952 or 9,960; 3,736;
                                                        72
==============================  ======================  ======================

Open
----

- The cluster's strips have no utilization band in the specification, so
  their placed utilization is quoted and not judged.
- The cluster mutants that survive are release 1.1's, as in release 1.2.1.

Release 1.2.1
=============

Release 1.2.1 signs off the 1 GHz grade's cluster, corrects release 1.1's
cluster Liberty views, and makes ``make signoff`` whole under ``make -j``.
No layout of releases 1.0, 1.1 or the grade changed, and no RTL changed.

What changed
------------

- The grade's cluster bench. Two runs of release 1.1's cluster bench made
  more core-register accesses in one step than a 180 ns step holds with
  ``pclk`` at 10 ns (Interface document, section APB registers, which now
  gives each grade's accesses per step). The grade's bench is release 1.1's
  with ``tb/grade_1ghz.patch``, applied after the ECO's patch to a copy of
  its own that the grade's design descriptions read: the workload's FLAGS
  clear moves to the first step with APB time for it, and ``stop_config``
  begins its stop sequence at phase 3 (Verification, section The 1 GHz
  grade's bench). ``tb/``, the ECO's patch and release 1.1's bench are
  unchanged, and the grade's items have left the pending list.
- Release 1.1's cluster Liberty views ``cst_cluster_SS.lib``,
  ``cst_cluster_TT.lib`` and ``cst_cluster_FF.lib`` are written again from
  release 1.1's unchanged layout, with the setup arcs of ``rst_n`` and
  ``presetn`` moved by the clock latency of the registers each reaches, as
  the grade's are. They credited the reset inputs with that latency, which
  the constraints' bound on them leaves out, and read ``rst_n`` 519.8 ps and
  ``presetn`` 248.7 ps better than flat timing at SS. The LEF, GDS, netlist
  and SPEF of both levels and the tile's views are release 1.1's, byte for
  byte, and release 1.1's hand-off manifest names the three files in its
  header.
- ``make -j N signoff`` runs its parts side by side: each patched copy of
  the sources is made once by its own target, the builds run one after the
  other on their pinned threads, the sign-offs and own checks each run on
  THREADS / N, and the stamps are written under names of their own.
  ``.NOTPARALLEL`` is gone.

Verdicts
--------

One ``make -j3 signoff THREADS=12 SIGNOFF_FLAGS=--record`` on a clean clone
of commit fbd5f8f, with the specification's lock beside it, ended in SIGNOFF
PASS at all six levels, ``cst_tile``, ``cst_cluster``, ``cst_tile_eco1``,
``cst_cluster_eco1``, ``cst_tile_1ghz`` and ``cst_cluster_1ghz``, and all
three sets of own checks passed, in 217 minutes (Release 1.2.1 sign-off
run). Every recorded figure of the five levels signed off before is
unchanged. ``signoff run --release`` then passed on the grade's cluster,
record included. The grade's cluster:

==============================  ======================================
figure                          cst_cluster_1ghz
==============================  ======================================
verdict                         SIGNOFF PASS
setup, SS; hold, FF             +50.4 ps; +3.4 ps
workload power, TT              135.4 mW
static drop                     0.71% VDD, 0.61% VSS; 1.58% with the
                                tile's 0.87%, of the 3% a rail
step                            180 cycles, 180 ns
==============================  ======================================

Open
----

- Release 1.0's cluster Liberty views still read the reset inputs too
  kindly; release 1.0 is not handed off.
- The cluster mutants that survive are release 1.1's: four are equivalent,
  and the one on ``release_cut`` changes only a wait-state count that the
  Interface document leaves open (Verification, section Mutants).
- ``signoff run --record`` rewrites ``runs/signoff.csv`` at the end of each
  run, so under ``make -j`` two runs that end at once could both write it;
  the release run's file came out whole.

Release 1.2
===========

Release 1.2 adds the 1 GHz grade to release 1.1: ``cst_tile_1ghz`` and
``cst_cluster_1ghz`` compute release 1.1's function bit for bit with ``clk``
at 1.000 ns, so a time step of 180 cycles is 180 ns (Specification, section
Speed grades). The grade is a drop-in for release 1.1 at both levels, with the
same ports, pin positions, layers and order, outlines and supply interface;
its views, netlists and constraints are its own. Release 1.0 and release 1.1
are unchanged and rebuild as before.

How it is built
---------------

The grade starts from synthesis of release 1.1's patched sources at
1.000 ns, with SLVT, LVT and RVT cells allowed, and runs release 1.0's stage
scripts with a settings file for each level. The tile keeps release 1.1's
outline and builds its clock tree from LVT buffers, which keeps its latest
register within the 291 ps that the cluster's insertion leaves it (design
review, finding G3). The cluster reads its constraints again once parasitics
exist, so that the port budgets count from sign-off's reference register,
and its hold repair keeps 20 ps of setup on the port inputs (finding G1). The
tile's scan outputs are timed in func from the falling edge that launches
them (finding G2). No RTL change was needed. The cluster's views move the
setup arcs of ``rst_n`` and ``presetn`` by the clock latency that the
constraints' bound leaves out, so that they agree with flat timing (The
cluster of the 1 GHz grade, Liberty views against flat timing).

Verdicts
--------

Release 1.2's sign-off ran in three clean clones of commit 839024e side by
side (Release 1.2 sign-off runs). The grade's tile ended in SIGNOFF PASS and
passed ``signoff run --release``, record included. The grade's cluster ended
in SIGNOFF OPEN: every layout check passed, and the open items are those of
``tb/pending`` (below). The grade's own checks all passed. Release 1.0's tile
and cluster and the ECO tile were rebuilt and signed off again with the same
recorded figures.

==============================  ====================  ======================
figure                          cst_tile_1ghz         cst_cluster_1ghz
==============================  ====================  ======================
verdict                         SIGNOFF PASS          SIGNOFF OPEN        
setup, SS                       +36.1 ps              +50.4 ps
hold, FF                        +8.2 ps               +3.4 ps
workload power, TT              8.02 mW               not measured
static drop, VDD                0.87%                 not measured
clock insertion, skew at SS     244.5 ps, 56.7 ps     545.3 ps, 66.1 ps
SLVT share                      4.8%                  2.4% of its own cells
==============================  ====================  ======================

Open
----

- Two runs of the locked cluster bench fail at 1 GHz on their own pacing,
  not on the design. The workload run writes each step's command over APB in
  that step, and ``stop_config`` issues a stop and three refused writes in one
  step. With ``pclk`` at 10 ns a 1 GHz step has 18 ``pclk`` periods, and the
  writes of step 18 cross the next boundary; the run passes with ``pclk`` at
  9.5 ns and at 900 MHz. Both stand open in ``tb/pending`` while the benches
  are locked, with coverage, mutants and the netlist runs of the two runs,
  and with what needs the workload's activity: the cluster's power and static
  drop and the step figures ``bench_step_cycles`` and ``step_time_ns``. A host
  of the 1 GHz part has 10% less APB time for each step (Integration notes,
  The 1 GHz grade).
- The cluster grade is therefore not signed off: its sign-off ends in
  SIGNOFF OPEN, with every layout check passing.

Release 1.1
===========

Release 1.1 is an engineering change order (ECO 1) on release 1.0's routed
layouts. A step or clear-and-step command in which any pivot of the switch
system faults now writes no branch history, sends no line word on either link
and reports its node voltages with flag 1 set; a clear-and-step still applies
its clear. Steps without a fault are unchanged bit for bit, and the schedule,
line latency (72 cycles), frame hop (2) and step period (180) are unchanged.
The Specification, Interface and Model documents mark what is new in 1.1.

How it is built
---------------

Release 1.0's RTL, scripts and layouts stay as they were, and ``make`` still
rebuilds them bit for bit. The change is the patch ``eco/eco1.patch``, which
``make eco-source`` applies to a copy of the sources in ``build/eco1/src``
(RTL, reference model, case generator, tile and cluster benches). The tile's
ECO is a scripted stage on release 1.0's routed database: the patched RTL is
synthesized, the changed registers' input cones are copied into the routed
database (19 cells added, 13 dead gates swept, no released cell moved), the
51 changed nets are routed with every other net held, and GDS, LEF, netlist,
SPEF and Liberty at SS, TT and FF are written by the release's scripts. The
cluster keeps its own layout: its ECO build takes the ECO tile's views and
merges its GDS. No cluster RTL changed. Each level has its own sign-off
configuration with the release's limits, a frozen table against release 1.0's
routed database and the ECO's own targets (Tile ECO 1 on release 1.0's routed
layout; The cluster with the ECO 1 tile).

Verdicts
--------

One ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 785d478 ended in SIGNOFF PASS at all four levels, release 1.0's tile
and cluster and the ECO's, with every own check of both releases passing, in
73 minutes (Release 1.1 sign-off run). The commits after 785d478 add only
records and documents.

==============================  ====================  ======================
figure                          tile ECO 1            cluster ECO 1
==============================  ====================  ======================
verdict                         SIGNOFF PASS          SIGNOFF PASS
setup, SS                       +27.1 ps              +121.6 ps
hold, FF                        +8.6 ps               +12.7 ps
workload power, TT              7.47 mW               125.7 mW
cells added, removed, resized   19, 13, 0             0, 0, 0
released cells moved            0                     0
nets rerouted                   64, goal at most 64   0
views against release 1.0       within 0.035 ps       --
port registers' clock latency   within 0.229 ps       --
clock insertion, skew at SS     286.0 ps, 57.6 ps     589.6 ps, 66.8 ps
==============================  ====================  ======================

``signoff run --release`` then passed at both ECO levels on the same build,
record included (Release 1.1 sign-off run).

Hand-off
--------

``make handoff`` gathers release 1.1: the ECO tile's GDS and views and the
cluster's GDS and views written with them, each with its stage, commit and
sha256 in ``MANIFEST.tsv``. Chip integration sees the same pins, outline,
clock figures and port budgets as in release 1.0; the tile's views differ
from release 1.0's by at most 0.035 ps and 0.0007 fF.

Open
----

- The cluster's Liberty views time the reset inputs ``rst_n`` and ``presetn``
  more optimistically than flat timing (by 519.8 ps and 248.7 ps at SS): the
  constraints bound them by a maximum delay, which the view writes as a
  recovery arc that credits the clock's insertion. Every other port class
  matches flat timing within 10 ps (The cluster's Liberty against flat
  timing). The chip's integration notes give the reset inputs' budget to use.
- The hand-off's SDC names other mean-arrival reference registers than
  sign-off's timer, since it is written on the handed-off parasitics and
  sign-off extracts afresh. With either, every cluster port keeps a positive
  slack and no ``clk`` port's slack moves by more than 9.4 ps (Integration
  notes). This is stated, not changed.

Release 1.0
===========

Release 1.0 hands the tile ``cst_tile`` and the cluster ``cst_cluster`` to
chip integration. It is the commit that adds this document, whose files build
exactly the layouts of the final ``make signoff`` run of commit e167c48. The
commits between them add only the run's records and documents.

The design is signed off. In that run both levels end in SIGNOFF PASS and
every own check passes, and ``signoff run --release`` passes at both levels
on the same layouts (Final sign-off run). No item is pending.

Contents
--------

- The RTL of both levels, frozen at commit b3465e6, with its testbenches,
  reference model and cases.
- The constraints of modes func and shift, the layout flow of both levels and
  the sign-off configurations.
- The hand-off set that ``make handoff`` builds and gathers in
  ``build/handoff``: for each level the GDS, LEF, netlist, SPEF, SDC of both
  modes and Liberty at SS, TT and FF, listed with stage, commit and sha256 in
  ``MANIFEST.tsv``. The views are built, never committed.
- The integration notes, which give the outline, pins, power, clocks, port
  budgets, resets, scan and views for the team that places the clusters.

Figures
-------

From the final run, sign-off's own figures at SS for setup and FF for hold:

============================  ============================  ============================
figure                        tile                          cluster
============================  ============================  ============================
verdict, plain and release    SIGNOFF PASS, SIGNOFF PASS    SIGNOFF PASS, SIGNOFF PASS
setup, SS                     +24.2 ps                      +121.6 ps
hold, FF                      +8.6 ps                       +12.7 ps
static drop, VDD / VSS        0.78% / 0.65%                 0.68% / 0.63%
workload power, TT            7.47 mW                       125.7 mW
outline                       57.024 x 114.480 um           472.284 x 241.110 um
cells synthesized             24,602                        9,133 own
clock insertion, skew at SS   228.5 to 286.0 ps, 57.6 ps    522.8 to 589.6 ps, 66.8 ps
clock insertion, skew at FF   116.2 to 170.4 ps, 54.2 ps    293.2 to 352.3 ps, 59.0 ps
============================  ============================  ============================

The clock figures come from ``make clock-figures-tile`` and ``make
clock-figures-cluster``, the cluster's over every register, the tiles'
included. Flat timing of the cluster matches the tile's views within 2.1 ps at
SS and 1.5 ps at FF on every tile pin, and at FF the 14 abutted joints hold
at least +120.6 ps and the 4 row ends +19.0 ps.

Rebuilding
----------

From a clean checkout with the tools of the README::

    make signoff THREADS=12 SIGNOFF_FLAGS=--record
    make handoff THREADS=12

The first builds both levels from synthesis to GDS and views, runs both
sign-offs, records their figures in ``runs/signoff.csv`` and runs the own
checks; it took 79 minutes on 12 threads. ``make signoff SIGNOFF_FLAGS=--release``
then judges the same layouts with the release bars against that record. The
second command gathers the views. Each layout runs on the thread count of its
recorded build and repeats bit for bit.

Open
----

- The cluster's own views had not been compared with flat timing at this
  release; release 1.1 adds that comparison (Release 1.1, Open).
