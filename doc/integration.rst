Integration notes
=================

The cluster ``cst_cluster`` is handed to the chip as a hardened block, and the
chip places it four times. It holds sixteen tiles in two rows of eight with a
channel between them, and its own logic in strips to the west, east and north
of the rows. ``make handoff`` builds release 1.5 and the 1 GHz grade at both
levels and gathers, for each, the GDS, LEF, netlist, SPEF, SDC of modes func
and shift, and Liberty at SS, TT and FF in a folder of its own,
``build/handoff_r15`` and ``build/handoff_1ghz``, listed with their stage,
source, commit and sha256 in ``MANIFEST.tsv``. Releases 1.0 to 1.4 and the
grade's first layout carry the two defects that release 1.5 mends (section
Release 1.5). ``make handoff`` at commit 4eb5a71 gathers releases 1.1, 1.3
and 1.4 and the grade's first layout. ``make view-readback`` checks the
cluster's views against each other at the three corners (Read-back of the
cluster's views). Unless a section says otherwise, the figures of these notes
that come from a run are release 1.1's.

Release 1.1
-----------

At commit 4eb5a71 ``make handoff`` gathers release 1.1 in ``build/handoff``:
the ECO tile's GDS and views, and the cluster's GDS and views written with the
ECO tile's views. The cluster's own
layout, outline, pins, power grid and clock tree are release 1.0's, unchanged
(the ECO cluster sign-off's frozen table found no change). The ECO tile keeps
its outline, pins, pin order and clock tree; its LEF equals release 1.0's,
its Liberty views differ by at most 0.030 ps at SS, 0.020 ps at TT and
0.035 ps at FF and its pin capacitances by at most 0.0007 fF, and every port
register's clock latency is within 0.229 ps at SS and 0.109 ps at FF of
release 1.0's (``make eco-tile-checks`` in the Release 1.1 sign-off run). Every
figure of these notes therefore holds for release 1.1 as for release 1.0: the
clock figures, flat timing against the tile's views (within 2.1 ps at SS and
1.5 ps at FF), the joints' and row ends' hold (+120.6 ps and +18.9 ps at FF)
and the cluster's Liberty against flat timing were rerun on release 1.1's
layouts and differ by at most 0.1 ps. What the block does differently is
given in the Interface document (a faulted step sends no line word and keeps
its branch histories).

Release 1.2.1 rewrote release 1.1's cluster Liberty views at SS, TT and FF
with the reset inputs' setup arcs modelled, as the 1 GHz grade's are, and
changed no other file: the LEF, GDS, netlist and SPEF of both levels and the
tile's views are release 1.1's, byte for byte (Release 1.1's cluster Liberty
views with the reset inputs modelled). The hand-off's manifest says so in its
header.

The 1 GHz grade
---------------

The 1 GHz grade, levels ``cst_tile_1ghz`` and ``cst_cluster_1ghz``, computes
release 1.1's function with ``clk`` at 1.000 ns (Specification, section Speed
grades). Its present layout carries release 1.5's two mends (section Release
1.5). It is a drop-in for release 1.1 at both levels: the ports, pin positions,
pin layers and order, outline, routing layers and supply interface
are release 1.1's, so the sections Outline and pins, Power (its grid, straps
and bump plan), Resets and Scan hold for it as written. The figures of those
sections that come from a sign-off run are release 1.1's; the grade keeps the
same shares of static drop, 1% in the tile and 2% in the cluster. Its figures
are in the table below.

The grade is handed off in a folder of its own, with a manifest of its own
like ``MANIFEST.tsv``: for both levels its GDS, LEF, netlist, SPEF, Liberty at
SS, TT and FF, and SDC of modes func and shift. Its LEF equals release 1.1's
in outline and pins, which the pin comparison checks. Its Liberty views and
netlists are its own, and the chip times the grade with them, not with
release 1.1's.

The grade's constraints differ from release 1.1's only in the period of
``clk`` in mode func and in the reference edge of the tile's scan outputs,
whose func budget counts from the falling edge that launches them (Clocks,
resets and timing budgets, section The 1 GHz grade). The port budgets of the
section Port budgets are unchanged, since the delays they stand for are the
chip's wires and logic, which are no faster on a faster part; the ``rst_n``
bound is one ``clk`` period, 1,000 ps. The times at the pins follow the
derivations of the section Clock figures with 1000 in place of 1111 and the
grade's own registers' mean arrival in the table below.

==================================  ====================  ====================
figure                              tile                  cluster
==================================  ====================  ====================
setup SS, hold FF                   +36.4 ps, +4.2 ps     +51.6 ps, +8.5 ps
``clk`` mean arrival SS, FF         187.4 ps, 112.0 ps    526.3 ps, 308.7 ps
``pclk`` mean arrival SS, FF        --                    310.1 ps, 178.2 ps
insertion SS, skew SS               250.7 ps, 77.8 ps     553.5 ps, 88.9 ps
workload power, TT                  7.54 mW               127.6 mW
static drop, worst rail             0.81%                 0.69%
==================================  ====================  ====================

Slacks, mean arrivals, power and drop are the sign-off's, the insertion and
skew the project's clock figures, all on the grade's layouts with release
1.5's mends (Release 1.5 and the 1 GHz grade laid out with the two mends, in
the run records).

