Flat timing against the tile's views
====================================

The flat timing check times the routed cluster twice a corner, once with each
tile as its Liberty view and once with every tile flat, and compares the slack
of every tile pin between the two. Its run on the signed-off layouts (Cluster
sign-off, Flat timing and clock figures) failed at SS on the scan pins of chain
0, which read 10.6 ps better flat than in the view, against a limit of 10 ps.
The cause lies in how a Liberty pin stands for the tile's wires behind it, not
in how the views are written, so the views are unchanged. The check now takes
each pin's slack from its worst path with clock reconvergence pessimism removal
on, and its verdict on those layouts is the same as before. The third attempt
at the cause, a falling-edge hold budget for the scan inputs with chains that
start beside their pins, brought every pin within 2.1 ps and is in the
released layouts (Scan inputs from the falling edge).

Every figure below comes from the same layouts: the cluster's routed netlist
and parasitics of its whole sign-off, against which the recorded run's model
tables are reproduced bit for bit, and the tile's ``11_eco`` netlist and
parasitics with its views at SS and FF. "Before" is the recorded run of
``make flat-timing``, "after" the changed check's four sessions, run with the
target's variables on 4 threads.
The paths were reported in separate timer sessions on the same layouts, with
the SDC's port budget procedure replaced by a plain ``-clock clk`` reference,
which shortens them. The comparison leaves the cluster's port paths out, so the
boundary figures do not depend on it.

Chain 0's scan pins
-------------------

The worst setup path through ``u_tile_r1_c5/e_scan_out[0]`` at SS starts at
the lockup latch ``scan_lockup_0`` on the falling edge and ends at the scan
input of ``u_ports/step_data_q[0]`` in ``u_tile_r1_c6``, behind three hold
buffers. Both levels time it between the same clock edges with the same
uncertainty and 30.2 ps of pessimism removed, and differ by 10.6 ps with
pessimism removal on as well as off (98.2 against 108.8 ps on, 68.0 against
78.6 ps off):

.. code-block:: text

   model
     28.68   36.07   43.71  903.39 v clock_column_52373/Y (BUFx12f_ASAP7_75t_R)
     18.67   33.68  361.15 1267.72 v u_tile_r1_c5/e_scan_out[0] (cst_tile)
     27.69   44.21   38.53 1405.06 ^ clock_column_62374/Y (BUFx12f_ASAP7_75t_R)
                     30.21 1405.50   clock reconvergence pessimism
                             98.17   slack (MET)
   flat
     28.68   38.32   38.65  898.32 v clock_column_52373/Y (BUFx12f_ASAP7_75t_R)
     18.67   34.95   26.77 1251.73 v u_tile_r1_c5/eco_port_buffer3028/Y (BUFx6f_ASAP7_75t_L)
             88.64   28.21 1279.94 v u_tile_r1_c6/hold2435/A (HB4xp67_ASAP7_75t_R)
     27.69   46.22   34.06 1400.59 ^ clock_column_62374/Y (BUFx12f_ASAP7_75t_R)
                     30.21 1631.14   clock reconvergence pessimism
                            108.80   slack (MET)

Three stages make up most of the difference:

==============================================  =========  ========  ===============
stage                                           model, ps  flat, ps  flat less model
==============================================  =========  ========  ===============
column buffer to ``u_tile_r1_c5/clk``, launch   43.7       38.7      +5.1
port buffer ``eco_port_buffer3028``, launch     34.8       26.8      +8.0
column buffer to ``u_tile_r1_c6/clk``, capture  38.5       34.1      -4.5
wires and slews at the two tile edges                                +2.0
path                                                                 +10.6
==============================================  =========  ========  ===============

The port buffer's model figure is that of the tile timed alone with the pin's
load lumped at the pin, as the view's arc is characterized. Both large terms
come from the same limit of a Liberty view: a pin is a lumped capacitance, and
an output arc is characterized into a lumped load. The view gives
``w_scan_in[0]`` 18.56 fF, nearly all of it the tile's own wire from the pin to
its first hold buffer, whose input sees an 88.6 ps slew. Flat, the driver sees
that wire through its resistance. The timer reduces the net to 3.4 fF, 1.74
kOhm and 15.3 fF, an effective load of 7.1 fF, so the port buffer switches 8.0
ps sooner than into the view's 18.7 fF. The wire's own delay is counted at both
levels, in the setup arc of ``w_scan_in[0]`` and on the flat net. The
difference follows the capacitance of the neighbour's scan input, chain by
chain:

