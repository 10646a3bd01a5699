Tile ECO 1 on release 1.0's routed layout
=========================================

The pivot-fault change of release 1.1 was made in the tile's routed layout
of release 1.0 with ``make eco-tile eco-tile-views eco-tile-picture`` on
6 threads, in ``build/eco1/tile``. Its start is release 1.0's routed database
and the cone that ``make eco-cone`` took from the patched netlist: 19 gates
that drive the D pins of eight sequencer registers, and 13 released gates that
the new cone leaves without a load. Release 1.0's layout was only read. The
run took 78 s from the patch to the picture, and a second ``make eco-tile``
from the patch on gave the same DEF, SPEF and netlist, byte for byte. Every
figure below is from that run unless a row says otherwise.

.. image:: cst_tile_eco1.png
   :width: 160px

The added cells and their new nets are marked in yellow. The long line is the
new D net of ``issue_preload_negate[0]``, whose register sits in the row
strip below the solver, 82 um from the rest of the cone.

Stages
------

Each stage is a session of its own and writes its own database, DEF and log.

======================  ======================  ======  ==========================================
stage                   script                  time    result
======================  ======================  ======  ==========================================
1 patch                 ``1_patch.tcl``         4 s     19 cells added, 13 swept, 12 fill cells
                                                        removed, 0 of 55,951 released cells moved
2 held-net routing      ``2_held_route.tcl``    7 s     51 nets routed, 28,932 held as special
                                                        wiring, router DRC 0
2 splice                ``splice_def.py``       8 s     28,941 held nets as released, byte for byte
2 read back             ``2_read_back.tcl``     3 s     wiring faults 0, DRC 0, clock rule
                                                        spacing faults 0
3 finish                ``3_finish.tcl``        6 s     33 fill cells, DRC 0, antennas 0, nets
                                                        as spliced, SPEF
clock comparison        ``clock_compare.tcl``   9 s     port registers within 0.025 ps of 1.0
GDS                     ``flow/gds.py``         22 s    timed apart from the run
views                   the release's scripts   13 s    LEF, and Liberty at SS, TT and FF
======================  ======================  ======  ==========================================

The scripts are in ``flow/tile_eco``. GDS and views come from the release's
own scripts, each timing view in a session of its own.

Patch
-----

The patch reads the cone's names as the Verilog netlist writes them and finds
each in the database, with brackets escaped where the database has them; a
name that it cannot find, or finds twice, stops the stage. It creates the new
nets and cells, moves the eight D pins to their new nets, and removes the
swept gates with the 13 nets that were left with no pin. Every changed net
must then have one driver and a load.

The new cells are placed by script and then legalized with every released
cell locked. Each cell takes the cheapest free span near the drivers of its
inputs and the loads of its output, where fill counts as free. The cost adds
the fill that would be lost beyond the cell, 2 um for each M2 track that held
wires take over the span, and 2 um for a neighbour of a low threshold, since
the new cells are RVT. The guides' regions are left out, because the
legalizer keeps them for the cells of their groups. All 19 cells went to the
sequencer's strip above the upper lane (x 8.0 to 23.0 um, y 83.2 to
86.7 um): 14 on fill, 2 where swept gates stood and 3 across both.
Legalization then moved none of them, and every released cell kept its place,
orientation and status.

==========================  =====  ==========================  =====
added                       cells  swept                       cells
==========================  =====  ==========================  =====
AO21x1                      5      AO332x1                     2
NAND2x1                     4      OR3x1                       2
AO32x1                      3      AO331x1                     1
OR3x1                       2      OA211x2                     1
AND2x2                      1      NAND2x1                     1
OR2x2                       1      INVx1                       1
OA21x2                      1      AO221x1                     1
OA211x2                     1      OR2x2                       1
AO332x1                     1      AOI211x1                    1
                                   AO21x1                      1
                                   AO21x2                      1
total                       19     total                       13
==========================  =====  ==========================  =====

