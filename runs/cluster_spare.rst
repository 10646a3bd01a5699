Cluster of release 1.3
======================

``cst_cluster_spare`` is release 1.1's cluster, synthesized from the ECO's
patched sources at 1.111 ns (9,133 cells, as release 1.1's), laid out anew on
the views of the release 1.3 tile with 98 spare groups, with
``make spare-cluster-build`` on 6 threads. The stage scripts are release
1.0's; ``flow/cluster/settings_spare.tcl`` names the strips' groups and keeps
release 1.1's reset-input views, and the placement stage places the groups
after global placement and the channel registers, before it stitches the
chains (``flow/cluster/spares.tcl``).

.. image:: cst_cluster_spare.png
   :width: 400px

The picture shows the routed cluster's cell outlines with the spare cells
marked (green), along the west and east strips, the north strip and the
channel; the routing is hidden so that the groups show.

Spare insertion
---------------

The placement stage placed 1,518 cells in 98 groups. The 17 groups of each
side strip and the 8 north groups over the APB units joined their strip's
placement group; the 24 north groups beyond them and the 32 channel groups
have gates only and stand in no group::

   spares: 1518 cells in 98 groups, 34 scan flip-flops on clk, 8 scan flip-flops on pclk
   scan chain 8: 3736 flops, u_step_timer/stop_pending$_SDFF_PP0_ to u_result_packer/emit\[626\]$_DFF_P_
   scan chain 9: 72 flops, spare_n00_sdff to spare_n07_sdff

The clock tree filed the spare flip-flops under their strips' branches, so
the north branch, which the root feeds, kept release 1.1's sinks (design
review, finding S2)::

   clock sinks: 16 tile pins, west 1597, east 1979, channel_0 1, channel_2 1, north 169

Release 1.1 had west 1,578, east 1,960 and north 169: each side strip gained
its 17 scan and 2 reset spares. The floorplan check passed on the placed and
the routed DEF, with 98 groups, the largest distance from a strip or channel
site to a group 10.773 um, chain 8 holding 34 spares of 3,736 and chain 9
8 of 72, and the strips' guides at 64.6% (west), 64.7% (east) and 40.5%
(north) placed, quoted and not judged, since the specification gives the
strips no band. ``make spare-cluster-dont-touch`` read dont_touch on the
gates, ties and tie nets and on none of the 48 flip-flops.

Layout
------

==================  ========  ========  ========================  =============
stage               setup SS  hold FF   port inputs, hold cells   tree, SS
==================  ========  ========  ========================  =============
clock tree          +84.8     +6.2      --                        498.0 to 524.7 ps
global route        +54.5     +9.4      264 on 114 of 141 inputs  --
ECO stage           +95.3     +10.6     264 on 114 of 141 inputs  --
==================  ========  ========  ========================  =============

Slacks are the flow's, in ps; the tree column is the flow's report over the
tiles' mean and the strips' registers. The tree is the release's: 30 delay
buffers ahead of the branches brought each strip to the tiles' registers,
which the LVT tree of the release 1.3 tile makes about 50 ps earlier than
release 1.1's (tile branch mean 510.7 ps at SS, against 563.3 ps). Global
routing left no overflow, and detailed routing ended with no violation. No
other setting changed, and the run was kept as it came.

Sign-off
--------

``signoff run signoff/cst_cluster_spare.toml --record`` in the working
checkout, on the layout of commit 7dd4c37, with the tile's run above. The
Release 1.3 sign-off run (``release.rst``), on a clean clone of commit
5a7b031, rebuilt the same layout and recorded the same figures:

.. code-block:: text

   PASS  levels       1 of 1 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS cst_cluster_spare: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  =======================  =======================
figure                          release 1.3              release 1.1
==============================  =======================  =======================
setup SS                        +106.6 ps                +121.6 ps
hold FF                         +6.9 ps                  +12.7 ps
own cells, synthesized          9,133                    9,133
own cells, placed               13,575                   12,310
spare cells                     1,518 in 98 groups       none
cells over all levels           403,641                  402,665
clock insertion, skew SS        531.2 ps, 69.1 ps        589.6 ps, 66.8 ps
clock insertion, skew FF        329.4 ps, 57.2 ps        352.3 ps, 59.0 ps
workload power, TT              123.9 mW                 125.7 mW
static drop, VDD and VSS        0.60%, 0.57%             0.68%, 0.63%
drop with the tile's            1.35%                    1.46%
==============================  =======================  =======================

The clock figures are ``make clock-figures-cluster``'s, tiles included. The
drop is the worst rail of each level added, 0.60% and the tile's 0.74%,
against the 3% that the two levels share. The power is the faulting
workload's, each tile counted with its own run's 7.34 mW. The bench, on
release 1.1's sources and bench, covered 99.1% of the lines and 97.0% of the
branches and caught 90% of the mutants and 85% of the control ones.

Own checks
----------

``make own-checks-spare`` passed in the working checkout on 4 threads. The
cluster's lines:

.. code-block:: text

   check_floorplan: build/cst_cluster_spare/3_place.def meets the cluster's scan and spare cell targets
   check_floorplan: build/cst_cluster_spare/8_eco.def meets the cluster's scan and spare cell targets
   SPARE PASS dont_touch: 1470 gates and ties with their tie nets carry dont_touch, 48 flip-flops are free
   PINS PASS cst_cluster: outline, origin and every pin equal
   SCAN PASS tile chains of 9952 9960 9952 9960 9952 9960 9952 9960 flops, own chains of 3736 on clk and 72 on pclk
   XCHECK PASS cst_cluster: dac_valid and src_ready known for 900 cycles, apb_pready and apb_pslverr for 100 pclk cycles after reset
   SLVT PASS 0.0% of 13575 cells are SLVT, at most 25%
   CLOCK PASS cluster_slow: insertion 531.2 ps, skew 69.1 ps
   CLOCK PASS cluster_fast: insertion 329.4 ps, skew 57.2 ps
   FLAT PASS flat_slow: boundary within 10 ps (+7.3), joints hold +44.9 ps at worst
   FLAT PASS flat_fast: boundary within 10 ps (-3.0), joints hold +19.2 ps at worst
   READBACK PASS readback_SS: 281 pins in LEF, Liberty and wrapper, every expected arc class timed
   LIBERTY PASS flat_slow: every class within 10 ps (+6.9)
   LIBERTY PASS flat_fast: every class within 10 ps (+3.6)

In flat timing at FF the abutted joints between tiles hold by +100.7 ps at
worst and the row ends by +19.2 ps (the west end of row 0, from
``scan_in[2]``) and +43.1 ps (the east end), and every tile pin's slack is
within 7.3 ps of the tile views' at SS and 3.0 ps at FF. The cluster's own
Liberty views agree with flat timing within 6.9 ps at SS and 3.6 ps at FF in
every port class, ``rst_n`` and ``presetn`` included. The probes of the spare
checks failed as they must: release 1.1's routed tile and cluster on 12 and
23 spare items alone, every bad copy of the spare tile on its own item, and
the dont_touch check on release 1.1's tile and on a copy with dont_touch
taken off one gate.
