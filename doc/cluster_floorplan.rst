Cluster floorplan
=================

The cluster is two rows of eight abutted tiles with the top's own logic in three
strips around them and a channel between the rows. Row 0 (south) is mirrored about
the x axis and row 1 (north) is placed as drawn, so the south edges of both rows,
with ``clk``, ``rst_n`` and ``scan_en``, face the channel. The layout scripts in
``flow/cluster`` find the tiles, units and pins by query and take their numbers
from ``flow/cluster/settings.tcl``, so the outline follows the synthesized area.

Outline
-------

The tile outline is 57.024 x 114.480 um, so a row of eight is 456.192 um long and
the two rows fill 228.96 um of height. The strips are sized from the area of the
top's own cells, each flop counted at the area of its scan twin because the
cluster's own chains are stitched in layout. Synthesis gives 9,149 cells and
1,733 um2, of which the units divide as follows:

=======  ==========================================================  ============
strip    units                                                        cell area
=======  ==========================================================  ============
west     frame launch and sample buffer, step timer, core and port     874 um2
         reset synchronizers, west line joins
east     result packer, its reset synchronizer, east line joins       989 um2
north    APB slave and crossing, configuration controller, core       144 um2
         registers, APB reset synchronizer
=======  ==========================================================  ============

The glue cells that synthesis leaves at the top (about 220, with the register read
mux) are given to the strip of what they drive, a tile's west pins counting as the
west strip and its east pins as the east, so that a value crosses the cluster once,
as an input of the glue.

The west and east strips run the full height of the cluster. Each is as wide as its
cells and taps need at 60% utilization over that height, plus the 1.08 um halo
beside the tiles. The north strip holds the APB units under their pins, over the
first two columns (114.0 um), and are held to that end. At 60% they would need
2.6 um with the halo, which is less than the channel, so the strip takes 16 rows
(4.566 um with the alignment). The rest of the strip is left to repeaters.

==========================  ======================================
item                        value
==========================  ======================================
outline                     472.284 x 241.110 um (113,872 um2)
west strip                  7.776 um wide, 59.5% at floorplan
east strip                  8.316 um wide, 60.0% at floorplan
north strip                 4.566 um deep
channel                     7.560 um
row 0 (MX) / row 1 (R0)     y = 0.024 um / y = 122.064 um
tiles                       104,450 um2 of 113,872 um2
==========================  ======================================

The channel carries the clock trunk, the tiles' reset and scan enable, and the
repeaters of the nets that cross the cluster between the strips (the step
number into the DAC header, the configuration read-back and the flags) and the two
registers of the tiles' resets. It holds 28 rows: two rows of halo against each tile
row, which keep cells off the tiles' bloated obstructions and leave the M5 pins free,
an M6 supply pair along its middle and rows for the column taps, the repeaters and
the hold buffers of the row-end joins on either side of it. This is 7.56 um, under
the 10 um limit. With 16 rows (4.34 um) global routing overflowed at the channel's
east mouth, where every net between the east strip and the channel turns. The placer
keeps logic out of the channel by a soft blockage, and the repairs may still use it.

The core reset reaches the tiles through two registers, one for columns 0 to 3 and
one for columns 4 to 7, each placed in the channel beside the middle of its columns
with the inverter behind it. The core reset crosses the cluster in the cycle before,
and each register's own net spans four columns.

Every net with loads at both ends of the cluster (29 of them) gets a chain of
BUFx12f repeaters along the middle of the channel, at most 120 um apart, from the
near mouth to the far one. A repeater also drives the far loads that lie beyond it,
such as the tiles' reset pins. The repairs of placement and timing leave these
chains as they are, because they buffer round the tiles badly. Ties are left out,
since a constant needs no speed. At 120 um the
chain costs about 0.85 ps a micrometre at the slow corner, which is what the step
number needs to reach the DAC header within a period.

Each port gets a buffer beside its pin, in the strip of its edge, which the repairs
keep. Placement holds each unit to its strip by a region. The regions are given up
once placement is legal, and each becomes a plain group of the same name: the
legalizer keeps a cell out of a region that is not its own, so the buffers of the
clock tree and of hold repair for the strips' registers were pushed out of the
strips into the channel and its mouths, 100 um and more from their loads.

Track alignment
---------------

Abutted neighbours meet exactly, since each east pin sits at its west partner's
height and layer, whatever the tracks. The pins that the cluster routes to, on the
west edge of column 0, the east edge of column 7 and the south edges, must lie on
the tracks, since every routing layer of the kit takes wires on track only and the
tile's obstruction covers M1 to M6 up to its edge. The tile is a whole number of
0.432 um wide (eight sites and nine M5 pitches) and of 2.16 um high, and carries
all its west and east pins on M4, so every copy, mirrored or not, has its edge and
south pins on track: the floorplan finds all 470 edge pins and all 48 south pins
on track.

