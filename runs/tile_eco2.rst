Tile ECO 2 on release 1.3's routed layout
==========================================

The clear-and-hold change of release 1.4 was made in the routed tile of
release 1.3 in metal only, with ``make eco2-tile-build`` on 5 threads, in
``build/eco2/tile``. Its start is release 1.3's routed database
(``build/cst_tile_spare/11_eco.odb``) and spare map, which were only read. The
stages are level-neutral scripts in ``flow/eco2``, driven by the tile's change
file ``flow/tile_eco2/change.tcl``. Every cell of release 1.3 kept its master,
place and orientation. One spare OR2 and the ties of its group took the new
logic, and five nets were routed again on M2 to M4. A second run of the stages
from the change on (``build/eco2/scratch_tile/repeat``) gave the same DEFs,
netlist and SPEF, byte for byte, generator lines aside. Every figure below is
from these runs unless a row names another.

.. image:: cst_tile_eco2.png
   :width: 160px

The spare groups are green and the used spare and the changed nets yellow.
The used spare is the OR2 of group g26, north of the sequencer's gates.

Stages
------

=======================  ======================  ======  ==========================================
stage                    script                  time    result
=======================  ======================  ======  ==========================================
synthesis                ``synth_tile.tcl``      5 s     24,917 cells, the reference for equivalence
1 change                 ``1_change.tcl``        4 s     10 edits, 1 spare used, 1 net added, 4
                                                         released nets changed, 0 cells added,
                                                         removed, resized or moved
2 timing                 ``2_timing.tcl``        2 s     changed paths met with margin, estimated
3 held-net routing       ``3_held_route.tcl``    5 s     5 nets routed, 29,087 held as special
                                                         wiring, router DRC 0
4 splice                 ``splice_def.py``       4 s     29,092 held nets as released
4 read back              ``4_read_back.tcl``     3 s     upper shapes as released, wiring faults 0,
                                                         DRC 0, clock rule spacing faults 0
5 finish                 ``5_finish.tcl``        5 s     DRC 0, antennas 0, nets as spliced, SPEF
GDS, masks, views,       release 1.3's scripts   118 s   LEF, Liberty at SS, TT and FF, mask list,
map, picture                                             spare map, picture
=======================  ======================  ======  ==========================================

The splice is release 1.1's ``flow/tile_eco/splice_def.py``, called as it
is. GDS and views come from release 1.3's own scripts, each timing view in a
session of its own.

Mapping
-------

The patched RTL was synthesized as release 1.3's was, and the fan-in of the
sequencer's ``clear`` and ``consume`` registers was compared in both
netlists. Command bit 1 reaches the sequencer as ``_1256_`` (inverted) and bit 0
as ``_1255_``; ``net1100`` is ``accept`` and ``net1101`` its complement.

=========  ===============================================  ==============================================
register   release 1.3 (routed netlist)                     patched RTL (resynthesized)
=========  ===============================================  ==============================================
clear      ``_0987_`` AO32: accept & !cmd[1] & cmd[0] |     AO32: accept & cmd[0] & cmd[0] |
           clear & !accept                                  clear & !accept
consume    ``_0988_`` AND2: !cmd[1] & (accept & rst_n)      OA21: (!cmd[1] | cmd[0]) & (accept & rst_n)
=========  ===============================================  ==============================================

The difference was mapped onto release 1.3's own gates and one spare:

=====================================  =============================================================
edit                                   reason
=====================================  =============================================================
``_0987_/A2`` from ``_1256_`` to the   the middle input of the AND term no longer reads bit 1, and
tie high of group g26                  ``accept & cmd[0]`` is what its other two inputs give
spare OR2 ``A`` to ``_1256_``,         ``!cmd[1] | cmd[0]``, the OR term of the resynthesized OA21
``B`` to ``_1255_``
new net ``eco2_consume_command`` from  the OR2's output
the OR2's ``Y``
``_0988_/A`` from ``_1256_`` to        consume is set for every accepted command but a plain hold
``eco2_consume_command``
=====================================  =============================================================