=====  =============================  ===============
chain  ``w_scan_in`` capacitance, fF  flat less model
=====  =============================  ===============
0      18.56                          +10.4 to +10.6
1      10.62                          +5.7 to +5.9
2      8.99                           +3.6 to +3.9
3      4.33                           +1.7 to +1.9
=====  =============================  ===============

The same holds at each tile's clock pin. The view gives ``clk`` 13.94 fF, of
which 11.8 fF is the tile's wire to ``clkbuf_0_clk``. The column buffer that
drives it sees an effective load of 25.1 fF with the view and of 15.3 fF flat
(0.11 against 0.57 kOhm in its reduced net), so in the model each tile's clock
arrives 5.1 ps late at launch and 4.5 ps late at capture. This is the
systematic pattern of every run. Outputs to the strips read 6.9 to 9.0 ps
better flat, the clock's 5 ps and their own port buffer's 2 to 4 ps. Inputs
from the strips read 5.1 to 5.3 ps worse flat, the later capture clock. Between
tiles the two clock terms nearly cancel, which leaves 1.1 to 3.5 ps on the
pins between tiles and the port buffer's term on the scan pins.

Other causes were measured and ruled out:

- Derates are counted once. The lockup latch's late arc in the view reads
  343.96 ps at the model's clock slew (36.9 ps) and load (18.67 fF); the tile
  timed alone gives 343.70 ps without derates and 360.89 ps with the SDC's 5%.
  The cluster's ``-cell_delay`` derate makes the arc 361.15 ps, so the view
  holds underated delays. The setup arc of ``w_scan_in[0]`` reads 39.61 ps, the
  tile alone 39.28 ps with derates and 15.01 ps without. The view holds derated
  checks, and the cluster does not derate them again.
- The lockup latch's arc is a ``falling_edge`` arc on ``clk`` and matches the
  tile alone within 0.3 ps, its internal clock path and derate included.
- The arcs are characterized over clock slews of 0 to 288 ps. Flat, the slew
  at ``clkbuf_0_clk`` is 58.9 ps, and in the tile alone behind a 36.9 ps pin
  slew it is 68.5 ps. The clock reaches the latch within 1.0 ps of the view.
- The comparison's method moves no difference, as the next section shows.

A smaller difference needs less wire behind ``w_scan_in[0]`` in the tile's
layout, for instance chain 0's hold buffers or a port buffer at the west edge,
as chain 3 has with 4.3 fF, or a model that carries the boundary nets'
parasitics. The port buffer was tried, as the next section tells.

A port buffer at the scan inputs
--------------------------------

One fix was tried in the tile's layout: the eco stage buffered at its pin
every input whose net held more than 8 fF (``w_scan_in[0]`` to ``[2]``, with
18.3, 10.6 and 9.0 fF), so that the view's pin capacitance would be that of a
buffer's input. The tile's own timing stayed positive, but the cluster's
layout, rebuilt on the new views, missed setup by 24.9 ps at SS on the scan
joints in mode func:

.. code-block:: text

   -24.9  u_tile_r0_c1/e_scan_out[2] -> u_tile_r0_c2/w_scan_in[2]
   -20.4  u_tile_r0_c3/e_scan_out[2] -> u_tile_r0_c4/w_scan_in[2]

These paths start at the neighbour's lockup latch on the falling edge and so
have half a period. The tile's constraints give ``w_scan_in`` the 390 ps budget
of every port, counted from the rising edge, so the tile saw room where the
cluster has none, and the buffer's 20 to 25 ps took the joints below zero. The
change was taken back, and both layouts rebuilt bit for bit as before. A fix
that keeps the joints' setup has to shorten the wire itself: start chain 0 at a
flop near ``w_scan_in[0]`` when the chains are stitched, or place its hold
buffers at the pin. Both change the tile's layout from the scan stage on and
need its whole sign-off again; neither was tried.

Chains that start at the pins
-----------------------------

The second attempt shortened the wire instead. The scan pins all sit at the
tile's north edge, while the stitch gives chain 0 the southmost band of flops
and starts each band's serpentine at its south end, so chain 0's first flop
lies 112 um from ``w_scan_in[0]``. A variant of the stitch stage that starts
every band at its north end was run from the tile's global placement through
its eco stage and views (in a scratch folder, from an uncommitted copy of the
stitch script), and the cluster was laid out on those views. The pin
capacitances fell as expected:

