Release 1.5 sign-off run
========================

``make -j3 signoff THREADS=15 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit 2d297c2, with the specification's lock folder beside it and a build
folder of its own, from 18:17 to 19:49 UTC: 93 minutes, exit 0. It built
release 1.5's tile and cluster, the 1 GHz grade's and release 1.3's (the pins'
reference) from synthesis, signed off the four levels and ran both sets of own
checks:

.. code-block:: text

   SIGNOFF PASS cst_tile_r15: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cst_tile_1ghz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cst_cluster_r15: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cst_cluster_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks of release 1.5 passed
   own checks of the 1 GHz grade passed

The routed DEFs of the four levels came out byte for byte equal to those of
the working builds first signed off for ``runs/r15.rst``, and
``runs/signoff.csv`` came out equal to the committed file. On the same build
``signoff run --release`` passed at all four levels from 20:02 to 21:00 UTC,
each tile's before its cluster's, on 6 threads:

.. code-block:: text

   SIGNOFF PASS cst_tile_r15: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cst_tile_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cst_cluster_r15: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cst_cluster_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` then gathered release 1.5 in ``build/handoff_r15`` and the
grade in ``build/handoff_1ghz``, each with its manifest. Release 1.3's layouts were built and not signed off
here; releases 1.0 to 1.4 were not rebuilt (their run is the Release 1.4
sign-off run below, at commits 6922de6 and f43dd21).

``.ci/run`` on a clean clone of commit 2b92900, whose tree differs from
2d297c2's only in run records and the release note, with an empty HOME and the environment
cleared but for ``PATH``, passed in 9.4 minutes.

Release 1.4 sign-off run
========================

The run was made in two parts, because the first whole run stopped at ECO 2's
tile build and the time left in the session did not allow a second whole run
of about three hours.

Part 1. ``make -j3 signoff THREADS=15 SIGNOFF_FLAGS=--record`` ran on a clean
clone of commit 6922de6, with the specification's lock folder beside it and a
build folder of its own, from 20:29 to 22:12 UTC. It built the eight levels of
releases 1.0 to 1.3 from synthesis and signed each off:

.. code-block:: text

   SIGNOFF PASS cst_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cst_tile_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cst_tile_1ghz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cst_tile_spare: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cst_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cst_cluster_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS cst_cluster_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cst_cluster_spare: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

ECO 2's tile build then stopped at its first stage::

   Error: 1_change.tcl, 8 couldn't open "build/cst_tile_spare/spare_map.csv": no such file or directory

Release 1.3 writes its spare maps only among its own checks, which wait for
every build, and the ECO's stages read the tile's map. Earlier builds had
found the map written by release 1.3's checks in the same build folder. make
ended with exit 2 once the running sign-offs had passed, before any set of own
checks. The run rewrote ``runs/signoff.csv`` equal to the committed file. The
routed DEFs of the eight levels, and the placed ones of release 1.3, with their
date lines left out, equal those of the Release 1.3 sign-off run on commit
5a7b031, so releases 1.0 to 1.3 rebuild bit for bit with release 1.4's tree.

Commit f404cd0 makes ECO 2's builds write release 1.3's maps from its routed
layouts into their own folders, byte for byte as release 1.3's checks write
them. It changes ``flow/eco2.mk``, ``flow/eco2_cluster.mk`` and
``checks/eco2.mk`` only, whose rules no build, sign-off or check of the eight
older levels uses.

Part 2. The same clone, fast-forwarded to the fix, ran the rest. A first
start at f404cd0 ran the four older sets of own checks first, which held the
three slots; ECO 2's tile build passed there, equal to the working build, and
the run was stopped so that the ECO levels came first. A second start at
f404cd0 stopped at the cluster's views, which read the resynthesized netlist
before it was made; commit f43dd21 orders them. From 22:39 to 00:23 UTC,
``make -j3 signoff-eco2-tile signoff-eco2-cluster own-checks-spare THREADS=15
SIGNOFF_FLAGS=--record`` and then ``make -j3 own-checks-eco2 own-checks
own-checks-eco own-checks-grade THREADS=15`` ended with exit 0:

.. code-block:: text

   SIGNOFF PASS cst_tile_eco2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   own checks of release 1.3 passed
   SIGNOFF PASS cst_cluster_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   ECO tile checks passed
   ECO 2 spare probes: both checks failed on a used spare left out of the list and on an unused spare listed
   own checks passed
   own checks of the ECO passed
   own checks of ECO 2 passed
   own checks of the 1 GHz grade passed

Both parts left ``runs/signoff.csv`` equal to the committed file. The ECO
layouts (routed DEFs, netlists, changed-net lists, spare maps, the tile's
views) equal, date lines aside, those of the working builds on which
``signoff run --release`` passed on both ECO levels (tile 18:54 to 19:04 UTC,
29 passed; cluster 20:50 to 22:01 UTC, 31 passed).

Release 1.3 sign-off run
========================

``make -j3 signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran on a clean clone
of commit 5a7b031, with the specification's lock folder beside it and a build
folder of its own, from 13:18 to 15:29 UTC: 131 minutes, exit 0.
It built all eight levels from synthesis, the builds one after the other,
then ran the eight sign-offs and the four sets of own checks on 4 threads
each, up to three parts at a time, the sets of own checks after every build.
Nothing else ran on the machine while it ran. The cluster sign-offs' DRC
took 38 to 42 minutes of their runs on 4 threads and the tiles' 11 to 12,
against 75 to 92 minutes for the clusters' in the release 1.2.1 run. ``lock`` was judged in every run.

.. code-block:: text

   SIGNOFF PASS cst_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cst_tile_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cst_tile_1ghz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cst_tile_spare: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cst_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cst_cluster_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS cst_cluster_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ECO tile checks passed
   own checks passed
   SIGNOFF PASS cst_cluster_spare: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks of the ECO passed
   own checks of the 1 GHz grade passed
   own checks of release 1.3 passed

The run rewrote ``runs/signoff.csv`` equal to the committed file, with every
row of the eight levels unchanged, release 1.3's cluster rows included.

The placed and routed DEFs of both release 1.3 levels, with their date lines
left out, have the checksums of those that the recorded part on commit
19d0495 built (below), and every figure recorded for the eight levels came out
unchanged. The earlier attempt on commit 19d0495, whose stage scripts and
settings are these, had found every routed DEF of releases 1.0, 1.1 and 1.2
equal to the previous build's, so those releases rebuild bit for bit from the
changed stage scripts, whose spare steps run only where a level's settings
name spares. The six older levels' DEFs of this run were not compared
themselves, since no earlier build of them was left on the machine.
Release 1.3's figures in the run records (``tile_spare.rst``,
``cluster_spare.rst``) are this run's too.

On the same clone, ``make handoff`` gathered release 1.3's views in
``build/handoff_spare``: 21 lines in its manifest, the clean commit 5a7b031
in each, with the chain lengths (tile 1,244, 1,245, 1,244 and 1,245 flops;
cluster 9,952 or 9,960, 3,736 and 72) and both spare maps.

On the same build, ``signoff run --release`` then passed on both release 1.3
levels, record included, from 15:30 to 15:54 UTC on 12 threads:

.. code-block:: text

   SIGNOFF PASS cst_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cst_cluster_spare: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The earlier attempt
-------------------

The first whole run, the same command on a clean clone of commit 19d0495,
ran from 08:07 UTC on the previous session's machine beside that session's
own sign-offs, own checks and a CI run, which kept 20 to 30 threads on 15
cores for its first two hours. By 12:29 it had passed seven sign-offs and
all four sets of own checks, with ``own checks of release 1.3 passed``,
while two sets of own checks held two of the three slots and the grade's
builds waited. The session ended during its last part, the cluster's sign-off
of release 1.3, and its log went with the machine. That part was then run on
its own on a fresh clean clone of commit 19d0495, ``make signoff-spare-cluster
THREADS=12 SIGNOFF_FLAGS=--record``, from 12:42 to 13:05 UTC, exit 0; the
tile's sign-off that it waits for ran in it too:

.. code-block:: text

   SIGNOFF PASS cst_tile_spare: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cst_cluster_spare: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its ``runs/signoff.csv`` came out equal to the committed file. Commits
between 19d0495 and 5a7b031 changed run records, documents and the order of
``make signoff``'s parts, and no RTL, constraint, stage script or setting.

Release 1.2.1 sign-off run
==========================

``make -j3 signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran on a clean clone
of commit fbd5f8f in ``/work/rel``, with the specification's lock folder
beside it as beside the working checkout, and a build folder of its own,
from 02:19 to 05:56 UTC: 217 minutes, exit 0. It built all six levels from
synthesis, the builds one after the other, and ran the six sign-offs and
the three sets of own checks on 4 threads each, up to three parts at a time.
The cluster sign-offs' DRC took 75 to 92 minutes of their runs on 4 threads,
and most of the run's length. ``lock`` was judged in every run.

.. code-block:: text

   SIGNOFF PASS cst_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cst_tile_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   own checks passed
   ECO tile checks passed
   own checks of the ECO passed
   SIGNOFF PASS cst_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cst_tile_1ghz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cst_cluster_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   own checks of the 1 GHz grade passed
   SIGNOFF PASS cst_cluster_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run rewrote ``runs/signoff.csv`` with every existing row unchanged, the
rows of release 1.0's, release 1.1's and the grade tile's serial runs
included, and added the three rows of the grade's cluster that the workload
gives: ``bench_step_cycles`` 180, ``power_mw`` 135.389 and ``step_time_ns``
180. The grade cluster's other figures equal its release 1.2 record, and
the serial ``signoff run signoff/cst_cluster_1ghz.toml`` in the working
checkout before it gave the same figures (``cluster_1ghz.rst``, Release
1.2.1: the grade's bench). So the ``-j`` run gave the same sign-off records
as the serial runs.

==========================  ======================================
figure, cst_cluster_1ghz    release 1.2.1 run
==========================  ======================================
setup, func, SS             +50.4 ps
hold, func, FF              +3.4 ps
workload power, TT          135.4 mW, 128.4 mW of it in the tiles
static drop                 0.71% VDD, 0.61% VSS
bench                       16 of 16 items
coverage                    99.1% lines, 97.0% branches
mutants                     27 of 30, 18 of 20 control
gatesim                     24 of 24 items
goals                       3 of 3, step 180 cycles, 180 ns
==========================  ======================================

The own checks' figures, each equal to its release 1.2 or release 1.1
value: release 1.0 and the ECO, clock SS 286.0 / 589.6 ps, flat timing
within 2.1 ps at SS and 1.5 ps at FF; the ECO's cluster Liberty views within
6.7 ps at SS and 3.3 ps at FF, now one of the ECO's own checks; the grade,
tile clock 244.5 ps with 56.7 ps skew, cluster 545.3 ps with 66.1 ps, flat
timing +6.7 and +2.9 ps, joints' hold +13.1 ps, Liberty within 6.4 and
3.4 ps, pins equal at both levels, SLVT 4.8% and 2.4%.

``make handoff-gather`` on the same clone then gathered release 1.1's views
in 3 minutes. Every file has the checksum of the same file in the working
checkout's hand-off, gathered from the builds that release 1.2 signed off and
the views rewritten in release 1.2.1, except the four constraint files,
whose first line carries the date they were written: release 1.1's GDS, LEF,
netlist and SPEF of both levels came out byte for byte as before.

Then ``signoff run signoff/cst_cluster_1ghz.toml --release -j 14`` judged the
grade's cluster on the same build against the record just written, in 32
minutes, and passed, record included:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cst_cluster_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.2 sign-off runs
=========================

Release 1.2's ``make signoff`` covers six levels and would take about four
hours in one serial run, more than was left of the session, so its parts ran
side by side in three clean clones of commit 839024e, each with a build
folder of its own, from 20:58 and 21:37 UTC:

==========================================================  =============================  ===================================
clone and command                                           parts                          result
==========================================================  =============================  ===================================
A: ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``       release 1.0's tile and         SIGNOFF PASS, PASS; own checks
                                                            cluster, their own checks,     passed; SIGNOFF PASS and
                                                            the ECO's tile and cluster,    SIGNOFF PASS by 23:30; own
                                                            the ECO's own checks           checks of the ECO passed at
                                                                                           00:02; then stopped
B: ``make signoff-grade-tile signoff-grade-cluster``        the grade's tile and cluster   SIGNOFF PASS, SIGNOFF OPEN; 100
``THREADS=6 SIGNOFF_FLAGS=--record``                                                       minutes, exit 0
B: ``signoff run signoff/cst_tile_1ghz.toml --release``     the grade's tile, on B's       SIGNOFF PASS, record included;
                                                            build and record               56 minutes
C: ``make eco-cluster-build`` then                          the grade's own checks,        every check passed (below)
``make own-checks-grade THREADS=4``                         beside release 1.1's views
==========================================================  =============================  ===================================

The machine ran 20 to 22 threads on 15 cores for most of that time, so the
parts' times are longer than a run alone would take. The clones had no
specification lock folder beside them, so ``lock`` was not applicable there;
it passed in CI on a clean clone of 4a7fcb1, whose limits files are those of
839024e. Clone A rewrote ``runs/signoff.csv`` with rows equal to the
committed ones for release 1.0's tile and cluster and both ECO levels, so
those layouts came out as before. Clone B added the grade's rows.

.. code-block:: text

   SIGNOFF PASS cst_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cst_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   own checks passed
   SIGNOFF PASS cst_tile_eco1: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cst_cluster_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS cst_tile_1ghz: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cst_cluster_1ghz (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
   --release:
   SIGNOFF PASS cst_tile_1ghz: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The grade's cluster is open on the items of ``tb/pending``: two runs of the
locked bench fail at 1 GHz on their own APB pacing, and what needs the
workload's activity is not measured (``cluster_1ghz.rst``). Every layout
check of the grade's cluster passed, DRC and the levels check included.
``signoff run --release`` was not run on the grade's cluster, since items
are pending for it.

==========================  ====================  ======================
figure                      cst_tile_1ghz         cst_cluster_1ghz
==========================  ====================  ======================
setup, func, SS             +36.1 ps              +50.4 ps
hold, func, FF              +8.2 ps               +3.4 ps
setup, shift, SS            +4.40 ns              +4.10 ns
static drop, VDD            0.87%                 not measured
workload power, TT          8.02 mW               not measured
cells synthesized           25,014                9,491 own, 409,615 in all
placed                      27,420                12,417 own
DRC errors                  0                     0
==========================  ====================  ======================

The grade's own checks in clone C:

.. code-block:: text

   check_floorplan: build/cst_tile_1ghz/6_place.def meets the floorplan and scan targets
   PINS PASS cst_tile: outline, origin and every pin equal
   PINS PASS cst_cluster: outline, origin and every pin equal
   pin probes: the comparison passed on the reference and failed on each bad copy
   SCAN PASS chain lengths 1236 1237 1236 1237, each pattern out intact over at least 1302 cycles
   SLVT PASS 4.8% of 27420 cells are SLVT, at most 25%
   SLVT PASS 2.4% of 12417 cells are SLVT, at most 25%
   CLOCK PASS tile_slow: insertion 244.5 ps, skew 56.7 ps
   CLOCK PASS cluster_slow: insertion 545.3 ps, skew 66.1 ps
   FLAT PASS flat_slow: boundary within 10 ps (+6.7), joints hold +49.6 ps at worst
   READBACK PASS readback_SS: 281 pins in LEF, Liberty and wrapper, every expected arc class timed, 520 endpoints, none unconstrained
   LIBERTY PASS flat_slow: every class within 10 ps (+6.4)
   LIBERTY PASS flat_fast: every class within 10 ps (+3.4)
   own checks of the 1 GHz grade passed

On the grade's views the reset inputs agree with flat timing within 0.2 ps
at both corners (``rst_n`` -0.1 and +0.2 ps, ``presetn`` +0.1 ps).

``make handoff`` in clone C then gathered release 1.1's views in
``build/handoff`` and the grade's in ``build/handoff_1ghz``, 18 files and a
manifest each, in 4 minutes; the grade's manifest names commit 839024e with
a clean tree.

Clone A was stopped at 00:02, after release 1.1's own checks had passed
and before it reached the grade's parts, which clones B and C had already
run. Not run in this release: one serial ``make signoff`` of all six levels
from start to end.

Final sign-off run
==================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit e167c48 in a build folder of its own, from synthesis of both levels to
GDS, views, both whole sign-offs and the own checks, from 01:55 to 03:14 UTC.
It took 79 minutes, 33 of them in the own checks, and exited with 0. The
layouts ran on their pinned 8 and 6 threads and came out bit for bit equal to those of the working
builds (DEF of both levels compared). The run recorded its figures in
``runs/signoff.csv``. Then ``signoff run --release`` judged both levels on the
same build against that record, the tile's beside the cluster's sign-off and
the cluster's beside the own checks, on 4 and 6 threads, in 26 and 55 minutes.
Both passed, record included.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cst_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cst_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   --release:
   SIGNOFF PASS cst_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cst_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run took 11 minutes and the cluster's 34, 30 of them in DRC, which
ran on 36 of the tile's 72 windows and on 240 of the cluster's 1,200 and found
no error beyond the rules that stock blocks break too (18,352 and 283,473 such
markers, not judged).

==========================  ====================  ======================
figure                      tile                  cluster
==========================  ====================  ======================
setup, func, SS             +24.2 ps              +121.6 ps
hold, func, FF              +8.6 ps               +12.7 ps
setup, shift, SS            +4.47 ns              +4.02 ns
static drop, VDD / VSS      0.78% / 0.65%         0.68% / 0.63%
workload power, TT          7.47 mW               125.7 mW, 119.5 in tiles
cells synthesized           24,602                9,133 own, 402,665 in all
placed                      27,379                12,310 own
coverage, lines / branches  99.9% / 98.5%         99.4% / 97.4%
mutants, all / control      100% / 95%            90% / 85%
==========================  ====================  ======================

The cluster's setup slack rose from +19.1 ps on the earlier layout to
+121.6 ps. Its worst path is a port input, ``gate_state[63]`` into
``u_frame_launch/gate_sample[63]``, as before one of the frame launch's port
inputs (``src_data[61]``). Which change of the tile's views or of the
cluster's placement gave the 100 ps was not looked into.

Own checks
----------

.. code-block:: text

   check_floorplan: build/cst_tile/6_place.def meets the floorplan and scan targets
   XCHECK PASS cst_tile: 5 valid outputs known for 400 cycles after reset
   XCHECK PASS cst_cluster: dac_valid and src_ready known for 900 cycles, apb_pready and apb_pslverr for 100 pclk cycles after reset
   SCAN PASS chain lengths 1236 1237 1236 1237, each pattern out intact over at least 1302 cycles
   SCAN PASS tile chains of 9888 9896 9888 9896 9888 9896 9888 9896 flops, own chains of 3702 on clk and 64 on pclk, each pattern out intact over at least 129 cycles
   SLVT PASS 0.0% of 27379 cells are SLVT, at most 25%
   SLVT PASS 0.0% of 12310 cells are SLVT, at most 25%
   CLOCK PASS tile_slow: insertion 286.0 ps, skew 57.6 ps
   CLOCK PASS tile_fast: insertion 170.4 ps, skew 54.2 ps
   CLOCK PASS cluster_slow: insertion 589.6 ps, skew 66.8 ps
   CLOCK PASS cluster_fast: insertion 352.3 ps, skew 59.0 ps
   FLAT PASS flat_slow: boundary within 10 ps (+2.1), joints hold +67.2 ps at worst
   FLAT PASS flat_fast: boundary within 10 ps (+1.5), joints hold +19.0 ps at worst
   READBACK PASS readback_SS: 281 pins in LEF, Liberty and wrapper, every expected arc class timed, 520 endpoints, none unconstrained
   READBACK PASS readback_TT: 281 pins in LEF, Liberty and wrapper, every expected arc class timed, 520 endpoints, none unconstrained
   READBACK PASS readback_FF: 281 pins in LEF, Liberty and wrapper, every expected arc class timed, 520 endpoints, none unconstrained
   own checks passed

``make handoff`` then gathered the views of the same build in 1.6 minutes,
18 files with their stage, commit and sha256 in ``MANIFEST.tsv``. The manifest
marks the tree as modified in one path, ``runs/signoff.csv``, which the
recording run had just written.

Earlier run
-----------

The same command on a clean checkout of commit a2d924c, before the scan inputs'
falling-edge budget, ended in SIGNOFF PASS at both levels (tile setup +36.1 ps
and hold +9.7 ps, cluster +19.1 ps and +11.4 ps) and every own check passing
but flat timing, which failed at SS with the scan pins of chain 0 10.6 ps
better flat than in the views (Flat timing against the tile's views). It took
69 minutes.

Release 1.1 sign-off run
========================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit 785d478 in a build folder of its own, from 14:19 to 15:32 UTC, and
exited with 0 after 73 minutes. It built release 1.0's two levels from
synthesis, signed them off and ran their own checks, then applied the ECO
patch to a copy of the sources, ran the tile's ECO stages on release 1.0's
routed tile, built the cluster's ECO views and GDS on release 1.0's own
cluster layout, signed off both ECO levels and ran the ECO's own checks. The
run recorded the figures of all four configurations in ``runs/signoff.csv``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cst_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cst_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cst_tile_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cst_cluster_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   own checks passed
   own checks of the ECO passed

Release 1.0's figures are those of its own final run above, to the last digit
recorded. The ECO tile's run took about 5 minutes, the ECO cluster's about
14, 12 of them in DRC (240 of 1,200 windows, no error beyond the rules that
stock blocks break too).

==========================  ====================  ======================
figure, ECO levels          tile ECO 1            cluster ECO 1
==========================  ====================  ======================
setup, func, SS             +27.1 ps              +121.6 ps
hold, func, FF              +8.6 ps               +12.7 ps
workload power, TT          7.47 mW               125.7 mW
cells synthesized           24,663                9,133 own
placed                      27,385                12,310 own
frozen                      7 of 7, 13 excepted   24 of 24, no change
goals                       10 of 10              2 of 2
mutants                     passed, 1 control     passed, 6 survivors
                            survivor
==========================  ====================  ======================

Excerpts of the ECO tile's sign-off:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 71 s
           note: placement: frozen.except allows 13 changes
   PASS  goals        10 of 10 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 293 s
           note: survivor 103 (control): cst_pivot_recip.sv:83: u_solver.u_recip.stage[0]
           stuck at 1 as the condition of 'seed <= SEED[fraction[21:14]];'
   figures: ... power_mw=7.4675 period_ns=1.111 setup_slack_ns=0.027068 hold_slack_ns=0.008588

The surviving tile mutant sits in the reciprocal's seed register, which the
ECO does not touch; release 1.0's mutant run drew the same set. The ECO
cluster's survivors are release 1.0's cluster survivors (scan joint, APB
reject and release paths, result packer's load), none in logic that the ECO
changed, since the ECO changes no cluster RTL.

Release runs of the ECO levels
------------------------------

With nothing pending, ``signoff run --release`` judged both ECO levels on the
same build against the figures just recorded, the tile on 4 threads and the
cluster on 8, side by side; the cluster's DRC took 22 minutes of its run.
Both passed, record included:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cst_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cst_cluster_eco1: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` then gathered release 1.1's views from the same build in
58 s: the ECO tile's and the cluster's GDS, LEF, netlist, SPEF, Liberty at SS,
TT and FF and SDC of both modes, 18 files listed in ``MANIFEST.tsv`` with
commit 785d478. The manifest marks the tree as modified in one path,
``runs/signoff.csv``, which the recording run had just written.