All cells are the RVT ``_ASAP7_75t_R`` masters. The swept gates are
``u_sequencer/_0707_``, ``_0708_``, ``_0709_``, ``_0713_`` to ``_0716_``,
``_0755_``, ``_0757_`` to ``_0759_``, ``_0836_`` and ``_0837_``. Each drove
only an old D net of the eight registers or another swept gate, so each is
dead once the D pins move. No cell was resized.

Fill was removed only under the new cells, and filled again only in the places
that the patch freed (the 12 fill cells and the 13 swept gates), with the
release's fill cells and the prefix ``eco1_fill_``. The finish stage fails if
a new cell lands anywhere else. The fill that came back has other masters and
names, so both lists count as changes of the placement.

============  =======  ======
fill master   removed  placed
============  =======  ======
DECAPx10      3        0
DECAPx6       3        0
DECAPx4       2        5
DECAPx2       2        4
DECAPx1       0        4
FILLER        2        8
FILLERxp5     0        12
total         12       33
============  =======  ======

The removed fill cells are ``FILLER_313_425``, ``FILLER_314_177``,
``FILLER_314_225``, ``FILLER_315_185``, ``FILLER_317_224``,
``FILLER_317_234``, ``FILLER_317_319``, ``FILLER_319_165``,
``FILLER_319_187``, ``FILLER_319_208``, ``FILLER_320_323`` and
``FILLER_320_345``. The patch stage writes every added, swept and removed cell
to ``patch_cells.txt``.

Held-net routing
----------------

