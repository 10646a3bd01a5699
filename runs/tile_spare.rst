Tile of release 1.3
===================

``cst_tile_spare`` is release 1.1's tile, the ECO's patched sources,
synthesized at 1.111 ns as release 1.0 was (24,663 cells, the ECO's netlist)
and laid out anew in release 1.1's outline with 32 spare groups, with
``make spare-tile-build`` on 8 threads. The stage scripts are release 1.0's;
``flow/tile/settings_spare.tcl`` fixes the outline, names the grid and the
LVT clock buffers, and the scan stitching stage places the groups before it
stitches the chains (``flow/tile/spares.tcl``, ``flow/spare.tcl``).

.. image:: cst_tile_spare.png
   :width: 160px

The picture is the routed tile with the spare cells marked (green), four
columns and eight rows of groups.

Spare insertion
---------------

The placement stage placed 512 cells in 32 groups: 13 gates, two ties and a
scan flip-flop each, 1.662 um2 a group and 53.2 um2 in all. Each group takes
the two rows nearest its grid point, and the tie nets, gates and ties carry
dont_touch. The four chains took 8 spare flip-flops each, two grid rows a
chain, and grew from release 1.1's 1,236, 1,237, 1,236 and 1,237 flops to
1,244, 1,245, 1,244 and 1,245::

   spares: 512 cells in 32 groups, 32 scan flip-flops
   scan chain 0: 1244 flops, u_ports/step_data_q\[79\]$_DFF_P_ to u_ports/e_step_data\[77\]$_DFFE_PP_

The spares kept their places and masters through the tree, the repairs and
routing: the routed DEF has the same 512 lines for them as the placed one,
and ``make spare-tile-dont-touch`` read dont_touch on the 480 gates and ties
and their tie nets, and on none of the 32 flip-flops.

Layout runs
-----------

=====================================  ========  ========  ========  =============  ===========  ==========
run, stage                             setup SS  hold FF   area      latest SS      skew SS      distance
=====================================  ========  ========  ========  =============  ===========  ==========
RVT clock tree, global route           +33.5     +10.1     4,241     332.6 ps       78.1 ps      --
RVT clock tree, ECO stage              +18.7     +10.8     4,246     293.1 ps       57.8 ps      --
LVT clock tree, rows slid, ECO stage   +22.7     +9.9      --        232.1 ps       49.5 ps      15.174 um
LVT clock tree, centred, global route  +18.1     +10.3     4,245     257.3 ps       74.4 ps      14.283 um
LVT clock tree, centred, ECO stage     +29.1     +10.2     4,250     230.1 ps       60.0 ps      14.283 um
=====================================  ========  ========  ========  =============  ===========  ==========

Slacks are the flow's, in ps, on estimated wires up to global route and on
extracted ones after it. The clock columns are the tree's latest register
and skew at SS from the flow's clock report; the distance is the floorplan
check's largest distance from a site to a group.

The first run built the tree from release 1.1's RVT buffers. It met setup and
hold, but its latest register at SS was 293.1 ps, where release 1.1's was
286.1 ps in the same report, and the cluster's insertion leaves the tile
291 ps. The 32 spare flip-flops are 0.6% more sinks, and the tree's registers
came 3 to 7 ps later than release 1.1's (mean 250.5 against 247.8 ps). The second run built the tree
from LVT buffers, as the 1 GHz grade's, which took 61 ps off the latest
register, and was kept.

The floorplan check then failed on the second run's placement: the largest
distance from a site to a group was 15.174 um, from the tile's north-east
corner to group g31. The groups of the east column stood 0.6 to 0.9 um west
of their grid points, because a row's share of cells that met a tap cell
slid past it as a whole. On an exact grid no site is further than 14.28 um
from a group, so the rule of 15 um leaves only 0.72 um for such offsets. The
third run lays each row's share from west to east, stepping over the tap
cells, and moves the share until it is centred on the point within a site.
The largest distance fell to 14.283 um, at the north edge midway between two
columns, and the placement is otherwise the second run's.

Global routing left no overflow on the kept run. Detailed routing ended with
no violation, and the ECO stage had nothing to repair.

Sign-off
--------

``signoff run signoff/cst_tile_spare.toml --record`` on the kept layout, in the
working checkout with the layout of commit 7dd4c37. The Release 1.3
sign-off run (``release.rst``), on a clean clone of commit 5a7b031, rebuilt
the same layout and recorded the same figures:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS cst_tile_spare: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=============================  ==================  ==================
figure                         release 1.3         release 1.1
=============================  ==================  ==================
setup SS                       +42.5 ps            +27.1 ps
hold FF                        +10.0 ps            +8.6 ps
cells, synthesized             24,663              24,663
cells, placed                  27,939              27,385
spare cells                    512 in 32 groups    none
utilization, placed            62.4%               61.5%
utilization, routed            65.1%               64%
latest register, skew SS       230.1 ps, 60.0 ps   286.0 ps, 57.6 ps
workload power, TT             7.34 mW             7.47 mW
static drop, VDD and VSS       0.68%, 0.74%        0.78%, 0.65%
=============================  ==================  ==================

Release 1.1's figures are those of its sign-off and own checks (README,
Targets and results). The workload's power fell by 0.13 mW although the
spares add cells, since the layout and its clock tree are new. The spares
themselves add leakage and no switching, since every input is tied. The drop's worst point on each rail is beside a clock
buffer at the south edge, as in release 1.1, and stays within the tile's 1%
share.

Own checks
----------

``make own-checks-spare`` passed on these layouts in the working checkout,
on 4 threads, with the cluster's checks (``cluster_spare.rst``):

.. code-block:: text

   check_floorplan: build/cst_tile_spare/6_place.def meets the floorplan, scan and spare cell targets
   check_floorplan: build/cst_tile_spare/11_eco.def meets the pin, layer, outline, scan and spare cell targets that an ECO keeps
   SPARE PASS dont_touch: 480 gates and ties with their tie nets carry dont_touch, 32 flip-flops are free
   PINS PASS cst_tile: outline, origin and every pin equal
   SCAN PASS chain lengths 1244 1245 1244 1245, each pattern out intact over at least 1310 cycles
   XCHECK PASS cst_tile: 5 valid outputs known for 400 cycles after reset
   SLVT PASS 0.0% of 27939 cells are SLVT, at most 25%
   CLOCK PASS tile_slow: insertion 230.0 ps, skew 60.1 ps
   CLOCK PASS tile_fast: insertion 146.4 ps, skew 52.7 ps

The floorplan check's spare items on both DEFs: 32 groups with all their
cells, each group's centre in its own grid cell, the largest distance
14.283 um, 960 spare inputs on their groups' ties, 416 outputs open, every
spare fixed, and 8 spare flip-flops on each chain. The tile's latest register
at SS, timed alone, is 230.0 ps against the 291 ps that the cluster leaves
it. Equivalence (``make spare-tile-equivalence``) proved the stitched netlist
with its spares equal to release 1.1's RTL, with ``scan_en`` held low, in
14 s; sign-off's ``equiv`` and ``rtl`` checks passed on the routed netlist.
