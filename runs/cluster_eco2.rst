Cluster ECO 2 on release 1.3's routed layout
=============================================

ECO 2's cluster change was made in metal on the routed cluster of release 1.3
(``build/cst_cluster_spare``) with the targets of ``make eco2-cluster-build``
on 4 threads, in ``build/eco2/cluster``, all but the mask comparisons. The stages are the level-neutral scripts of
``flow/eco2``, read with the cluster's own common file and spare settings;
the change itself is ``flow/cluster_eco2/change.tcl``. The cluster takes the
views and GDS of the ECO tile (``build/eco2/tile``). Release 1.3's layout was
only read. Every figure below is from that run unless a row says otherwise.

.. image:: cst_cluster_eco2.png
   :width: 600px

The picture shows the west end of the north strip, 60 by 12 um, where both
edits lie: the two edited gates and the three changed nets are marked (cyan),
and the spare groups nearby (green), of which none was used. The tile
``u_tile_r1_c0`` fills the lower right.

Mapping
-------

The patched RTL was synthesized as release 1.3's was (9,139 cells by the
sign-off's count, against release 1.3's 9,133), and the changed registers' fan-in was read in both netlists by hand.
Both RTL changes take a term away, and in release 1.3's netlist each term
enters one gate through one pin. Each change is therefore one pin moved to a
net that the same gate already reads on another pin, which makes that pin's
term redundant. No spare cell is needed, no cell is added, and nothing is
resized.

=======================  ======  ==================================================
gate                     pin     change
=======================  ======  ==================================================
``u_apb_slave/_213_``    A3      ``u_apb_slave/_074_`` to ``net3`` (paddr[2], on A1)
``u_apb_slave/_212_``    Y       opened, net ``u_apb_slave/_074_`` removed
``_4665_``               A2      ``_4226_`` (command[1]) to ``_4402_`` (on A1)
=======================  ======  ==================================================

``u_apb_slave/_213_`` (AO331x1, pclk) is the decode of the writable
registers over paddr[5:2], ``p4 | p2 & p3 & p5 | p2 & !p5 & A3``. Its A3
took the inverted reserved-value compare, index 3 with pwdata[1:0] equal to 3,
so a write of 3 to COMMAND ended in PSLVERR. With A3 on paddr[2] the third
term is ``p2 & !p5``, and the error term is the released one without the
reserved value. Every register of the APB slave that reads the error term
(``pslverr``, ``ready``, ``req``, ``req_tag``, ``state`` and ``prdata``)
follows through this one gate.

``_4665_`` (OA211x2, clk) is the hold term of ``u_core_regs.command[0]``,
``(!launch_now | command[1]) & !write & command[0]``. With A2 on
``!launch_now`` the term is ``!launch_now & !write & command[0]``, so a
launch clears bit 0 whatever bit 1 holds. Bit 1's next state is the same
function before and after, so its gates were left alone.

Two gates are left dead, in place with their inputs connected: the inverter
``u_apb_slave/_212_`` (INVx1), whose output is now open like a spare's, and
the AND4x1 ``u_apb_slave/_211_`` ahead of it, which feeds only that
inverter. The patch stage lists the inverter as left without a load.

Spares and pin access
---------------------

No spare was used, so ``used_spares.txt`` holds its comment line only, the
patch stage lifted dont_touch from no spare or tie net, and the spare map
written after the ECO (``spare_map.csv``) marks all 1,518 spares as unused.
The held-wire test that the patch stage applies to spares (``pin_access`` of
``flow/eco2/common.tcl``) was run in a session of its own on the four pins
that the edits join, on release 1.3's database with the changed nets left out:

=========================  ==================  ===============================
pin                        free access points  held shapes on the others
=========================  ==================  ===============================
``u_apb_slave/_213_/A3``   2 of 3              ``net4`` on M2
``u_apb_slave/_213_/A1``   2 of 4              ``net4`` on M2 and V2
``_4665_/A2``              3 of 4              ``_4213_`` on M2
``_4665_/A1``              1 of 3              ``_4213_`` and ``_4403_`` on M2
=========================  ==================  ===============================