ECO own checks
--------------

.. code-block:: text

   VIEWS PASS: build/eco1/tile/views matches build/cst_tile/views within 1 ps and 0.1 fF
     SS 0.030 ps, TT 0.020 ps, FF 0.035 ps at most; pin capacitance 0.0007 fF at most
   LATENCY PASS SS: every port register within 1 ps of the release (467, 0.229 ps at most)
   LATENCY PASS FF: every port register within 1 ps of the release (467, 0.109 ps at most)
   check_floorplan: build/eco1/tile/11_eco.def meets the pin, layer, outline and scan targets that an ECO keeps
   XCHECK PASS cst_tile: 5 valid outputs known for 400 cycles after reset
   XCHECK PASS cst_cluster: dac_valid and src_ready known for 900 cycles, apb_pready and apb_pslverr for 100 pclk cycles after reset
   SCAN PASS chain lengths 1236 1237 1236 1237, each pattern out intact over at least 1302 cycles
   SCAN PASS tile chains of 9888 9896 9888 9896 9888 9896 9888 9896 flops, own chains of 3702 on clk and 64 on pclk, ...
   SLVT PASS 0.0% of 27385 cells are SLVT, at most 25%
   SLVT PASS 0.0% of 12310 cells are SLVT, at most 25%
   CLOCK PASS tile_slow: insertion 286.0 ps, skew 57.6 ps
   CLOCK PASS tile_fast: insertion 170.4 ps, skew 54.2 ps
   CLOCK PASS cluster_slow: insertion 589.6 ps, skew 66.8 ps   (pclk mean 279.6 ps)
   CLOCK PASS cluster_fast: insertion 352.3 ps, skew 59.0 ps   (pclk mean 162.3 ps)
   FLAT PASS flat_slow: boundary within 10 ps (+2.1), joints hold +67.3 ps at worst
   FLAT PASS flat_fast: boundary within 10 ps (+1.5), joints hold +18.9 ps at worst
   READBACK PASS readback_SS / readback_TT / readback_FF: 281 pins, 520 endpoints, none unconstrained
   own checks of the ECO passed

The cluster's Liberty comparison with flat timing (``make
cluster-liberty-check``) is not part of ``make signoff``; its figures on
release 1.1's views are in ``cluster_liberty.rst``, with the reset inputs open.
