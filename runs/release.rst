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