``clk`` runs at 1 GHz and ``pclk`` at 100 MHz, so the ratio of the clocks is
10, against 9 in release 1.1; the APB crossing is unchanged. A step is 180
cycles, 180 ns on this part: steps come 11.1% more often, and the DAC bursts
and every other event come 10% sooner after their step boundary. The host must
compute every coefficient for 180 ns, the branch gains dt/L and 4C/dt and the
R, T and Zth that follow from them, and split its networks at lines whose
delay is one step, 180 ns. A configuration computed for release 1.1's 200 ns
runs on this part without a flag, but wrongly (Specification, section Speed
grades).

With ``pclk`` at 10 ns a step of the 1 GHz part holds 18 ``pclk`` periods,
against 20 at 900 MHz, so the host has 10% less APB time for the accesses
that belong to one step. The Interface document (section APB registers)
gives how many core-register accesses fit between a launch and the next
boundary in each grade: at 1 GHz two for a host whose first setup comes up
to 70 ns after the launch, and three only within 10 ns of it; at 900 MHz
three within 30 ns. Release 1.1's cluster bench overruns that in two runs. In
step 18 of the workload's faults case it makes three core accesses, the
FLAGS read, the FLAGS clear and the COMMAND write for step 19, from the
first ``pclk`` edge three cycles after the launch: 5, 6 and 6 ``pclk``
periods that end 182 cycles after the launch, two cycles into the next step
(steps with one or two accesses end by cycle 62 or 122). Its ``stop_config``
run makes eight core accesses, a stop, four refused configuration writes and
three reads, from phase 10 to 14 of a step with ``pclk`` at 3.1 ns, which
end after the boundary. The design answers each access as the Interface
document states; the two runs' schedules were written for a 200 ns step.
The grade's bench moves those accesses (Verification, section The 1 GHz
grade's bench).

Release 1.3
-----------

Release 1.3, levels ``cst_tile_spare`` and ``cst_cluster_spare``, lays out
release 1.1's function again at 900 MHz with spare cells at both levels, so
that the next functional change can be made in metal only (Specification,
section Spare cells). For an integrator nothing changes in the outline, the
pins, the supply, the routing layers or the timing budgets, so the sections
Outline and pins, Power, Clocks, Port budgets and Resets hold for it as
written. The figures in them that come from a run are release 1.1's, and
release 1.3's own are those of its views. The chain lengths change, because
each tile carries 32 spare scan flip-flops and the cluster's strips 42 more,
so the section Scan holds with the lengths below.

At commit 4eb5a71 ``make handoff`` gathers release 1.3 in a folder of its
own, ``build/handoff_spare``, with a manifest of its own like
``MANIFEST.tsv``. Its views and netlists are its own, since the layout is
new, and the chip times release 1.3 with them. The manifest's header gives the chain lengths as
traced in the netlists handed off:

=======  =============  ========================  ========================  ====================
level    chain          flops, release 1.3        flops, release 1.1        bits at the pins
=======  =============  ========================  ========================  ====================
tile     0, 2           1,244                     1,236                     uninverted
tile     1, 3           1,245                     1,237                     inverted
cluster  0 to 7         9,952 or 9,960            9,888 or 9,896            uninverted
cluster  8              3,736                     3,702                     uninverted
cluster  9              72                        64                        uninverted
=======  =============  ========================  ========================  ====================

Each tile chain ends in its lockup latch. Chains 1 and 3 of the tile hold an
odd number of inverting scan flops and return their bits inverted at the
tile's own pins, as in release 1.1. Every cluster chain holds an even number
of them and returns its bits uninverted. The reset pairs among the spares
have an asynchronous reset and stay off the chains, as the reset synchronizers
do.

The spare flip-flops are stitched by place, as the other flops are, so they
stand among them along each chain. While ``scan_en`` is low each captures its
D, which is tied low, so its bit after every capture is known. A pattern
generator must count them in their chains.

The hand-off holds each level's spare map, ``cst_tile_spare_map.csv`` and
``cst_cluster_spare_map.csv``, for metal-only changes, and the manifest lists
both. Each is a CSV table with a row for every spare cell of its level, in the
level's own coordinates, so the tile's map holds for each of the sixteen
tiles. The cluster's map holds the spares of its strips and channel:

====================  ==============================================================
column                content
====================  ==============================================================
``name``              the instance, ``spare_<group>_<function>``
``group``             the group, such as ``g05`` in the tile or ``w08`` in the cluster
``function``          the function within the group, such as ``nand2a`` or ``sdff``
``master``            the cell, such as ``NAND2x1_ASAP7_75t_R``
``x_um``, ``y_um``    the cell's lower-left corner, in um
``orientation``       the cell's orientation
``pins``              every signal pin as a ``pin=net`` pair, the net empty when the
                      pin is open
====================  ==============================================================

Release 1.4
-----------

Release 1.4, levels ``cst_tile_eco2`` and ``cst_cluster_eco2``, is release
1.3 with command 3 made a clear and hold (Specification, section Clear and
hold). It was made in metal only on release 1.3's routed layouts, so for an
integrator it is release 1.3 in every respect but the function of command 3
and the masks below: the outline, pins, pin order, supply, routing layers,
timing budgets, clock trees and chain lengths are release 1.3's, and the
sections that hold for release 1.3 hold for it as written.