==================  ==============  ==============
pin                 stitched now    from the north
==================  ==============  ==============
``w_scan_in[0]``    18.6 fF         12.2 fF
``w_scan_in[1]``    10.6 fF         7.9 fF
``w_scan_in[2]``    9.0 fF          3.4 fF
``w_scan_in[3]``    4.3 fF          1.1 fF
==================  ==============  ==============

But the tile's hold repair then padded the shorter inputs with more delay
cells, since the tile's constraints let ``w_scan_in`` change as early as 50 ps
before the clock edge at the tile's mean register. Behind ``w_scan_in[2]`` it put five delay cells instead of two,
and the input's latest arrival moved from 917.5 to 1058.6 ps in the tile
alone. The cluster's layout on those views missed setup by 67.4 ps on the scan
joints (``u_tile_r0_c1/e_scan_out[2] -> u_tile_r0_c2/w_scan_in[2]``), and the
tile's own flow figure fell to -16.8 ps, so the variant was not kept and the
flat comparison was not run on it.

Both attempts meet the same constraint. In the cluster ``w_scan_in`` is driven
by the western neighbour's lockup latch, which changes after the falling edge,
half a period after the edge that the tile's constraints assumed for every
edge input. Hold repair padded that input for an early arrival that cannot
happen, and the padding spent the scan joints' setup.

Scan inputs from the falling edge
---------------------------------

The third attempt gave the scan inputs their own earliest change, -50 ps
from the falling edge like the other edge inputs from the rising one, in the
tile's constraints, and kept the stitch that starts each band at its north
end. Synthesis was unchanged. Hold repair now leaves ``w_scan_in`` to reach
its first flop's scan input directly, the eco stage buffers each one at its
pin, and the views give the four scan inputs 1.34 to 1.43 fF. The tile's and
the cluster's layouts were rebuilt, and the check ran on them:

.. code-block:: text

   e_scan_out            56       293.0       292.5      +0.6      9.4  u_tile_r1_c5/e_scan_out[3]
   boundary setup SS: 7188 pins compared, worst difference +2.1 ps at u_tile_r1_c7/e_res_data[10], limit 10 ps
   FLAT PASS flat_slow: boundary within 10 ps (+2.1), joints hold +67.2 ps at worst
   boundary hold FF: 7188 pins compared, worst difference +1.5 ps at u_tile_r1_c1/e_cfg_data[10], limit 10 ps
   FLAT PASS flat_fast: boundary within 10 ps (+1.5), joints hold +19.0 ps at worst

Every class came within 2.1 ps at SS and 1.5 ps at FF, the functional ones
too. The scan joints' setup through ``e_scan_out`` rose from about 30 ps to
293 ps at SS. The 14 abutted joints hold at least +120.6 ps at FF and the row
ends +19.0 ps, at the cluster's ``scan_in`` into column 0, which the cluster's
constraints still time from the rising edge. The tile's own clock skew rose
from 34.7 to 57.6 ps at SS, within its 80 ps, and the cluster's flat clock
figures read 522.8 to 589.6 ps with 66.8 ps of skew at SS and 293.2 to
352.3 ps with 59.0 ps at FF. The final sign-off run records both levels on
these layouts (Final sign-off run).

The check's method
------------------

Before, each pin took the slack that the timer keeps at the leaf pins beyond
it, with pessimism removal off, because with removal on that slack can read
better than the worst path through the pin. Cluster timing is signed off with
removal on, so each pin now takes the slack of its worst path with removal on.
A search per pin takes 0.05 s at the model level and 2 to 18 s flat, too long
for 7,552 pins. One search through a whole pin class of all 16 tiles gives the
worst path to each endpoint instead, and a path belongs to the tile pin whose
net it crosses. A second search through the class lists every path to every
endpoint, which shows which pins reach which endpoint, and a pin that shares
an endpoint with another of its class gets a search of its own. No pin needed
one on these layouts.

The further paths that OpenSTA lists to an endpoint are not used for slack,
since they can miss their pessimism removal. Through ``e_scan_out[0]`` at the
model level, the first of 16 listed paths takes the view's early arc (350.52
ps) with no pessimism removed, 78.58 ps, below the worst path of
``report_checks``, 98.17 ps with 30.21 ps removed.