The detailed router, left to itself, also reroutes neighbouring nets and the
clock trunks (finding E2 of the ECO's design review). The routing session
therefore starts from the patched DEF, turns every net that the patch did not
touch into a special net with its wires as special wiring, and routes with
the release's layers (M2 to M6, clocks M4 to M6). The changed nets' wiring is
then put into the patched DEF by text, net by net, and the patched database
takes it over. Two parts of this method changed after the first runs:

- The nine clock nets with the tree's non-default rule lose its spacing as
  special wiring. On the first route ``net1207`` ran on M5 24 nm beside
  ``clknet_3_0_0_clk``, where the rule asks 48 nm. Obstructions around the
  trunks in its place left 1,086 markers against held wires. These nine nets
  therefore stay as wires in the routing session, and the splice fails if
  any of them comes back changed.
- The first complete run cleared the 32 released nets whose pins changed and
  routed them anew. The view comparison (``make eco-compare-views``) then
  failed on three ports at SS: the clock to ``e_cfg_data[14]`` by 3.25 ps,
  and the pin capacitance of ``e_res_data[2]`` and ``e_step_data[85]`` by
  0.108 fF. The old route of ``net1207`` had run beside the register output
  ``u_ports/_0111_`` with 0.86 fF of coupling, and its new route did not. The
  clock of the store's registers moved by up to 2.6 ps. Those nets now keep
  their released wires, which the router trims where a pin has gone and
  extends to the new pins: 1,431 of their wire and via statements stayed,
  247 went and 582 came.

Two faults of the first runs were mended in the placement. The first
placement put new cells in the store's and lanes' regions, and the legalizer
moved all 19 (``eco1_12`` by 41.5 um) into the sequencer's strip. After that,
the first route left 8 violations on M2 above an AO32x1 at (15.9, 84.4) um,
with more nets than tracks; the M2 cost of the placement cleared them.

A database read from the spliced DEF lists the supply pins first, and so did
the abstract of its first views, in which all 475 pins stood in another
order. The read-back stage therefore starts from the patched database, reads
the changed nets' wiring from the spliced DEF into it, and checks that the
database written out again is that DEF, line for line.

=========================================  ============
nets                                       count
=========================================  ============
released nets, all held as released        28,941
of them with a non-default rule            9
new nets                                   19
released nets rerouted                     32
of them with a pin added only              10
of them with a pin removed only            7
of them with pins added and removed        15
released nets removed with swept gates     13
nets whose wiring differs from release     64
=========================================  ============

The router's checker found no violation in the routing session, on the
read-back layout and after fill. The kit's LEF has no antenna rules, so
``check_antennas`` finds nothing.

Timing and clock
----------------

Slacks are the flow's, as release 1.0's ECO stage takes them: extracted
parasitics, both corners loaded and 5% derates. Release 1.0's column is its
own stage report. The worst setup path at SS is a scan output from its lockup
latch, as in release 1.0, which the sign-off reads about 30 ps better (Tile
layout from placement to GDS, section ECO).

==================================  ============  ============
figure                              release 1.0   ECO 1
==================================  ============  ============
setup SS, worst (scan outputs)      -14.9 ps      -14.9 ps
setup SS, worst register path       +23.7 ps      +23.7 ps
hold FF                             +8.67 ps      +8.67 ps
setup FF                            +48.2 ps      +48.2 ps
hold SS                             +26.3 ps      +26.3 ps
setup SS, changed registers         --            +214.0 ps
hold FF, changed registers          --            +69.4 ps
setup SS, sign-off                  +24.2 ps      not run
hold FF, sign-off                   +8.6 ps       not run
cell area (views)                   4,156.3 um2   4,156.7 um2
==================================  ============  ============

The new gates are synthesis's unit-size gates. The changed registers meet
both checks with margin, so no cell was resized or buffered.

The clock arrival, early and late, at each of the 4,950 registers was
compared with release 1.0's at SS and FF. The port registers moved at most
0.025 ps (SS), and every register at most 0.484 ps
(``u_sequencer/ic_ready``). The comparison fails above 1 ps on a port
register. The views, compared with release 1.0's by
``make eco-compare-views``, agree within 0.040 ps on every timing table and
0.0007 fF on every pin capacitance, at SS, TT and FF.

Counts
------

==================  ============  ============
layout              release 1.0   ECO 1
==================  ============  ============
components          55,976        56,003
logic cells         27,379        27,385
fill cells          27,323        27,344
tap cells           1,274         1,274
nets                28,986        28,992
placed area         4,193 um2     4,194 um2
utilization         64%           64%
==================  ============  ============

Why all layers
--------------

Release 1.0 has no spare cells, so the new gates had to be placed, and the
change reaches the base layers. A metal-only ECO of the same cone would have
needed spare gates of its kinds in the sequencer's strips, inputs tied off.
Eight of the 19 could be the swept gates themselves, which stay in place in
such an ECO: one of the two AO332x1, the OA211x2, the NAND2x1, both OR3x1,
the OR2x2, the AO21x1, and the AO21x2 in place of an AO21x1. The other 11
must be spares: 3 AO32x1, 3 NAND2x1, 3 AO21x1, 1 AND2x2 and 1 OA21x2. Spares
of other kinds would need the cone mapped onto them, and more gates.

Checks
------

Each check of these stages was seen to fail on a bad input, in folders under
``build/eco1/scratch_probes`` that are not kept:

- a cone that names ``u_sequencer/_0206_x``: the patch stops, since the net
  is not in the database;
- a copy of the patch stage that moves ``u_sequencer/_0840_`` by one site
  before its check: "released cells moved";
- release 1.0's DEF with one wire of ``_0001_`` made longer: the splice
  stops, since that held net differs from the release;
- a routed DEF with the ``clk`` trunk's M6 wire made longer: the splice
  stops, since that net was routed anew;
- a spliced DEF with that wire of ``_0001_`` made longer: the read-back
  stops, since the database differs from it;
- the read-back database with the wire of ``eco1_net_5`` removed: 1 wiring
  fault;
- a patch list with 5 of the 25 freed places left out: the finish stops on
  fill beyond the freed places;
- a spliced DEF with that wire of ``_0001_`` made longer, against the
  finished layout: the finish stops, since its nets differ from the splice;
- a reference with one port register's late arrival changed by 2 ps, and one
  without a register: the clock comparison fails on both.

The clock rule spacing check failed on the first real route (``net1207``, see
above), and the router's DRC check on the first placement's route (8
markers).

Not run
-------

The ECO tile's sign-off and ``make eco-port-latency`` were not run for this
record. Neither was an equivalence check of the ECO netlist against the
patched RTL, nor a simulation of that netlist. TT slacks were not taken. The
cluster's ECO build is not part of this record.