For the host, three things change (Interface document):

- COMMAND accepts 3, where release 1.3 refused it with PSLVERR. The launch
  that carries it clears bit 0, so COMMAND then reads 2 and the cluster
  holds. The host writes 0 or 1 to restart.
- Flag 5 of a result beat, of the DAC header and of FLAGS now marks any
  command with a clear, 1 or 3. A clear and hold's beat carries flags 4 and
  5, and flags 0 and 1 are never set in it.
- The first access to a core register after a transfer cut by a core reset
  has a stated number of wait states: 7 with ``pclk`` at 100 MHz (section
  Crossing and resets, First access after a cut).

Every cell keeps its master and place, so the base layers, V0 and M1 are
release 1.3's masks, and so are V4 and every layer above it. The changed nets
move only M2 to M4 and the cuts V1 to V3:

=========================  ==================================  ==============================
layout                     masks that change                   unchanged
=========================  ==================================  ==============================
tile                       M2, M3, M4, V1, V2, V3              base layers, V0, M1, V4 to M6
cluster, its own layout    M2, M3, V1, V2                      base layers, V0, M1, V3, M4,
                                                               V4 to M9
cluster with its tiles     M2, M3, M4, V1, V2, V3              base layers, V0, M1, V4 to M9
=========================  ==================================  ==============================

At commit 4eb5a71 ``make handoff`` gathers release 1.4 in
``build/handoff_eco2``, with a manifest like release 1.3's whose header lists
the masks that change, read from the
GDS of both releases, and both spare maps with a last column ``used`` that
marks the spares that the change took. The tile uses one, ``spare_g26_or2``,
and the cluster none. The tile's Liberty views differ from release 1.3's by at
most 0.07 ps and its registers' clock latencies by at most 0.063 ps (Checks,
section ECO 2), so the chip's timing of release 1.3 holds for release 1.4
within those figures. The 1 GHz grade carries no spares and keeps release
1.1's function, where command 3 is still refused.

Release 1.5
-----------

Release 1.5, levels ``cst_tile_r15`` and ``cst_cluster_r15``, is release
1.4's function with two mends, laid out anew at 900 MHz with the spare cells
of release 1.3 (Specification, section Release 1.5). For an integrator it is
a drop-in for release 1.4 in outline, pins, pin order, supply, routing layers
and timing budgets, so the sections Outline and pins, Power, Clocks, Port
budgets and Resets hold for it as written. The figures in them that come
from a run are release 1.1's. The layout is new, so its views, netlists and
spare maps are its own, and the chip times release 1.5 with its own views.
The chain lengths are not release 1.4's. Its own registers' mean arrivals,
from its sign-offs, give the port times of section Port budgets as follows:

======================================  ================================  =====================
figure                                  release 1.5                       derivation
======================================  ================================  =====================
tile ``clk`` mean arrival, SS / FF      195.7 / 118.1 ps                  sign-off
cluster ``clk`` mean arrival, SS / FF   507.4 / 298.2 ps                  sign-off
cluster ``pclk`` mean arrival, SS / FF  302.0 / 163.0 ps                  sign-off
``gate_state``, ``src_*``, latest in    1,117.4 ps at SS                  own SS + 610
``gate_state``, ``src_*``, earliest     298.2 ps at FF                    own FF + 0
``dac_*``, ``src_ready``, valid by      1,063.4 ps at SS, launching edge  1111 + own SS - 555
``dac_*``, ``src_ready``, held until    298.2 ps at FF, next edge         own FF + 0
``apb_*`` inputs, latest in             5,302.0 ps at SS                  apb SS + 5000
``apb_*`` inputs, earliest              163.0 ps at FF                    apb FF + 0
``apb_*`` outputs, valid by             5,302.0 ps at SS, launching edge  10000 + apb SS - 5000
``apb_*`` outputs, held until           163.0 ps at FF, next edge         apb FF + 0
======================================  ================================  =====================

For the host, nothing changes in the registers, the commands or the frames.
Two things change in what the block does (Interface document):

- The first step after a reload that changes a branch's node codes injects
  the standing histories at the new nodes, as the reference model does.
  Earlier releases injected them at the old nodes in that step unless its
  command cleared the histories (1 or 3).
- ``src_ready`` rises one cycle later after a core reset, after edge E0 + 2,
  and the first source beat can be taken at E0 + 3 (Interface, section
  Launch).

The 1 GHz grade is laid out again with the same two mends and keeps release
1.1's function otherwise, so both points hold for it too. ``make handoff``
gathers release 1.5 in ``build/handoff_r15``, with a manifest like release
1.3's, whose header gives the chain lengths as traced in the netlists handed
off, and both spare maps. It gathers the grade in ``build/handoff_1ghz``.
Releases 1.0 to 1.4 and the grade's first layout carry both defects. The
hand-offs of releases 1.1, 1.3 and 1.4 and of the grade's first layout are
those that ``make handoff`` gathers at commit 4eb5a71.