Pins
----

==========  ======  ==============================================================
edge        layer   ports, from south to north or west to east
==========  ======  ==============================================================
west        M4      ``gate_state[31:0]``, ``src_data[35:0]``, ``src_valid``,
                    ``src_tile``; ``rst_n``, ``clk``, ``scan_en`` at the channel;
                    ``src_ready``, ``src_data[71:36]``, ``gate_state[63:32]``,
                    ``scan_in[9:8]``
east        M4      ``dac_data[15:0]``, ``dac_valid``, ``dac_data[31:16]`` over
                    40 um centred on the channel; ``scan_out[9:8]`` above
north       M5      APB over the first two columns, clear of the M5 straps
==========  ======  ==============================================================

``scan_in[7:0]`` and ``scan_out[7:0]`` face the tile scan pins that they connect
to. The gate states of row 0 lie beside row 0 and those of row 1 beside row 1. The
clock enters at the mouth of the channel with the reset and scan enable 1 um to
either side.

Power grid
----------

==========  =======  =======  ======================================================
layer       width    pitch    use
==========  =======  =======  ======================================================
M1, M2      0.018    0.54     rails of the strips and the channel
M5          0.12     4.752    straps of the strips and channel, 3.8 um clear of
                              the tiles' south pins in every column
M6          0.288    10.8     straps of the strips, with a pair along the middle
                              of the channel
M7          0.544    4.752    over the whole cluster, onto the tiles' M6 supply pins
M8, M9      1.6      10       mesh to the bumps; M9 straps are the supply pins
==========  =======  =======  ======================================================

The M5 and M7 pitches are a twelfth of the tile width, so every column sees the same
straps. At that pitch the narrow strips always hold straps of both rails. Each tile
takes each rail through 132 M6 to M7 vias. The vias between M6 and M7 are
cut at a pitch of 0.078 um and those between M8 and M9 at 0.114 um.

The chip's bumps are modelled as 16 um pads, 50 um apart for each rail, with VDD and
VSS on a 25 um checkerboard centred on the die (95 pads of each rail). Each pad
feeds the M9 straps of its rail under it at three points, which
``scripts/cluster_bumps.py`` writes as the power sources of the sign-off
configuration. The 3% static drop is shared as 1% inside the tile and 2% in the
cluster's grid.

Clock tree
----------

The target is 595 ps of insertion with 100 ps of skew over every register at the
slow corner, the tiles' registers included. The tile's model gives the way from its
``clk`` pin to its earliest and latest registers, 239 ps midway at the slow corner
and 140 ps at the fast one at the column taps' slew, so its pins must be reached
that much before the strips' registers.

The trunk is built by hand. A root buffer stands at the west mouth of the channel.
One tap between each column's two tiles drives both clock pins over a few
micrometres, and pairs of taps are joined halfway between them, three levels up to
the middle of the channel, so that every column sees the same length of trunk. A
feed with repeaters at most 120 um apart runs from the root to the middle. The
trunk's buffers are legalized where they were put and held there while the tree
builder runs, because it legalizes every buffer of the clock again and took the root
100 um into the channel.

Each strip hangs from the input of the column tap nearest to its registers, the west
strip from column 0 and the east strip from column 7, and each tile-reset register
from the tap beside it. A strip thus shares the trunk with the tiles, and only its
own branch differs from the tiles' trees, which keeps the derates' share of the
skew small. The north strip is fed from the root, since a feed from a column made it
later than the tiles. A feed runs from the tap along the channel and, for a strip
beyond the rows, up the strip beside them, to a tap at the centre of the strip's
registers, under which the tree builder grows the leaves within 10 um clusters.
``pclk`` gets its own small tree.

Each branch is then padded ahead of its strip tap with LVT buffers until its
registers reach the tiles' mean register, the middle of the tile model's earliest
and latest. LVT buffers slow down from the fast corner to the slow one about as much
as the tiles' own trees (a ratio of 0.59 against 0.65, where RVT buffers give 0.54),
and a branch is judged by its lag summed over both corners, which splits what is left
between them. The buffers of the trunk, the feeds and the pads are typed as clock
nets, and clock wires are estimated at the resistance and capacitance that the
routed trunk extracts at on M6 and M7 (0.0148 kohm and 0.1445 fF a micrometre), so
that the balance holds after routing; the first layout, balanced on the signal
wires' values, came out with the tiles 100 ps earlier than estimated (Cluster clock
balanced on extracted wires). With 41 pads, the flow's estimate puts the registers
at 561 to 590 ps at the slow corner, 29 ps of skew, and 326 to 343 ps at the fast
corner. Timed flat, with every tile's registers, they lie at 540 to 591 ps and at
307 to 346 ps.