No gate is left without a load: ``_1256_`` still drives the OR2. The used spare
is ``spare_g26_or2``, written to ``build/eco2/tile/used_spares.txt``. The tie
nets ``spare_g26_low`` (which lost the OR2's inputs) and ``spare_g26_high``
(which gained ``_0987_/A2``) had their dont_touch lifted for the edits and set
again, since they still feed the group's unused spares. The OR2 lost its
dont_touch; every other spare gate keeps it.

The first mapping moved ``_0987_/A2`` to ``_1255_``, which its third input
already reads, as the resynthesized gate has it. ``_1255_`` runs from
``u_ports/_1507_`` at x = 5.9 um to the sequencer on M5 and M6, and the router,
extending it to the new pin beside its via down from M5, moved that V4 cut from
(41.340, 85.404) to (41.340, 85.164) um and shortened the M5 wire above it.
The read-back stage fails on that layout ("changed nets whose shapes above M4
differ from release: _1255_"), and so does the mask comparison (V4 drawing 2
shapes, M5 drawing 1). Holding the changed nets' upper shapes as special
wiring of their own net did not help: the router took them as foreign metal
and routed ``_1255_`` anew from pin to pin. Tying ``_0987_/A2`` high leaves
``_1255_`` with one new pin, at the spare, 12 um from that via, and the router
then kept every one of its shapes above M4.

Spare choice
------------

The query takes the spares of the function asked for, nearest first to the
centre of the loads of the output (``u_sequencer/_0988_`` at 41.09, 86.00 um),
by Manhattan distance. Each candidate's pins are tested before timing against
the M2 wires and V1 and V2 cuts of every net that stays held, its own tie nets
and the nets it will join let through: an access point is a V1 cut on an M2
track across the pin's M1, and it is taken when the cut, its M2 landing
stretched to the least M2 length, or a V2 cut there comes within the layer's
spacing of a held shape. A pin with no free point refuses the candidate, and
the next is tried. From ``reports/1_change_spares.rpt``::

   spare or2 for u_sequencer/_0988_/A, loads at 41.09 86.00 um
     used spare_g26_or2 group g26 distance 12.04 um, access points A 4/6, B 4/5, Y 11/12

The nearest candidate passed, so none was refused. A probe over all 416 spare
gates of release 1.3 refused none either, and the same probe with M2 of
another net laid over the six tracks of g26's row refused ``spare_g26_or2`` on
all three pins (0 of 6, 0 of 5 and 0 of 12 points free). The test is a
geometric screen and not the router's own access: it looks at one V1 cut and
an M2 stub a point, not at M3 above the stack or at the way out along the
track, so a pin that it passes can still be hard to reach where the tracks are
full. Here the router's count after the held-net route was 0.

Timing before routing
---------------------

The changed paths were timed on estimated wires at both of the flow's
corners, with 5% derates, before anything was routed; the margins are the
flow's ``setup_margin`` and ``hold_margin`` of 5 ps. The same paths on the
finished layout's extracted wires are in ``reports/11_eco_changed.rpt``.

========================  ======  ===========  ===========
worst path through        check   estimated    extracted
========================  ======  ===========  ===========
``eco2_consume_command``  setup   +576.5 SS    +568.9 SS
``eco2_consume_command``  hold    +158.5 FF    +160.3 FF
``_1256_``                hold    +179.1 FF    +180.4 FF
``_1255_``                hold    +140.3 FF    +143.7 FF
========================  ======  ===========  ===========

Every path starts at the port registers of command bits 93 and 94 and ends at
``consume``, ``clear`` or ``e_step_data[93]``. No spare buffer was needed for
hold, and nothing was resized.

Held-net routing
----------------

Every net that the change did not touch became a special net with its wires
as special wiring, the five clock nets under the tree's non-default rule
stayed wires, and the five changed nets were routed with global routing and
``set_net_routing`` on M2 to M4. The detailed router's top layer stays the
tile's M6: with M4 as its top, the router routed anew every net with wire
above M4, the clock nets kept as wires among them, and left 114 markers.
With M6 and no layer setting for the changed nets, the new wires went up to
M6. Both trials are in ``build/eco2/scratch_tile``.

=========================  ====================================  ====================================
changed net                release 1.3                           ECO 2
=========================  ====================================  ====================================
``_1255_``                 M1 to M6 (5 V4, 7 V5 cuts)            M1 to M6, every shape on V4 to M6 as
                                                                 released
``_1256_``                 M1 to M3                              M1 to M4
``spare_g26_low``          M1 to M3                              M1 to M3, trimmed at the OR2
``spare_g26_high``         M1 to M3                              M1 to M4
``eco2_consume_command``   --                                    M1 to M4
=========================  ====================================  ====================================

The splice found every one of the 29,092 held nets as released, and of the
four released nets' wire and via statements 124 stayed, 15 went and 51 came.
The first held-net routing of this mapping rerouted 5 nets (4 released, 1 new,
none removed), which is the bound of the goal ``nets_rerouted``.

Masks
-----

``flow/eco2/mask_compare.py`` compared release 1.3's GDS with the ECO's,
flattened and merged, layer by layer (``reports/masks.rpt``):

=========================  ==============  =====================
layers                     shapes differ   area of difference
=========================  ==============  =====================
base layers to V0, M1      none            0
M2                         10              0.037 um2
V1                         5               0.002 um2
V2                         15              0.005 um2
M3                         17              0.530 um2
V3                         18              0.008 um2
M4                         9               0.452 um2
V4, M5, V5, M6             none            0
=========================  ==============  =====================

The masks that change are M2, M3 and M4 and the cuts V1, V2 and V3. M1 and
V0 are unchanged, and so are the base layers and every layer above M4. The
sign-off's frozen check agrees: ``base_layers`` and ``layer/V4``, ``M5``,
``V5`` and ``M6`` with 0 changes.

Against release 1.3
-------------------

Release 1.3's column is its sign-off configuration's last run
(``build/signoff/cst_tile_spare``), the ECO's its run
``signoff run signoff/cst_tile_eco2.toml -j 5 --only`` with every check but
lock, design, bench, coverage and mutants, in ``build/signoff/pt_tile``
(600 s). TNS is the flow's, from each ``11_eco.timing.rpt``.

==================================  ==================  ==================
figure                              release 1.3         ECO 2
==================================  ==================  ==================
setup SS (WNS)                      +42.5 ps            +42.5 ps
TNS, flow                           0                   0
hold FF                             +10.0 ps            +10.0 ps
cells placed                        27,939              27,939
cells added, removed, resized,      --                  0, 0, 0, 0
moved
nets rerouted                       --                  5
clock latency (mean)                194.352 ps          194.352 ps
clock skew                          60.563 ps           60.563 ps
port skew                           26.230 ps           26.230 ps
workload power, TT                  7.342 mW            7.343 mW
static drop VDD, VSS                0.675%, 0.742%      0.675%, 0.742%
wire length, signal                 177,239.9 um        177,288.8 um
vias, signal                        293,733             293,763
==================================  ==================  ==================

The flow's clock report on the extracted layout is release 1.3's to the
tenth of a picosecond: latest register 230.1 ps and skew 60.0 ps at SS,
146.5 ps and 52.7 ps at FF. The ECO's views, compared with release 1.3's by
``checks/eco_views.py``, agree within 0.070 ps on every table (SS, ``rst_n``
setup) and exactly on every pin capacitance and the abstract's 475 pins.
Equivalence (``make eco2-tile-equivalence``) proved the routed netlist, which
carries the chains, equal to the patched RTL with ``scan_en`` held low, in
10 s; the sign-off's ``equiv`` proved it equal to the resynthesized netlist
and ``rtl`` to the patched RTL.

Sign-off
--------

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 89 s
   PASS  routing      6 of 6 items passed, 168 s
   PASS  slack        30 of 30 items passed, 247 s
   PASS  gatesim      24 of 24 items passed, 494 s
   ERROR goals        8 of 10 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cst_tile_eco2 (not signed off): 22 passed; failed: goals, record

The ECO's own goals passed (cells added, removed, resized and moved 0,
nets rerouted 5 of at most 5). The two goals that failed are the locked
limits' ``bench_line_latency_cycles`` and ``bench_frame_hop_cycles``, which
only the bench check measures, and the bench was left out of this run.
``record`` fails because ``runs/signoff.csv`` has no row for
``cst_tile_eco2`` yet; that row comes from a whole run with ``--record``.
Every other check that ran passed, including DRC on the deck's 36 windows.

Checks seen to fail
-------------------

- The read-back's upper-shape check and the mask comparison on the first
  mapping's layout, as described above, both in
  ``build/eco2/scratch_tile/probe_upper``; the mask comparison of release
  1.3's GDS with itself lists no layer.
- The pin access test on the spare under laid M2 (``probe_access``).
- ``scripts/spare_map.py --used`` with a list that names a released gate:
  exit 1. Without ``--used`` it writes release 1.3's tile and cluster maps
  byte for byte as before.
- Equivalence of release 1.3's routed netlist against the patched RTL, by the
  same target's command: NOT-EQUIVALENT, exit 1, after 52 s
  (``probe_equivalence``).

Not run
-------

The bench, coverage and mutants were not run here, nor the whole sign-off,
nor ``--release``. The dont_touch check (``checks/spare_dont_touch.tcl``) as
committed in release 1.3 fails on the ECO database on the used spare alone
(``spare_g26_or2`` lacks dont_touch, its inputs on ``_1256_`` and ``_1255_``),
which is expected until the check takes ``used_spares.txt``. The floorplan
check, scan shift, X check, SLVT share, flat timing and the cluster's build
on this tile were not run for this record.
