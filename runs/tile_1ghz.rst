Tile of the 1 GHz grade
=======================

``cst_tile_1ghz`` is release 1.1's tile, the ECO's patched sources, synthesized
and laid out anew at a 1.000 ns clock in release 1.1's outline, with
``make grade-tile-build`` on 8 threads. The stage scripts are release 1.0's;
``flow/tile/settings_1ghz.tcl`` fixes the outline at 57.024 x 114.480 um and
names LVT clock buffers, and ``constraints/cst_tile_1ghz.sdc`` sets the period
and times the scan outputs in func from the falling edge.

.. image:: cst_tile_1ghz.png
   :width: 160px

Synthesis
---------

At 900 MHz the tile's worst path used 1,051 ps of the 1,078 that a register
to register path has, so at 1 GHz about 85 ps had to go. Synthesis was given
the 1.000 ns clock with three cell sets, each on the patched sources:

=================  ======  ==========  ==================  ======================
cells allowed      cells   area, um2   estimated slack     SLVT share
=================  ======  ==========  ==================  ======================
RVT, LVT           25,118  3,559.7     +5 ps               0%
SLVT, LVT, RVT     25,014  3,541.0     +2 ps               7.3%
=================  ======  ==========  ==================  ======================

Both reach the clock on synthesis's own estimate. The run with SLVT was kept,
since the layout's repair can then swap thresholds in place on the cones that
miss. ASAP7's SLVT, LVT and RVT cells share their footprints, so a swap moves
no cell. The release's 900 MHz netlist had 24,663 cells and 3,520.3 um2, so
the shorter clock cost synthesis 1% of the cells.

Layout runs
-----------

============================  ========  ========  ========  =============  ===========  =====
run, stage                    setup SS  hold FF   area      latest SS      skew SS      DRC
============================  ========  ========  ========  =============  ===========  =====
RVT clock tree, global route  +18.9     +8.1      4,190     345.2 ps       79.8 ps      --
LVT clock tree, global route  +21.2     +6.8      4,165     289.7 ps       70.6 ps      --
LVT clock tree, detail route  +27.7     +7.3      4,165     244.3 ps       56.6 ps      0
LVT clock tree, ECO stage     +27.6     +8.4      4,167     244.5 ps       56.7 ps      0
============================  ========  ========  ========  =============  ===========  =====

Slacks are the flow's, in ps, on estimated wires up to global route and on
extracted ones after it. The clock columns are the tree's latest register
and skew at SS from the flow's clock report.

The first run met setup at global route but not the clock tree. Its latest
register at SS was 345.2 ps on global-route estimates, where release 1.1's
was 316.9 ps at the same stage and 286.0 ps at sign-off, so the grade's tile
would have been about 30 ps later than the 291 ps that the cluster leaves it
(design review, finding G3). Setup repair also spends skew where it gains
time: the lower lane's registers sat 36 ps after the free registers. The
second run built the tree from LVT buffers, which took 55 ps off the latest
register and 47 ps off the mean at global route, and was kept. Its placement
was the first run's, since only the tree's cells changed.

Global routing left 18 gcell edges over their adjusted capacity, all on M3
and M5 with free tracks; the tightest spot was at 110% of what detailed
routing can fill. Detailed routing ended with no violation.

Critical paths
--------------

The worst paths after the ECO stage end in the lower multiply-accumulate
lane's write-back and in the state registers' branch sums::

    27.6  u_state/update_enters[5]$_DFF_P_/QN -> u_state/branch_sum[5][22]$_SDFFE_PP0P_/D
    30.3  g_lane[1].u_lane/acc[0]$_DFFE_PP_/QN -> g_lane[1].u_lane/wb_data[16]$_DFF_P_/D
    30.7  u_solver/issue_b[4]$_DFF_P_/QN -> u_solver/product_sum[14]$_DFF_P_/D

No RTL change was needed.

Threshold voltages
------------------

On the routed netlist (``make slvt-tile``) 4.8% of the cells are SLVT, far
under the specification's 25%:

=====  =======  =======
Vt     cells    share
=====  =======  =======
RVT    21,865   79.7%
LVT     4,246   15.5%
SLVT    1,309    4.8%
=====  =======  =======

The SLVT cells sit on the cones that set the clock: 534 in the solver (7.8%
of its cells, the pivot chain and the multiplier's product sums), 371 in the
two lanes (7.2%, the accumulator's write-back rounding), 210 in the state
registers (3.2%, the branch-sum updates), 63 in the sequencer and 106 repair
buffers outside the modules. The store, whose paths are short, has 9, and
the clock tree none.

Sign-off
--------

``signoff run signoff/cst_tile_1ghz.toml`` on this layout passed every check
but ``record``, which fails until the level has a row in ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL cst_tile_1ghz (not signed off): 27 passed; failed: record

========================  ==============  ===============
figure                    1 GHz grade     release 1.1
========================  ==============  ===============
setup SS                  +36.1 ps        +27.1 ps
hold FF                   +8.2 ps         +8.6 ps
workload power, TT        8.02 mW         7.47 mW
static drop, VDD          0.87%           0.78%
cell area                 4,130 um2       4,157 um2
========================  ==============  ===============

The drop stays under the tile's 1% share without a stronger grid, so the
grid below M6 is release 1.1's. The scan outputs' func setup, counted from
the falling edge, is +400.0 ps at SS in a timer session of the routed tile
with its extracted parasitics; the real joint, latch to the neighbour's scan
flop, is timed flat in the cluster (``cluster_1ghz.rst``).

Own checks
----------

On the routed layout: the tile's clock figures give the latest register at
244.5 ps at SS (limit 291 ps) and 149.2 ps at FF, with 56.7 and 42.0 ps of
skew; the floorplan check passes on the placed DEF (61.8% utilization, four
chains of 1,236 and 1,237 flops); the LEF's outline and 475 pins equal
release 1.1's; the scan shift, the reset X check and the SLVT share pass.