The tile holds 277 fewer flip-flops than release 1.4's in synthesis
(Specification, section Release 1.5), so its chains are shorter, and the
cluster's chains 0 to 7, which pass the tiles, shorten with them. In the cluster the two port reset stages, like the three reset
synchronizers, have an asynchronous reset and stay off the chains, eight flops
where release 1.4's five synchronizers have ten. ``make scan-shift-tile`` and
``make scan-shift-cluster`` traced and shifted release 1.5's chains on its
layouts (own checks of release 1.5):

=======  =============  ==================  ==================  =====================
level    chain          flops, release 1.5  flops, release 1.4  bits at the pins, 1.5
=======  =============  ==================  ==================  =====================
tile     0, 2           1,175               1,244               inverted
tile     1              1,175               1,245               inverted
tile     3              1,176               1,245               uninverted
cluster  0 to 7         9,400 or 9,408      9,952 or 9,960      uninverted
cluster  8              3,736               3,736               uninverted
cluster  9              72                  72                  uninverted
=======  =============  ==================  ==================  =====================

Chains 0, 1 and 2 of release 1.5's tile hold an odd number of inverting scan
flops and return their bits inverted at the tile's own pins, and chain 3
returns them uninverted, where release 1.4's chains 1 and 3 were the inverted
ones. Eight tiles in a row make every cluster chain even, so the cluster's
chains return their bits uninverted, as before.

The 1 GHz grade, laid out again with the same mends and without spares, has
tile chains of 1,167, 1,167, 1,167 and 1,168 flops, where its first layout
had release 1.1's 1,236 and 1,237, and cluster chains of 9,336 or 9,344
(0 to 7), 3,702 (8) and 64 (9), with the same polarities as release 1.5's
(own checks of the grade, ``make scan-shift-tile scan-shift-cluster``).

Outline and pins
----------------

The outline is 472.284 x 241.110 um (113,872 um2) with the origin at its lower
left corner, and the abstract declares no symmetry. Every signal pin lies on
the kit's M4 or M5 tracks counted from the cluster's origin, 12 nm above a
multiple of 48 nm, so the cluster placed in R0 with its origin on a multiple of
48 nm in x and y has every pin on the chip's tracks. Mirrored about the x axis
the M4 pins need the origin 18 nm above such a multiple, and mirrored about the
y axis the M5 pins need it 12 nm to the right of one, derived from the same
pins. Every routing layer of the kit takes wires on track only.

=====  =====  ====  ================  ===========================  =================
edge   layer  pins  span              pitch, least / typical       pin shape
=====  =====  ====  ================  ===========================  =================
west   M4     155   y 1.260-239.292   0.240 / 1.584 um             0.084 x 0.024 um
east   M4     43    y 1.020-235.548   0.480 / 1.200 um             0.084 x 0.024 um
north  M5     83    x 8.460-121.116   1.104 / 1.392 um             0.024 x 0.084 um
south  --     0     --                --                           --
=====  =====  ====  ================  ===========================  =================

``make view-readback`` measures these figures on the LEF of the present views
and fails on a pin off its layer's tracks. The ports are placed as follows
(Cluster floorplan, Pins):

======  =====================================================================
edge    ports, from south to north or west to east
======  =====================================================================
west    ``gate_state[31:0]``, ``src_data[35:0]``, ``src_valid``,
        ``src_tile``, then ``rst_n``, ``clk`` and ``scan_en`` at the
        channel (y 117.276, 118.284 and 119.292 um), ``src_ready``,
        ``src_data[71:36]``, ``gate_state[63:32]``, ``scan_in[8]``,
        ``scan_in[9]``, with ``scan_in[3:0]`` and ``scan_in[7:4]`` among
        them beside the scan pins of rows 0 and 1
east    ``scan_out[3:0]`` beside row 0, ``dac_data[15:0]``, ``dac_valid``,
        ``dac_data[31:16]`` over 40 um centred on the channel,
        ``scan_out[8]``, ``scan_out[9]``, ``scan_out[7:4]`` beside row 1
north   ``presetn``, ``pclk`` and the APB ports over the first two columns
======  =====================================================================

The abstract obstructs M1 to M9 over the whole outline and 23 nm beyond its
south and north edges, so the chip routes nothing across the cluster. The
channel between the rows (7.56 um, 28 rows) carries the cluster's clock trunk,
the tiles' resets and scan enable and the repeaters of the nets that cross the
cluster, and is closed to the chip like the rest of the outline. The tiles
inside are abutted, row 0 mirrored about the x axis and row 1 as drawn, and
need nothing from the chip.

Power
-----

The supply pins are the M9 straps, 1.6 um wide and 10 um apart on each rail,
across the full height: 47 of VSS with left edges at x = 1.7 + 10k um and 47 of
VDD at x = 6.7 + 10k um. The LEF also shows the grid's ends on M8, M6, M2 and
M1 at the edges. The grid below them is that of the Cluster floorplan, Power
grid:

==========  =======  =======  ======================================================
layer       width    pitch    use
==========  =======  =======  ======================================================
M1, M2      0.018    0.54     rails of the strips and the channel
M5          0.12     4.752    straps of the strips and the channel
M6          0.288    10.8     straps of the strips, a pair along the channel
M7          0.544    4.752    over the whole cluster, onto the tiles' M6 supply pins
M8, M9      1.6      10       mesh to the bumps, M9 straps are the supply pins
==========  =======  =======  ======================================================

