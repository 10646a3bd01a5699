Cluster layout to GDS
=====================

The cluster was taken from the clock tree, where ``runs/cluster_layout.rst``
ends, through global and detailed routing, fill, an eco stage and the GDS merge
with the sixteen tiles, by ``make cluster-gds`` on 6 threads. The runs below
decided the present flow. Slacks are the flow's, from placement estimates up to
the tree, from global routes at global routing and from extraction after
detailed routing, worst at SS for setup and at FF for hold.

Global routing after repair
---------------------------

Global routing itself left 34 tracks of overflow at the west mouth, but the
repairs that followed ended in 11,151, most of it near the east mouth at
(460, 112) um, and stopped the flow:

.. code-block:: text

   [INFO RSZ-0038] Inserted 3702 buffers in 3072 nets.
   [ERROR GRT-0232] Routing congestion too high.

Design repair against the global routes found 542 long wires, since the
routes of the strips' nets go round the tiles, and buffered 3,072 nets. With
design repair left to placement and to an eco stage after routing, global
routing kept its overflow and timing repair alone followed.

Reset release against the clock tree
------------------------------------

The release of ``rst_n`` at the DAC port's synchronizer missed its one-period
bound by 8.5 ps at global routing. The constraint counted the input from the
mean clock arrival, 899 ps after the edge, while the bound leaves clock latency
out, so 212 ps were left for a net across the cluster. The reset inputs now
count from the clock edge itself.

Tile resets
-----------

``tile_rst_n[1]`` stood in the west strip, because the glue follows what it
drives and the tiles' south pins count for no strip. Its net ran 460 um to
column 7 and missed by 46 ps. The two registers now stand in the channel beside
the middle of their columns. The first try left the inverter behind each
register in the west strip, which strung the net back and forth along the
channel (-412 ps); the inverters now go with their registers.

Clock tree
----------

The strips' branches left the trunk at the root and were padded with chains
of up to 23 RVT buffers. Each chain began with a buffer that drove the wire
from the root to the strip, 180 ps on its own. Inputs and tile outputs into the
strips missed hold by up to 207 ps before repair, for three reasons seen in the
paths: the branches shared only the root, so 5% derates fell on about 900 ps of
unshared tree on each side; RVT pads slow down from FF to SS by a ratio of 0.54
where the tiles' trees do by 0.65, so a branch balanced at one corner was off
at the other; and the tree builder's leaf buffers, like every cell added after
placement, were pushed out of the strips' regions into the channel.

=================================  ===============  ===============  ==============
tree                               insertion, SS    skew SS / FF     hold buffers
=================================  ===============  ===============  ==============
branches from the root, RVT pads   850 to 956 ps    106 / 106 ps     1,518
from the column taps, LVT pads     696 to 762 ps    66 / 80 ps       1,549
leaf clusters of 10 um             691 to 758 ps    67 / 51 ps       --
trunk held, regions dropped        682 to 721 ps    39 / 16 ps       1,306
=================================  ===============  ===============  ==============

The tree builder also legalizes the buffers that the script placed, and took
the root from the west mouth 100 um into the channel, with the column taps
after it; the trunk is now legalized first and held while the builder runs.

Regions
-------

Placement holds each unit to its strip by a region. The legalizer keeps every
cell out of a region that is not its own, so ties, port buffers, repeaters of
the repairs and the tree's leaf buffers went to the channel, up to 100 um from
their loads. Slew repair after routing then found 107 pins over the limit, most
of them tile outputs whose buffer had landed in the channel, and its repair
broke hold by 76 ps. Cells added during placement now join the strip they were
put in, and after placement each region becomes a plain group, so that later
cells are legalized where they are put. After that the eco stage found nothing
to repair.

Channel
-------

With the repairs out of the channel's mouths, global routing still overflowed
at the east mouth with 16 rows (4.34 um). 28 rows (7.56 um) route with no
overflow.

Abutted nets
------------

The first sign-off failed ``parasitics`` on 3,290 nets, those between the
abutted pins of neighbouring tiles, which have no wire at the top. Each gets a
stub of 0.12 um across the tiles' edge inside both pins; ``parasitics`` then
passed.

Stages of the present flow
--------------------------

==================  ======  ===========  ==========  ========  ===========
stage               time    setup SS     hold FF     overflow  DRC markers
==================  ======  ===========  ==========  ========  ===========
3 place             15 s    +0 ps        ideal       --        --
4 clock tree        25 s    +12.2 ps     +5.2 ps     --        --
5 global route      20 s    +22.0 ps     +10.9 ps    0         --
6 detailed route    20 s    +23.4 ps     +10.2 ps    --        0
7 finish, 8 eco     15 s    +23.4 ps     +10.2 ps    --        0
==================  ======  ===========  ==========  ========  ===========