Timing before routing
---------------------

The changed paths were timed on estimated wires with both corners loaded and
5% derates (``2_timing.rpt``), against the flow's margins of 5 ps:

================  ===========  =========  ===========  =========
net               setup SS     hold SS    setup FF     hold FF
================  ===========  =========  ===========  =========
``net3``          +4,248.6     +58.4      +4,618.4     +20.1
``_4226_``        +686.2       +131.0     +890.7       +27.5
``_4402_``        +530.5       +194.0     +796.2       +93.6
================  ===========  =========  ===========  =========

Slacks are in ps. No hold repair was needed.

Held-net routing
----------------

Every net that the change did not touch was held as special wiring, the 55
clock nets under a non-default rule were kept as wires, and the three
changed nets were routed on M2 to M4 from their released wires. The router
ended with no violation in 4 s. The splice found every one of the 16,256
other nets as released, byte for byte, and the read-back found no shape of a
changed net above M4 other than released, no wiring fault, no router DRC
marker and no clock rule spacing fault::

   eco: 16201 nets held with 280690 shapes, 55 under a non-default rule kept as wires, 3 to route, 3 of them with their released wires
   released nets rerouted: 132 of their wires and vias kept, 9 removed, 6 added
   nets rerouted 3 (3 released, 0 new), 1 removed
   held nets 16256, every one as in the released layout
   eco: 0 changed nets with shapes above M4 other than released

Three nets were rerouted and one was removed with its wire. The sign-off's
frozen check counts the removed net as rerouted too, so the bound of its goal
``nets_rerouted`` is 4. A first goal of 3, the splice's count, failed on
exactly that net. Each edit joined the moved pin to the net's wire on a free
M2 track over the gate, a 0.108 um jumper on ``net3`` and a single V1 on
``_4402_``, whose M2 wire already ran over the pin:

======================  =====================  =====================  ==================================
net                     layers before          layers after           wiring
======================  =====================  =====================  ==================================
``net3``                M1 to M4, V1 to V3     M1 to M4, V1 to V3     one V1 and 0.108 um of M2 added
``_4402_``              M1, M2, V1             M1, M2, V1             one V1 added under its M2 wire,
                                                                      which crossed A2 already
``_4226_``              M1 to M7, V1 to V6     M1 to M7, V1 to V6     the stub to ``_4665_/A2`` cut back
                                                                      on M1 to M3, M4 to M7 as released
``u_apb_slave/_074_``   M1 to M3, V1, V2       removed                --
======================  =====================  =====================  ==================================

Masks
-----

No cell changed, so the base layers up to V0 are release 1.3's. In the
cluster's own layout M2, V1, V2 and M3 change, and V3, M4 and everything from
V4 up are release 1.3's. The DEF splice proves every other net, the supply
wiring and the pins equal to release 1.3's, and ``flow/eco2/mask_compare.py``
compared the GDS, layer by layer, flattened and merged, in windows around each
cell's differences (``--windows``), since the whole cluster flattened took over
half an hour a GDS. On the cluster's layout merged with release 1.3's tile,
so that only the cluster's own layout could differ::

   M2 drawing        20/0         280       277       6     0.0217
   V1 drawing        21/0        1531      1530       3     0.0010
   V2 drawing        25/0         223       219       4     0.0013
   M3 drawing        30/0         137       135       2     0.0120

   masks that differ: M2 V1 V2 M3
   frozen layers unchanged: yes (V4 M5 V5 M6 V6 M7 V7 M8 V8 M9)

The GDS of the release, with the ECO tile merged, adds the tile's own list
(``tile_eco2.rst``), sixteen times over::

   masks that differ: M2 V1 V2 M3 V3 M4
   frozen layers unchanged: yes (V4 M5 V5 M6 V6 M7 V7 M8 V8 M9)

The windowed comparison was checked against the flattened one on the tile,
where both give the same shapes and areas on every layer. Both comparisons
above were run at 20:10 UTC by hand with the rules' arguments on the build
above; ``make eco2-cluster-masks`` writes them as ``reports/masks_own.rpt``
and ``reports/masks.rpt``.