The class searches were compared with one search per pin: all 7,552 pins at
the model level at SS and FF, and 33 pins flat at SS (the largest difference of
each class, chains 0 to 3 between ``u_tile_r1_c5`` and ``u_tile_r1_c6``, two
joint pins, a reset and a scan enable pin). No pin differs by more than 0.01 ps.
At both levels every pin gains 6.6 to 36.9 ps of removed pessimism at SS and
3.0 to 22.1 ps at FF, and no difference between the levels moves by more than
0.001 ps.

Figures
-------

Largest difference per pin class, flat less model in ps, setup at SS and hold
at FF, before and after; the margin is what is left of the 10 ps limit after:

====================  ====  =========  ========  ======  =========  ========  ======
pin class             pins  SS before  SS after  margin  FF before  FF after  margin
====================  ====  =========  ========  ======  =========  ========  ======
``e_cfg_data``        288   +9.0       +9.0      1.0     -2.9       -2.9      7.1
``e_cfg_valid``       16    +6.9       +6.9      3.1     -3.2       -3.2      6.8
``e_line_in_data``    384   -5.2       -5.2      4.8     +3.1       +3.1      6.9
``e_line_in_valid``   16    -5.2       -5.2      4.8     +3.1       +3.1      6.9
``e_line_out_data``   384   +7.5       +7.5      2.5     -2.7       -2.7      7.3
``e_line_out_valid``  16    +7.1       +7.1      2.9     -2.9       -2.9      7.1
``e_res_data``        1016  +8.5       +8.5      1.5     -3.3       -3.3      6.7
``e_res_valid``       16    +6.9       +6.9      3.1     -3.0       -3.0      7.0
``e_scan_out``        56    +10.6      +10.6     -0.6    -3.5       -3.5      6.5
``e_step_data``       1344  +2.6       +2.6      7.4     +1.8       +1.8      8.2
``e_step_valid``      14    +3.5       +3.5      6.5     -0.8       -0.8      9.2
``rst_n``             16    -5.2       -5.2      4.8     +3.1       +3.1      6.9
``w_cfg_data``        288   -5.2       -5.2      4.8     +3.2       +3.2      6.8
``w_cfg_valid``       16    -5.1       -5.1      4.9     +3.1       +3.1      6.9
``w_line_in_data``    384   -5.3       -5.3      4.7     +3.2       +3.2      6.8
``w_line_in_valid``   16    -5.2       -5.2      4.8     +3.1       +3.1      6.9
``w_line_out_data``   384   +8.2       +8.2      1.8     -2.8       -2.8      7.2
``w_line_out_valid``  16    +6.9       +6.9      3.1     -2.6       -2.6      7.4
``w_res_data``        896   +2.6       +2.6      7.4     +1.6       +1.6      8.4
``w_res_valid``       14    +1.1       +1.1      8.9     +0.9       +0.9      9.1
``w_scan_in``         56    +10.6      +10.6     -0.6    -3.5       -3.5      6.5
``w_step_data``       1536  -5.2       -5.2      4.8     +3.3       +3.3      6.7
``w_step_valid``      16    +3.5       +3.5      6.5     +1.9       +1.9      8.1
====================  ====  =========  ========  ======  =========  ========  ======

The changed check fails at SS as the recorded run did and passes at FF:

.. code-block:: text

   e_scan_out            56        36.5        30.7     +10.6     -0.6  u_tile_r1_c5/e_scan_out[0]
   boundary setup SS: 7188 pins compared, worst difference +10.6 ps at u_tile_r1_c5/e_scan_out[0], limit 10 ps
   FLAT FAIL flat_slow: boundary setup slack differs from the model by +10.6 ps at u_tile_r1_c5/e_scan_out[0]
   boundary hold FF: 7188 pins compared, worst difference -3.5 ps at u_tile_r1_c5/e_scan_out[0], limit 10 ps
   FLAT PASS flat_fast: boundary within 10 ps (-3.5), joints hold +52.1 ps at worst

To see it fail on a bad view, the FF view's arcs from ``clk`` to
``e_res_data[30]`` were raised by 20 ps in a copy, and the check was run
against it:

.. code-block:: text

   e_res_data          1016        57.6        60.1     -21.5    -11.5  u_tile_r0_c7/e_res_data[30]
   boundary hold FF: 7188 pins compared, worst difference -21.5 ps at u_tile_r0_c7/e_res_data[30], limit 10 ps
   FLAT FAIL flat_fast: boundary hold slack differs from the model by -21.5 ps at u_tile_r0_c7/e_res_data[30]