The static drop was judged with bumps modelled as 16 um pads, 50 um apart on
each rail, VDD and VSS on a 25 um checkerboard centred on the die: 95 pads of
each rail, each feeding the two M9 straps of its rail under it at three points.
``scripts/cluster_bumps.py`` gives 570 feed points of each rail on the present
power grid, the same as the sign-off configuration. The drops below hold for
that feed, and a sparser feed from the chip needs the drop judged again.
The specification's 3% static drop per rail is shared as 1% inside the tile and
2% in the cluster's grid. The figures below come from the sign-offs of the final
run of ``make signoff`` (Final sign-off run).

==========================  ==================  ==============================
figure                      value               run
==========================  ==================  ==============================
drop, cluster grid, VDD     0.68% (4.77 mV)     cluster sign-off
drop, cluster grid, VSS     0.63% (4.39 mV)     cluster sign-off
drop, inside a tile, VDD    0.78% (5.49 mV)     tile sign-off
drop, VDD in all            1.46%               both sign-offs, summed
power, workload at TT       125.7 mW            cluster sign-off
of it in the sixteen tiles  119.5 mW            cluster sign-off
one tile, workload at TT    7.47 mW             tile sign-off
==========================  ==================  ==============================

Clocks
------

In release 1.1 ``clk`` runs the core and the tiles at 900 MHz (1.111 ns), and
``pclk`` the APB side at 100 MHz (10 ns); the 1 GHz grade is given in its own
section above. They are asynchronous, and the APB crossing needs a
``pclk`` period no shorter than the ``clk`` period (Interface, Crossing and
resets). In mode shift both run at 10 ns.

