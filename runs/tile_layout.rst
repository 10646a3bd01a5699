Tile layout from placement to GDS
=================================

The tile was taken from its detailed placement through the clock tree, global
and detailed routing, fill and the ECO stage to a GDS and its views, with
``make tile-eco tile-gds tile-views`` on 4 threads. Every stage reads the
database of the one before, so a change reruns from the stage that it
touches. From the netlist to the views the flow takes about three minutes.

.. image:: cst_tile.png
   :width: 160px

Stages
------

The figures are those of the last build, from the netlist of 24,995 cells
(outline 57.348 x 114.750 um). Slacks are the worst at SS (setup) and FF
(hold), with both corners loaded. Up to global routing the wires are
estimated; from detailed routing on they are extracted with the platform's
rules. TNS was 0 at both corners after every repair. Area is the placer's
cell area in um2, taps included and fill left out, on 6,581 um2 of core.

================  ======  =========  =========  ==============  =====  ============
stage             time    setup SS   hold FF    overflow        DRC    area (util)
================  ======  =========  =========  ==============  =====  ============
6 place           3 s     -2.9 ps    ideal      --              --     4,046 (61%)
7 clock tree      34 s    +11.7 ps   +6.0 ps    --              --     4,191 (64%)
8 global route    16 s    +15.0 ps   +8.3 ps    0 (18 edges)    --     4,222 (64%)
9 detailed route  19 s    +18.5 ps   +7.4 ps    --              0      4,222 (64%)
10 finish         9 s     +18.5 ps   +7.4 ps    --              0      4,222 (64%)
11 eco            12 s    +0.3 ps    +7.4 ps    --              0      4,223 (64%)
================  ======  =========  =========  ==============  =====  ============

The global route left 18 gcell edges over their adjusted capacity, all with
free tracks, so no edge is short of tracks. M3 and M5 are the busiest layers
at 48%, and the tightest spot, at the top of the upper lane near the east
edge, is at 111% of what detailed routing can fill. The router ended with no
violation, and its checker found none after fill. The kit's LEF has no
antenna rules, so ``check_antennas`` finds nothing, and there is no diode to
repair with.

Clock tree
----------

The registers behind the west and east pins hang from one buffer, placed at
their centre, and the tree balances that branch against the rest. The store's
clock gate drives 1,512 registers, which get a tree of their own below it.
With the tree builder's default leaf clusters, a port register sat 39 ps
after the mean at FF, because one leaf drove 44 flops spread over 22 um of
the 2 um column. Leaf clusters of at most 24 sinks and 10 um brought the port
branch within -15 to +11 ps of the mean at FF.

The tree builder counts a reserve for routing into its skew bound. Unbounded,
it spent skew on timing and clocked the port branch 10 ps ahead of the mean,
which saves hold cells in the tile's own check but not at a joint between
abutted tiles, whose port branches move together. A bound of 40 ps held the
first netlist to 41 ps of skew, but gave 64 ps on the second, so it is 25 ps.

========================  ===========  ===========
figure, routed            SS           FF
========================  ===========  ===========
mean insertion            253 ps       139 ps
skew over all registers   42 ps        38 ps
port registers from mean  -12 to +27   -13 to +22
========================  ===========  ===========

The insertion stays under the 350 ps aim of the specification, and no delay
was added to reach it. The cluster's tree allows for the latency that the
tile's views give.

Hold on the edge inputs
-----------------------

Each west and east input may arrive 50 ps before the mean clock, so every one
of the 235 edge inputs needs about 80 ps of delay at FF. The first repair
after the tree used buffers alone, ran out of room beside the port columns
and stopped short::

    [INFO RSZ-0032] Inserted 1417 hold buffers.
    hold fast slack -115.319946 ps

The platform bars the HB delay cells with its ``*xp*`` pattern. Freed for hold
repair alone, they cover the same delay with fewer cells:

==================  ===================  ====================
after the tree      buffers only         delay cells allowed
==================  ===================  ====================
hold FF             -115 ps              +5.5 ps
hold cells          1,417                849
area                +3.4%                +1.8%
==================  ===================  ====================

On the last netlist the tree stage added 790 hold cells and the global route
stage, which keeps 5 ps in hand on the routed estimates, 440 more.

Pin access
----------

The first detailed route stopped before routing::

    [ERROR DRT-0073] No access point for PIN/w_line_out_data[0]. 5 pins have none.

The five west pins lie on M6 within the height of a supply strap. The
floorplan's keep-out for M6 pins starts at the strap offset, but the strap is
centred on that offset, so the keep-out misses the lower half strap, 0.144 um.
Pulling the strap ends back did not restore access. The global route stage
now moves each M6 pin pair that comes within 0.1 um of a strap to the nearest
free track, both partners together, which moved six pairs by 0.06 to 0.19 um
on the last netlist. Once the floorplan's keep-out takes half the strap width
off its start, this step finds nothing to move.

ECO
---

The first whole sign-off run failed ``electrical`` on five ports::

    fail port_buffers: 5 ports meet logic with no buffer or pad between:
    e_scan_out[0], e_scan_out[1], e_scan_out[2], e_scan_out[3], rst_n

The scan outputs come from the lockup latches and ``rst_n`` meets the reset
gates. The ECO stage finds every input that reaches anything other than a
buffer, and every output that comes from anything other than a buffer or a
flop, and puts a buffer on it (``scan_en`` too). The lockup latch passes data
on the falling edge, so the scan outputs have half a cycle less the 390 ps
budget. A BUFx2 there cost 37 ps and failed setup at SS by 13 ps, so the port
buffer is a BUFx6f. These paths are the worst of the tile in the flow's own
timing (+0.3 ps at SS); sign-off reads them about 30 ps better.

==========================  ==============  ==============
first netlist, sign-off     before the ECO  after the ECO
==========================  ==============  ==============
electrical                  12 of 13        13 of 13
setup SS                    44.8 ps         38.3 ps
hold FF                     8.2 ps          8.2 ps
==========================  ==============  ==============

Sign-off
--------

The second whole run passed every check of the layout on the first netlist,
power and drop included, and failed ``rtl``, because the RTL had changed
after that synthesis (9 registers of the RTL had no partner). The tile was
then synthesized again and laid out anew, and the third run ended::

    SIGNOFF OPEN cst_tile (not signed off): 27 passed; open: record

======================  ==========================  =================
figure                  sign-off, last layout       bar
======================  ==========================  =================
setup SS                +31.1 ps                    0
hold FF (SS)            +8.3 ps (+15.0 ps)          0
clock insertion SS      252 ps                      350 ps aim
clock skew SS           41 ps                       80 ps aim
port skew SS (FF)       29.7 ps (24.6 ps)           55.5 ps
clock slew TT           45.7 ps                     60 ps
power                   7.60 mW                     --
static drop VDD (VSS)   0.72% (0.60%)               1%
DRC, router             0, 0                        0
======================  ==========================  =================

The drop is taken with the cluster's feed points assumed every 10.8 um on each
M6 strap, five a strap, where its M7 straps are to cross them. The worst
point lies in the bottom rows, below the first M6 strap, which are fed from
one side only. Only the check
``record`` is open: the table of sign-off runs has no row for the tile yet.
A vectorless estimate at 20% activity on every net had given 14.7 mW and a
drop of 1.5%, twice what the workload gives.
