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

The tile outline is 57.456 x 114.480 um, so a row of eight is 459.648 um long and
the two rows fill 228.96 um of height. The strips are sized from the area of the
top's own cells, each flop counted at the area of its scan twin because the
cluster's own chains are stitched in layout. Synthesis gives 9,163 cells and
1,732 um2, of which the units divide as follows:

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
first two columns (114.7 um), and are held to that end. At 60% they would need
2.6 um with the halo, which is less than the channel, so the strip takes the
channel's 16 rows. The rest of the strip is left to repeaters.

==========================  ======================================
item                        value
==========================  ======================================
outline                     474.876 x 238.410 um
west strip                  7.668 um wide, 59.7% at floorplan
east strip                  8.424 um wide, 59.7% at floorplan
north strip                 4.428 um deep
channel                     4.440 um
row 0 (MX) / row 1 (R0)     y = 0.042 um / y = 119.232 um
tiles                       105,291 um2 of 113,215 um2
==========================  ======================================

The channel carries the clock trunk, the tiles' reset and scan enable, and the
repeaters of the nets that cross the cluster between the strips (the step
number into the DAC header, the configuration read-back and the flags). It holds
16 rows: two rows of halo against each tile row, which keep cells off the tiles'
bloated obstructions and leave the M5 pins free, an M6 supply pair along its middle
and rows for the column taps and repeaters on either side of it. This is 4.32 um,
well under the 10 um limit, and 0.12 um more after the alignment below.
The placer keeps logic out of the channel by a soft blockage, and the repairs may
still use it.

Every net with loads at both ends of the cluster (27 of them) gets a chain of
BUFx12f repeaters along the middle of the channel, at most 120 um apart, from the
near mouth to the far one. A repeater also drives the far loads that lie beyond it,
such as the tiles' reset pins. The repairs of placement and timing leave these
chains as they are, because they buffer round the tiles badly. At 120 um the
chain costs about 0.85 ps a micrometre at the slow corner, which is what the step
number needs to reach the DAC header within a period.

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
M5          0.12     4.779    straps of the strips and channel, 3.8 um clear of
                              the tiles' south pins in every column
M6          0.288    10.8     straps of the strips, with a pair along the middle
                              of the channel
M7          0.544    4.779    over the whole cluster, onto the tiles' M6 supply pins
M8, M9      1.6      10       mesh to the bumps; M9 straps are the supply pins
==========  =======  =======  ======================================================

The M5 and M7 pitches are a twelfth of the tile width, so every column sees the same
straps. At that pitch the narrow strips always hold straps of both rails. Each tile
takes each rail through 132 M6 to M7 vias. The vias between M6 and M7 are
cut at a pitch of 0.078 um and those between M8 and M9 at 0.114 um.

The chip's bumps are modelled as 16 um pads, 50 um apart for each rail, with VDD and
VSS on a 25 um checkerboard centred on the die (86 VDD and 85 VSS pads). Each pad
feeds the M9 straps of its rail under it at three points, which
``scripts/cluster_bumps.py`` writes as the power sources of the sign-off
configuration. The 3% static drop is shared as 1% inside the tile and 2% in the
cluster's grid.

Clock tree
----------

The target is 595 ps of insertion with 100 ps of skew over every register at the
slow corner, the tiles' registers included. The tile's model gives the way from its
``clk`` pin to its registers, 290 ps at the slow corner with its latest views, so its
pins must be reached that much before the strips' registers.

The trunk is built by hand. A root buffer stands at the west mouth of the channel.
One tap between each column's two tiles drives both clock pins over a few
micrometres, and pairs of taps are joined halfway between them, three levels up to
the middle of the channel, so that every column sees the same length of trunk. A
feed with repeaters at most 120 um apart runs from the root to the middle. Each
strip's registers hang from a tap of their own, the west and north taps from the
root and the east tap from a feed along the channel, and the tree builder grows the
leaves under the strip taps with 30 ps of skew. ``pclk`` gets its own small tree
in the north strip.

Each branch is then delayed ahead of its input by buffers until its registers reach
the latest branch, or the target where that is later. The buffers speed up less from
the slow corner to the fast one than the tiles' own trees, so a branch is judged by
its lag summed over both corners, which splits the skew between them. The trunk's
six stages and the tile's own 290 ps bring the tiles' registers to about 780 ps, so
the cluster's insertion is now 770 to 806 ps at the slow corner, about 190 ps above
the target, with 36 ps of skew (415 to 492 ps and 76 ps at the fast corner).

Checks
------

The stage scripts stop on a constraint that matches nothing, an unconstrained
endpoint, an illegal placement, a cell outside its strip, a supply pin that is not
on its net, a supply net that is not connected and a tile without M6 to M7 vias on
either rail.
