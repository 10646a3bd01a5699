Final sign-off run
==================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit a2d924c in a build folder of its own, from synthesis of both levels to
GDS, views, both whole sign-offs and the own checks, from 23:54 to 01:08 UTC.
It took 69 minutes, 25 of them in the own checks. The layouts ran on their
pinned 8 and 6 threads and came out bit for bit equal to those of the working
builds (DEF, SPEF and GDS of both levels compared). The run recorded its
figures in ``runs/signoff.csv``. The tile's equalled the record, and the
cluster's moved with its clock tree (``runs/cluster_clock.rst``).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cst_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cst_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's run took 8.5 minutes and the cluster's 36, 29 of them in DRC, which
ran on 36 of the tile's 72 windows and on 240 of the cluster's 1,200 and found
no error beyond the rules that stock blocks break too (18,008 and 282,912 such
markers, not judged).

==========================  ====================  ======================
figure                      tile                  cluster
==========================  ====================  ======================
setup, func, SS             +36.1 ps              +19.1 ps
hold, func, FF              +9.7 ps               +11.4 ps
setup, shift, SS            +4.49 ns              +4.04 ns
static drop, VDD / VSS      0.76% / 0.68%         0.65% / 0.63%
workload power, TT          7.41 mW               124.9 mW, 118.5 in tiles
cells synthesized           24,602                9,133 own, 402,665 in all
placed                      27,402                12,674 own
coverage, lines / branches  99.9% / 98.5%         99.4% / 97.4%
mutants, all / control      100% / 95%            90% / 85%
==========================  ====================  ======================

Own checks
----------

.. code-block:: text

   check_floorplan: build/cst_tile/6_place.def meets the floorplan and scan targets
   XCHECK PASS cst_tile: 5 valid outputs known for 400 cycles after reset
   XCHECK PASS cst_cluster: dac_valid and src_ready known for 900 cycles, apb_pready and apb_pslverr for 100 pclk cycles after reset
   SCAN PASS chain lengths 1236 1237 1236 1237, each pattern out intact over at least 1302 cycles
   SCAN PASS tile chains of 9888 9896 9888 9896 9888 9896 9888 9896 flops, own chains of 3702 on clk and 64 on pclk, each pattern out intact over at least 129 cycles
   SLVT PASS 0.0% of 27402 cells are SLVT, at most 25%
   SLVT PASS 0.0% of 12674 cells are SLVT, at most 25%
   CLOCK PASS tile_slow: insertion 288.8 ps, skew 34.7 ps
   CLOCK PASS tile_fast: insertion 164.2 ps, skew 33.0 ps
   CLOCK PASS cluster_slow: insertion 590.8 ps, skew 51.1 ps
   CLOCK PASS cluster_fast: insertion 346.2 ps, skew 38.9 ps
   FLAT FAIL flat_slow: boundary setup slack differs from the model by +10.6 ps at u_tile_r1_c5/e_scan_out[0]
   FLAT PASS flat_fast: boundary within 10 ps (-3.6), joints hold +44.5 ps at worst
   READBACK PASS readback_SS: 281 pins in LEF, Liberty and wrapper, every expected arc class timed, 520 endpoints, none unconstrained
   READBACK PASS readback_TT: 281 pins in LEF, Liberty and wrapper, every expected arc class timed, 520 endpoints, none unconstrained
   READBACK PASS readback_FF: 281 pins in LEF, Liberty and wrapper, every expected arc class timed, 520 endpoints, none unconstrained
   own checks failed: flat-timing

``make signoff`` exited with status 2, because the flat timing check failed at
SS, as ``signoff/pending`` lists. Every other own check passed.

``make handoff`` then gathered the views of the same build in 1.7 minutes,
18 files with their stage, commit and sha256 in ``MANIFEST.tsv``. The manifest
marks the tree as modified in one path, ``runs/signoff.csv``, which the
recording run had just written:

.. code-block:: text

   hand-off in build/handoff: 19 lines in MANIFEST.tsv, logs in build/handoff.work

Not run: ``signoff run --release``, since ``signoff/pending`` holds an open item
and a release allows none.