The ``clk`` pin feeds the cluster's own tree, which reaches every register,
those inside the tiles included. The chip's tree must treat the pin as a macro
clock pin with that insertion delay. The registers at the cluster's ports are
the cluster's own, not the tiles', so the chip's registers that exchange data
with the cluster should see the clock at the mean arrival of the cluster's own
registers (|own SS| at SS, |own FF| at FF, and |apb SS| and |apb FF| on
``pclk``), from which the port budgets below count. The insertion rises with
the slew at the pin, by about 66 ps at SS from 0 to 319 ps of transition (the
SS Liberty view's clock tree table). ``clk`` is used on both edges: the lockup
latches that end the scan chains open while it is low. ``pclk`` has a small
tree of its own.

Clock figures
-------------

The cluster's register arrivals come from ``make clock-figures-cluster`` on the
released layout (Cluster clock balanced on extracted wires), counted from the
edge at the clock pin with the constraints' driving cell, midway between
early and late. The ``pclk`` rows come from the same check once it reported
``pclk``, run again on the released layout with its ``clk`` rows unchanged
(Setup slack of the cluster's port inputs). The specification's targets are
595 ps of insertion and 100 ps of skew on ``clk``, the tiles' registers
included, and both are met. No target applies to ``pclk``.

.. |own SS| replace:: 562.2 ps
.. |own FF| replace:: 326.8 ps
.. |apb SS| replace:: 279.6 ps
.. |apb FF| replace:: 162.3 ps

=========================  =====  ======  ==================  ========  =======
registers                  clock  corner  first to last       mean      skew
=========================  =====  ======  ==================  ========  =======
all 82,844                 clk    SS      522.8 to 589.6 ps   547.5 ps  66.8 ps
the cluster's 3,708        clk    SS      545.0 to 576.2 ps   |own SS|  31.2 ps
the tiles' 79,136          clk    SS      522.8 to 589.6 ps   546.8 ps  66.8 ps
the APB side's 68          pclk   SS      279.0 to 280.7 ps   |apb SS|  1.7 ps
all 82,844                 clk    FF      293.2 to 352.3 ps   318.9 ps  59.0 ps
the cluster's 3,708        clk    FF      315.9 to 335.4 ps   |own FF|  19.4 ps
the tiles' 79,136          clk    FF      293.2 to 352.3 ps   318.5 ps  59.0 ps
the APB side's 68          pclk   FF      160.3 to 164.4 ps   |apb FF|  4.0 ps
=========================  =====  ======  ==================  ========  =======

The Liberty views give the clock pins' own figures, at a 0 ps transition and
without a driving cell (``make cluster-views``):

==========================  ===============  ===============
figure                      SS               FF
==========================  ===============  ===============
``clk`` tree, least/most    499.6/589.5 ps   281.9/354.2 ps
``pclk`` tree, least/most   261.8/273.3 ps   152.0/161.9 ps
``clk`` minimum period      943.9 ps         535.8 ps
==========================  ===============  ===============

From the budgets and the own registers' mean arrival, the ports give the chip
these times after the edge at the cluster's pin of their clock:

======================================  ===================================  ======================
ports                                   time after the edge at the pin       derivation
======================================  ===================================  ======================
``gate_state``, ``src_*``, latest in    1,172.2 ps at SS                     own SS + 610
``gate_state``, ``src_*``, earliest     326.8 ps at FF                       own FF + 0
``dac_*``, ``src_ready``, valid by      1,118.2 ps at SS, launching edge     1111 + own SS - 555
``dac_*``, ``src_ready``, held until    326.8 ps at FF, next edge            own FF + 0
``apb_*`` inputs, latest in             5,279.6 ps at SS                     apb SS + 5000
``apb_*`` inputs, earliest              162.3 ps at FF                       apb FF + 0
``apb_*`` outputs, valid by             5,279.6 ps at SS, launching edge     10000 + apb SS - 5000
``apb_*`` outputs, held until           162.3 ps at FF, next edge            apb FF + 0
======================================  ===================================  ======================

The Liberty views themselves allow more. ``make view-readback`` times them in
a wrapper with every port delay at 0, BUFx4 drivers and 10 fF loads, and gives
these times after the edge at the pins (Read-back of the cluster's views): the
latest arrival of an input at SS, the earliest change of an input that hold
allows at FF, and an output's latest change at SS and earliest at FF.

====================================  =====  ====================  ===================  ===============
ports                                 clock  latest input, SS      input held, FF       output, SS / FF
====================================  =====  ====================  ===================  ===============
``gate_state``                        clk    1,317.7 ps            272.6 ps             --
``src_valid``                         clk    1,356.2 ps            267.5 ps             --
``src_tile``                          clk    1,344.0 ps            267.5 ps             --
``src_data``                          clk    1,320.0 ps            267.0 ps             --
``dac_valid``, ``dac_data``           clk    --                    --                   790.1 / 390.5 ps
``src_ready``                         clk    --                    --                   810.0 / 422.1 ps
``apb_psel``, ``pwrite``, ``paddr``,  pclk   9,482.6 ps            127.7 ps             --
``pwdata``
``apb_prdata``, ``pready``,           pclk   --                    --                   575.4 / 217.7 ps
``pslverr``
``scan_in[8:0]``                      clk    1,317.5 ps            270.4 ps             --
``scan_in[9]``                        pclk   10,054.9 ps           125.9 ps             --
``scan_out[8:0]``, falling edge       clk    --                    --                   1,263.5 / 923.1 ps
``scan_out[9]``, falling edge         pclk   --                    --                   5,390.2 / 5,202.1 ps
====================================  =====  ====================  ===================  ===============

Port budgets
------------

Every port delay of the constraints counts from the mean clock arrival at the
cluster's registers, not from the clock pin (Clocks, resets and timing budgets,
Port budgets). The budget is the chip's share of the path. The constraints
take the register nearest the mean as the reference of each clock, at every
corner of the timing session. Sign-off times each tile as a macro of its view
and leaves macros out of the mean, so the mean is that of the cluster's own
registers, which are those on the port paths. Scan aside, no port path starts
or ends inside a tile. The reference's clock is timed late where it launches
an input and early where it captures an output, so each budget counts from a
time on the strict side of the mean.

================================  =====  =========  =========  ========================
ports                             clock  max        min        note
================================  =====  =========  =========  ========================
``gate_state``, ``src_valid``,    clk    610 ps     0 ps       the specification's
``src_tile``, ``src_data``
``dac_valid``, ``dac_data``,      clk    555 ps     0 ps       the specification's
``src_ready``
``apb_*`` in and out              pclk   5 ns       0 ns       half the ``pclk`` period
``scan_en``, ``scan_in[8:0]``,    clk    390 ps     0 ps       as the tile's ports
``scan_out[8:0]``
``scan_in[9]``, ``scan_out[9]``   pclk   390 ps     0 ps       as the tile's ports
``rst_n``                         clk    1,111 ps   no hold    bound from the pin
``presetn``                       pclk   10 ns      no hold    bound from the pin
================================  =====  =========  =========  ========================

In the final sign-off run the reference lies 0.0 ps from the mean at SS and
1.1 ps from it at FF on ``clk`` (``u_cfg_ctrl/count[16]`` and
``u_result_packer/collect[349]``), and 0.0 and 0.4 ps on ``pclk``. Sign-off
extracts the layout afresh, and on its extraction the own registers' mean lies
later than on the layout's own extraction, from which the views and the
section Clock figures come. It is 573.4 against 562.2 ps at SS and 337.5
against 326.8 ps at FF on ``clk``, and 284.3 against 279.6 ps at SS on
``pclk``. Counted over all 82,844 registers instead, the mean on ``clk`` is
14.7 ps earlier at SS and 7.9 ps earlier at FF, which would take as much from
the outputs' setup and the inputs' hold. The sign-off keeps at least
+259.5 ps and +23.0 ps there (Setup slack of the cluster's port inputs).

The section Clock figures turns the budgets into times at the pins, and the
views' times in the same section show the room left. The reset inputs carry a
delay of 0 from the clock edge and a maximum delay of one period of their clock
from the pin, without clock latency and without a hold check, because they are
asserted asynchronously.

The 17 APB inputs that the slave does not read (``apb_penable``,
``apb_paddr[1:0]``, ``apb_pwdata[31:18]``) have no timing arc. ``scan_en`` has
none in the views either, since they are written in func with ``scan_en``
held at 0.

Resets
------

``rst_n`` resets the core domain and the tiles, and ``presetn`` the APB side.
Both are asserted asynchronously and released through two-flop synchronizers
in their own domain, and each acts on its own domain alone. The Interface
defines the outcome of either reset at any point of the other domain's
activity, so the chip may assert and release them in any order. E0 is the
first rising edge of ``clk`` at which ``rst_n`` is high at the pin.

====================================  ===========================================  ===========================================
port                                  ``rst_n`` low, and just after                ``presetn`` low, and just after
====================================  ===========================================  ===========================================
``src_ready``                         low as soon as ``rst_n`` falls, rises        not affected
                                      after E0 + 2, first beat taken at E0 + 3;
                                      in releases 1.0 to 1.4 after E0 + 1, first
                                      beat at E0 + 2
``src_valid``, ``src_tile``,          no beat taken while ``src_ready`` is low,    not affected
``src_data``                          and the sample buffer is cleared
``gate_state``                        read only at a step launch                   not affected
``dac_valid``, ``dac_data``           ``dac_valid`` falls as soon as ``rst_n``     not affected
                                      falls, no burst until a step is launched
``apb_pready``, ``apb_pslverr``,      core registers end at once with PSLVERR,     ``apb_pready`` low, an access waiting with
``apb_prdata``                        APB-side registers are served; a request     PSEL and PENABLE is served once the
                                      cut by the reset gets an error acknowledge   handshake is idle
                                      after release and does nothing
APB inputs                            APB-side registers served, core registers    no transfer served
                                      refused
``scan_*``                            shift checked with ``rst_n`` high only       shift checked with ``presetn`` high only
====================================  ===========================================  ===========================================

A core reset also stops the step timer and clears both configuration counts,
the loaded bits, COMMAND, FLAGS, the sample buffer and the packer, and resets
every tile, and the tiles leave reset one cycle after the core logic. In
release 1.5 and the 1 GHz grade so do ``src_ready`` and the enable of
``dac_valid``, through one-flop stages loaded from the core's synchronizer. The
coefficient stores keep their contents. After release the step boundaries
fall at E0 + 2 + 180k, but no step is launched until both rows are loaded and
a start is written. An APB reset
during a transfer lets the core finish its half of the handshake, and a write
in flight may or may not have been performed.

Scan
----

The cluster has ten chains. Chains 0 to 7 each pass one chain of every tile in
a row, joined at the abutted edges, and each tile chain ends in a DLLx1 lockup
latch that is transparent while ``clk`` is low. Chains 8 and 9 pass the
cluster's own flops and each ends in a lockup latch beside its ``scan_out``
pin. The scan flops have an inverted output only, and every chain returns its
bits uninverted. The ten flops of the reset synchronizers have an asynchronous
reset and no scan twin, and stay off the chains. ``make scan-shift-cluster``
traced and shifted all ten on the present layout:

=======  ==================  =====  ===============================================  ===========  =======
chain    ports               clock  path                                             flops        latches
=======  ==================  =====  ===============================================  ===========  =======
0 to 3   ``scan_in[3:0]``,   clk    one chain of each of the eight tiles of row 0    9,888 or     8
         ``scan_out[3:0]``                                                           9,896
4 to 7   ``scan_in[7:4]``,   clk    one chain of each of the eight tiles of row 1    9,888 or     8
         ``scan_out[7:4]``                                                           9,896
8        ``scan_in[8]``,     clk    west strip, north strip, the two tile-reset      3,702        1
         ``scan_out[8]``            registers, east strip
9        ``scan_in[9]``,     pclk   APB side                                         64           1
         ``scan_out[9]``
=======  ==================  =====  ===============================================  ===========  =======

The even chains hold 9,888 flops and the odd ones 9,896, 82,902 of the
cluster's 82,912 flops in all. The chip's scan controller drives ``scan_en``
high for the whole shift, ``scan_in[9:0]``, and ``clk`` and ``pclk`` at 100 MHz
(mode shift, 10 ns), and reads ``scan_out[9:0]``. ``scan_en`` also turns on the
test enable of each tile's store clock gate, so the stores shift with the
chains. The shift check holds ``rst_n`` and ``presetn`` high and leaves every
functional input unknown. In shift the cluster's sign-off gave +4.02 ns of
setup and +12.7 ps of hold. ``scan_out`` changes after the falling edge of its
clock, and its times are in the section Clock figures.

Views
-----

===============================  ============================================  ==========================================
view                             content                                       leaves out
===============================  ============================================  ==========================================
``cst_cluster.gds``              the layout with the sixteen tiles' own GDS    --
                                 merged in (``make cluster-gds``)
``cst_cluster.lef``              outline, the 281 signal pins, VDD and VSS     the inner geometry, antenna data
                                 on M9, obstruction on M1 to M9
``cst_cluster_SS.lib``, TT, FF   the routed and extracted layout's timing      power, path exceptions with -through or
                                 at SS (0.63 V, 100 C), TT (0.70 V, 25 C)      -to, so ``scan_out`` keeps its arcs in
                                 and FF (0.77 V, 0 C), mode func, no driving   func; ``scan_en`` and the unread APB
                                 cell on the clocks; its area is the cells'    inputs; the outline's area
                                 68,856 um2
``cst_cluster.v``                the routed netlist after the eco stage, the   the tile netlist, which is the tile's
                                 tiles as instances of ``cst_tile``            own view
``cst_cluster.spef``             the cluster's own nets, one parasitic         the nets inside the tiles, in the tile's
                                 corner extracted with the kit's rules         own SPEF
``cst_cluster_func.sdc``, shift  each mode as the timer reads it at SS on      --
                                 the routed netlist and parasitics
===============================  ============================================  ==========================================

The tile's views are gathered beside the cluster's for flat timing of the
cluster. Each Liberty view was written in a session of its own, since a view
written with several corners loaded gets the slow clock-to-output.

The SDC of each mode is written by ``make handoff-gather`` in OpenSTA at SS,
on the cluster's netlist and parasitics with the tile as a macro of its SS
view. It names the registers nearest the mean clock arrival from which the
port budgets count, ``scan_lockup_8`` on ``clk`` and
``u_apb_slave/req_wdata[17]`` on ``pclk`` for the released layout. These are
not the registers that sign-off named (``u_cfg_ctrl/count[16]`` and
``u_apb_slave/req_index[0]`` at SS, ``u_result_packer/collect[349]`` and
``u_apb_slave/req_wdata[16]`` at FF), for three reasons:

- Sign-off extracts the layout afresh, and on its extraction the cluster's
  registers see the clock 11.2 ps later at SS on average, not by the same
  amount everywhere.
- The hand-off session counts the sixteen tiles' clock pins among the
  registers, where sign-off leaves the tiles out as macros, which moves the
  mean 1.1 ps earlier.
- The hand-off writes one SDC at SS, where sign-off takes a register at each
  corner.

On the handed-off parasitics the hand-off's ``clk`` register lies 0.5 ps from
the own registers' mean at SS, and sign-off's 8.0 ps after it. Timing the
handed-off netlist and parasitics with either SDC changes no ``pclk`` port's
slack by more than 0.5 ps and no ``clk`` port's by more than 9.4 ps, and
every port keeps a positive slack with both, the least being the inputs' hold
at FF, +24.8 ps with the hand-off's SDC and +27.2 ps with sign-off's registers
(Setup slack of the cluster's port inputs, Hand-off SDC). The difference is
thus that of two extractions and changes no verdict, and the hand-off's SDC
is the one that fits the handed-off parasitics. The Liberty views do not
depend on it, since their arcs count from the clock pins. The SDC that the
views stage writes beside the views names a third pair of registers, chosen
before the layout's parasitics are read, and is not handed off.

The tile's views stand for the tiles inside the cluster, and flat timing of the
cluster (``make flat-timing``, Flat timing against the tile's views), with
pessimism removal on, matched them within 2.1 ps on every tile pin at SS and
within 1.5 ps at FF. The 14 abutted joints hold at least +120.6 ps at FF and
the 4 row ends +19.0 ps.

The cluster's own Liberty views were compared with flat timing of the
cluster, every tile flat, port by port (``make cluster-liberty-check``,
Cluster Liberty against flat timing). With the read-back wrapper's drivers,
loads and port delays at both levels and the constraints' 5% derates applied
to the views, every port class agrees within 1.2 ps at SS and 0.6 ps at FF,
but for the hold of ``apb_psel`` and the upper ``apb_paddr`` bits, which the
views give 6.7 ps pessimistic at SS and 3.3 ps at FF. The exception is the
reset inputs. Bounded from the pin without clock latency, as the constraints
bound them, ``rst_n`` has +319.9 ps of setup slack at SS flat but +839.7 ps
in release 1.0's view, and ``presetn`` 248.7 ps more in the view than flat,
because the view's setup arcs on these pins carry the clock insertion to the
synchronizers and cannot hold a bound that leaves it out. Sign-off times the
bound flat and meets it.

Release 1.1's views as rewritten in release 1.2.1, which the hand-off
carries, move each reset input's setup arcs by the clock latency of the
registers it reaches, as the 1 GHz grade's do: at SS by +519.9 ps
(``rst_n`` to ``clk``), +249.3 ps (``rst_n`` to ``pclk``) and +248.8 ps
(``presetn``). On them the check passes at SS and FF: ``rst_n`` agrees with
flat timing within 0.05 ps and ``presetn`` within 0.1 ps, and every class
within 6.7 ps at SS and 3.3 ps at FF, the hold of ``apb_paddr`` and
``apb_psel`` as above (Release 1.1's cluster Liberty views with the reset
inputs modelled). The chip can take the reset inputs' slack from these
views. Release 1.0's views are unchanged and still read the reset inputs
too kindly.

Open items
----------

==============================================  ===================================  ======  ===================================
item                                            figure                               target  record
==============================================  ===================================  ======  ===================================
reset inputs' views against flat timing,        ``rst_n`` -519.8 ps at SS and        10 ps   Cluster Liberty against flat timing
setup, release 1.0's views only; release 1.1's  -301.9 ps at FF, ``presetn``
as rewritten in release 1.2.1 are within        -248.7 ps at SS and -146.5 ps at FF
0.1 ps
==============================================  ===================================  ======  ===================================