==========  =========  ========  ====================
session     before, s  after, s  after, pin searches
==========  =========  ========  ====================
model_slow  31         46        18
flat_slow   924        1007      250
model_fast  32         51        19
flat_fast   844        775       152
==========  =========  ========  ====================

The recorded run had 8 threads shared with other jobs. The changed check ran on
4 pinned threads, and its model sessions shared them with another timer
session. The searches by pin class add 2.5 to 4 minutes to a flat session.

The cluster's layout with its clock balanced on extracted wires, which was
built after the sign-off, gives the same picture with the changed check: every
class within 1.1 ps of the figures above at SS and within 0.7 ps at FF, chain
0's scan pins again at +10.6 ps, and a pass at FF:

.. code-block:: text

   FLAT FAIL flat_slow: boundary setup slack differs from the model by +10.6 ps at u_tile_r1_c5/e_scan_out[0]
   FLAT PASS flat_fast: boundary within 10 ps (-3.6), joints hold +44.5 ps at worst

Not run: the TT view, which the check does not read. The failures for an
unreadable model table, a table of another pin count, a class with more than
4,096 paths to one endpoint and a pin that shares an endpoint were not
triggered. The per-pin comparison covered 33 pins flat and was run at SS only.

The typical corner
------------------

The cluster's sign-off reads the tile's TT view as its typical model, and the
check now compares that view as well. It is written as the SS and FF views
are, at 0.70 V and 25 C from the kit's TT libraries of every threshold flavour
in the tile and from the routed tile's parasitics, which are extracted once for
all corners. At TT the check compares setup and hold at every tile pin, each
within 10 ps, and judges hold at the joints as at the other corners.

The run judged release 1.4's ECO levels as built: the tile's ``11_eco``
netlist, parasitics and views in ``build/eco2/tile`` and the cluster's
``8_eco`` netlist and parasitics in ``build/eco2/cluster``. It took the paths
of ECO 2's own checks with a checks folder of its own:

.. code-block:: text

   make flat-timing FLAT_TILE_NETLIST=build/eco2/tile/11_eco.v FLAT_TILE_SPEF=build/eco2/tile/11_eco.spef \
     FLAT_TILE_VIEWS=build/eco2/tile/views FLAT_CLUSTER_NETLIST=build/eco2/cluster/8_eco.v \
     FLAT_CLUSTER_SPEF=build/eco2/cluster/8_eco.spef CHECKS_DIR=build/checks_tt THREADS=4

The three corners ran in 28.6 minutes and passed:

.. code-block:: text

   boundary setup SS: 7188 pins compared, worst difference +7.3 ps at u_tile_r0_c0/w_line_out_data[12], limit 10 ps
   FLAT PASS flat_slow: boundary within 10 ps (+7.3), joints hold +43.4 ps at worst
   boundary setup TT: 7188 pins compared, worst difference +5.2 ps at u_tile_r0_c0/w_line_out_data[12], limit 10 ps
   boundary hold TT: 7188 pins compared, worst difference +4.1 ps at u_tile_r1_c7/e_line_in_data[15], limit 10 ps
   FLAT PASS flat_typical: boundary within 10 ps (+5.2), joints hold +26.3 ps at worst
   boundary hold FF: 7188 pins compared, worst difference -3.0 ps at u_tile_r1_c7/e_line_out_valid, limit 10 ps
   FLAT PASS flat_fast: boundary within 10 ps (-3.0), joints hold +19.2 ps at worst

======  =====  ===========  ==========  ====================================  ========  =======
corner  check  largest, ps  margin, ps  at                                    model, s  flat, s
======  =====  ===========  ==========  ====================================  ========  =======
SS      setup  +7.3         2.7         ``u_tile_r0_c0/w_line_out_data[12]``  20        524
TT      setup  +5.2         4.8         ``u_tile_r0_c0/w_line_out_data[12]``  29        584
TT      hold   +4.1         5.9         ``u_tile_r1_c7/e_line_in_data[15]``
FF      hold   -3.0         7.0         ``u_tile_r1_c7/e_line_out_valid``     23        535
======  =====  ===========  ==========  ====================================  ========  =======

The TT session's model level ran both searches in 16 s, its flat level 109 s
for setup and 51 s for hold. TT lies between the other corners, with the same
pattern: outputs to the strips read up to 5.2 ps better flat in setup, inputs
from the strips 3.3 to 3.5 ps worse, and hold differs by -4.0 to +4.1 ps
against -3.0 to +3.0 ps at FF. The joints hold +26.3 ps at TT, at the
cluster's ``scan_in[2]`` into ``u_tile_r0_c0``, and at least +152.1 ps between
tiles. The SS and FF figures are those recorded for release 1.4.