Scan chains
-----------

The strips' flops become scan flops before placement and are stitched by place
after it into two chains of the cluster's own: chain 8 on ``clk`` (3,702 flops)
runs from ``scan_in[8]`` through the west strip, the north strip, the two tile-reset
registers and the east strip, and chain 9 on ``pclk`` (64 flops) through the APB
side. Each ends in a lockup latch beside its ``scan_out`` pin. The ten flops of the
reset synchronizers have an asynchronous reset and no scan twin, and stay off the
chains. Chains 0 to 7 pass through the tiles of a row, joined at the abutted edges.

Spare cells
-----------

Release 1.3's cluster (Specification, section Spare cells) holds 98 spare
groups, none of them inside a tile. The placement stage places them before the
chains are stitched, each on a point of its strip or of the channel, in the
way that the tile places its own (Tile floorplan, section Spare cells). The
groups are numbered from south to north along the west and east strips and
from west to east along the north strip and the channel, group k standing
k + 0.5 pitches from the start.

=========  ======================  =======================================  ============================
strip      groups                  along                                    across
=========  ======================  =======================================  ============================
west       ``w00`` to ``w16``      the full height, at a pitch of           the middle of the strip's
                                   241.110 / 17 = 14.183 um                 rows, the halo left out
east       ``e00`` to ``e16``      as the west strip                        as the west strip
north      ``n00`` to ``n31``      the 456.192 um between the west and      the strip's middle height
                                   east strips, at a pitch of 14.256 um,
                                   a quarter of a tile column
channel    ``c00`` to ``c31``      as the north strip                       the middle of the channel
=========  ======================  =======================================  ============================

Every group of the west and east strips has a scan flip-flop on ``clk``, and
``n00`` to ``n07``, which stand over the APB units, have one on ``pclk``. The
reset pairs stand in ``w08`` and ``e08`` on ``clk`` and in ``n04`` on ``pclk``.
A group that stands inside a strip's guide joins that guide's placement group,
whether or not it has flip-flops. These are all the groups of the west and
east strips and ``n00`` to ``n07``, inside the north guide over the APB units.

The channel's groups and ``n08`` to ``n31`` lie in no guide and hold gates and
ties only. The tree step files each ``clk`` sink by its placement group and
sends every sink of no group to the north branch, which it feeds from the
root. A flip-flop there would hang from that branch and pull its buffers along
the channel, away from the north strip's registers, while release 1.1's
cluster had 5.4 ps of insertion room (Design review, row S2).

The 34 flip-flops on ``clk`` join chain 8 with the strips' flops, and the 8 on
``pclk`` join chain 9, which grow to 3,736 and 72 flops. The reset pairs stay
off the chains, as the reset synchronizers do. The largest distance from a
site of a strip or of the channel to its nearest group, measured on the
placed cluster, is 10.773 um, within the 15 um rule that the cluster keeps as
the tile does.

Release 1.4's change uses no spare of the cluster: each of its two edits
moves one pin of a released gate in the north strip's APB slave and in the
core registers to a net that the same gate already reads. The spare map
written after the change marks no spare as used.

Routing and eco
---------------

Global routing uses M2 to M7 with a quarter of each layer's tracks held back.
Limits of slew and capacitance are repaired at placement and after routing, not at
global routing, where the repair took the estimated routes round the tiles for long
wires and buffered 2,600 nets. Each net between two abutted tile pins gets a stub of
0.12 um across the tiles' edge inside both pins, so that extraction has a wire to
annotate (3,290 nets). Fill follows, and an eco stage on the routed and extracted
layout repairs what is left of timing and limits, which after this run was nothing.
The layout is streamed with the sixteen tiles' own GDS in place of their abstract.

Checks
------

The stage scripts stop on a constraint that matches nothing, an unconstrained
endpoint, an illegal placement, a cell outside its strip at placement, a supply pin
that is not
on its net, a supply net that is not connected, a tile without M6 to M7 vias on
either rail, two tile pins on one net that do not touch, and any marker of the
router's own DRC check after fill.

On release 1.3's cluster the floorplan check holds the chains and the spare
cells (Checks, section Spare cells).