Sign-off
--------

``signoff run signoff/cst_cluster_eco2.toml -j 4 --only`` with every check but
the function groups, ``gatesim``, ``levels`` and ``record``, in
``build/signoff/pc_cluster``, on the layout above and the ECO tile's views:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  rtl          6 of 6 items passed, 102 s
   PASS  slack        42 of 42 items passed, 146 s
   PASS  power        4 of 4 items passed, 200 s
   PASS  ir           2 of 2 items passed, 257 s
   PASS  lvs          7 of 7 items passed, 276 s
   PASS  drc          3 of 3 items passed, 2605 s
   FAIL  goals        5 of 7 items passed, 0 s
           error bench_step_cycles: this run measured no figure bench_step_cycles
           fail nets_rerouted: 4 (at most 3)
   SIGNOFF FAIL cst_cluster_eco2 (not signed off): 22 passed; failed: goals; not applicable: antenna, rebuilt, faults; not run: lock, design, bench, coverage, mutants, gatesim, levels, record

Every check that ran passed but the goals. ``bench_step_cycles`` is a goal of
the cluster's limits, measured by the bench, which this run left out.
``nets_rerouted`` failed on the removed net, as above. With the bound at 4,
``--only frozen,goals`` in ``build/signoff/pc_cluster_goals`` passed all five
ECO goals and the frozen check, and failed only on ``bench_step_cycles`` and
``die_area_um2``, both figures of checks outside that short run.

The [frozen] table starts from ``build/eco2/start/cst_cluster.odb``, rebuilt
from release 1.3's routed DEF, and keeps the base layers, ports, pins, pin
order, outline and clock tree, and V4 and M5 to M9 with their vias. The
equivalence check proved the routed netlist equal to the resynthesized one,
register by register, with the tiles compared at their pins, and the rtl
check proved it equal to the patched RTL.

==============================  ==================  ==================  =======================
figure                          release 1.3         ECO 2               run
==============================  ==================  ==================  =======================
setup SS (WNS)                  +106.6 ps           +106.6 ps           sign-off
TNS, flow                       0                   0                   ECO stage report
hold FF                         +6.9 ps             +6.9 ps             sign-off
setup SS, hold FF, flow         +95.3, +10.6 ps     +95.3, +10.6 ps     ECO stage report
cells placed                    13,575              13,575              sign-off
cells added, removed, resized,  --                  0, 0, 0, 0          sign-off, frozen
moved
nets rerouted                   --                  4 (3, 1 removed)    sign-off, frozen
clock latency, skew, own        537.3 ps, 38.5 ps   537.3 ps, 38.5 ps   sign-off
registers
workload power, TT              123.87 mW           123.86 mW           sign-off
static drop, worst rail         0.60%               0.60%               sign-off
wire length                     132,168 um          132,167 um          sign-off
vias                            139,141             139,136             sign-off
DRC                             0                   0                   sign-off, 240 of 1,200
                                                                        windows
==============================  ==================  ==================  =======================

Release 1.3's column is its sign-off run in ``build/signoff/cst_cluster_spare``
and its own ECO stage report. The clock figures count the cluster's own
registers; the insertion and skew with the tiles included come from
``make clock-figures-cluster``, which was not run on the ECO cluster. The
power is the workload of the ECO's bench as it stood in ``build/eco2/src`` at
the run, each tile counted with its own Liberty view.

Not run
-------

- The function groups (lock, design, bench, coverage, mutants) and
  ``gatesim``, since the ECO's benches were still being written.
- ``levels``, which needs the ECO tile's own sign-off run.
- A whole sign-off with the goal bound at 4; only frozen and goals were run
  again after the change.
- ``record``, since ``runs/signoff.csv`` has no row for the level yet.
- The merged mask comparison with the ECO tile, and the project's own checks
  on the ECO cluster (clock figures with the tiles, flat timing, Liberty,
  floorplan and dont_touch checks).