``make cluster-liberty-check`` takes TT in the same way, and ran on the same
levels with ``LIBERTY_TILE_VIEWS=build/eco2/tile/views
LIBERTY_CLUSTER=build/eco2/cluster CHECKS_DIR=build/checks_tt THREADS=4``. It
passed at every corner in 25.0 minutes, the flat sessions taking 470, 496 and
514 s:

======  ==========================  ===========================
corner  largest setup difference    largest hold difference
======  ==========================  ===========================
SS      +6.9 ps at ``scan_out[0]``  +6.0 ps at ``apb_paddr[8]``
TT      +5.1 ps at ``scan_out[0]``  +4.3 ps at ``apb_paddr[8]``
FF      +3.6 ps at ``scan_out[0]``  +3.1 ps at ``apb_paddr[8]``
======  ==========================  ===========================

To see the TT comparison fail, the TT view was copied with every value of
the four delay tables of both arcs from ``clk`` to ``e_res_data[30]`` raised by
20 ps (121 values), and the typical corner alone was run against the copy
(``FLAT_CORNERS=typical``, ``FLAT_TILE_VIEWS`` and ``FLAT_DIR`` in a scratch
folder). The flat session failed after 9.7 minutes, on setup and on hold,
at ``e_res_data[30]`` and at the ``w_res_data[30]`` that it drives in the
next tile east:

.. code-block:: text

   e_res_data          1016       687.5       687.2     +25.5    -15.5  u_tile_r1_c7/e_res_data[30]
   w_res_data           896       687.5       687.2     +21.7    -11.7  u_tile_r0_c6/w_res_data[30]
   e_res_data          1016        67.2        70.4     -22.3    -12.3  u_tile_r1_c7/e_res_data[30]
   w_res_data           896       152.3       150.7     -17.9     -7.9  u_tile_r0_c6/w_res_data[30]
   FLAT FAIL flat_typical: boundary setup slack differs from the model by +25.5 ps at u_tile_r1_c7/e_res_data[30]; boundary hold slack differs from the model by -22.3 ps at u_tile_r1_c7/e_res_data[30]

Not run: the shift mode, hold at SS and setup at FF through the tile pins,
and the typical corner on the levels of releases 1.0 to 1.3 and the 1 GHz
grade, whose own checks take it from their next run. The failures for an
unreadable line in the four-column model table and for a check missing from it
were not triggered.

Release 1.5 and the grade at three corners
------------------------------------------

The own checks of release 1.5 and of the 1 GHz grade (``make own-checks-r15``
and ``make own-checks-grade`` in the working checkout, on the layouts of
``runs/r15.rst``) ran the comparison at SS, TT and FF on every tile view that
is handed off. Every corner passed:

===========  ======  =====  ===========  ===============================  ============
level        corner  check  largest, ps  at                               joints' hold
===========  ======  =====  ===========  ===============================  ============
release 1.5  SS      setup  +6.7         ``u_tile_r0_c7/e_cfg_data[0]``   +96.0 ps
release 1.5  TT      setup  +5.2         ``u_tile_r0_c7/e_cfg_data[4]``   +60.7 ps
release 1.5  TT      hold   -4.1         ``u_tile_r0_c7/e_cfg_data[4]``
release 1.5  FF      hold   +2.8         ``u_tile_r0_c0/w_cfg_data[8]``   +42.2 ps
1 GHz grade  SS      setup  +6.7         ``u_tile_r0_c7/e_cfg_data[10]``  +60.2 ps
1 GHz grade  TT      setup  +4.9         ``u_tile_r1_c7/e_cfg_data[8]``   +34.3 ps
1 GHz grade  TT      hold   -3.7         ``u_tile_r0_c7/e_cfg_valid``
1 GHz grade  FF      hold   -2.9         ``u_tile_r0_c7/e_cfg_data[17]``  +19.1 ps
===========  ======  =====  ===========  ===============================  ============

The cluster's Liberty views of release 1.5 agree with flat timing within
5.6 ps at SS, 4.4 ps at TT and 3.3 ps at FF, each at ``scan_out[0]`` in setup,
and the grade's within 5.9, 4.5 and 3.3 ps.
