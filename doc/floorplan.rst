Tile floorplan
==============

The tile is a tall, narrow strip. Frames enter on the west edge, are registered
there, and leave on the east edge two cycles later, so that sixteen copies abut
in two rows with every east pin touching the west pin of the next tile. The
layout scripts in ``flow/tile`` find every object by query on the netlist and
take their numbers from ``flow/tile/settings.tcl``, so the outline follows the
synthesized area.

Outline
-------

The core is sized from the synthesized cell area. Each plain flop is counted at
the area of its scan twin, and the four lockup latches are added, because the
swap to scan flops comes after the floorplan. Taps and end caps are estimated
per row. The width goes in steps of 0.432 um, eight placement sites and nine M5
pitches, and is the smallest for which cells and taps fill at most 60% of the
core. The height goes in steps of 2.16 um, eight rows and 45 M4 pitches, and is
the step closest to twice the width. The core fills the die, with no margin, so
that the rows, rails and straps of neighboring tiles meet at the abutted edges.

The steps keep the pins that the cluster routes to on its tracks. Every column
of the cluster lies a whole number of M5 pitches from the next, so the south
pins of all sixteen tiles are on track together. All edge pins are on M4 tracks,
which lie 12 nm above a multiple of 48 nm. Mirrored about the x axis, a tile
whose height is a whole number of M4 pitches has every edge pin 36 nm above such
a multiple, so the cluster places its mirrored row 24 nm above one and all the
pins of both rows are on track.

With the present synthesis (24,602 cells, 3,514 um2, and 4,946 flops that
grow from 0.29 to 0.36 um2 each when swapped):

============================  ==========================
item                          value
============================  ==========================
cell area after scan swap     3,875 um2
outline                       57.024 x 114.480 um
rows                          424 rows of 1,056 sites
aspect (height / width)       2.008
utilization at floorplan      60.0% (cells and taps)
utilization after placement   62%
utilization after the eco     64%
============================  ==========================

The aspect may lie between 1.98 and 2.02. One step of the height changes the
aspect by about 0.038, so the nearest step is at most 0.019 from 2. Placement
adds timing and design repair, which raised the utilization by about two
points. The check allows three points either side of 60%.

Pins
----

The west and east edges carry 235 pin pairs. Each west pin and its east partner
have the same height and layer, so that they connect by abutment. All of them
are on M4, which carries no supply strap, and are spread evenly from 1 um above
the bottom of the edge to 1 um below the top. This gives 0.48 um between
neighbors, ten M4 tracks. Each pin is moved to the nearest M4 track. M6 would
also fit, but a mirrored copy cannot have pins on both layers on track, and the
M6 supply straps take about a twelfth of that edge.

The groups run from south to north in the same order on both edges:

==============  ==========================================  ==========================================  ====
group           west                                        east                                        pins
==============  ==========================================  ==========================================  ====
step frame      ``w_step_valid``, ``w_step_data``           ``e_step_valid``, ``e_step_data``           97
configuration   ``w_cfg_valid``, ``w_cfg_data``             ``e_cfg_valid``, ``e_cfg_data``             19
result frame    ``w_res_valid``, ``w_res_data``             ``e_res_valid``, ``e_res_data``             65
line, eastward  ``w_line_in_valid``, ``w_line_in_data``     ``e_line_out_valid``, ``e_line_out_data``   25
line, westward  ``w_line_out_valid``, ``w_line_out_data``   ``e_line_in_valid``, ``e_line_in_data``     25
scan            ``w_scan_in``                               ``e_scan_out``                              4
==============  ==========================================  ==========================================  ====

The configuration ring sits just below the middle of the edge, at the height of
the coefficient store that it shifts. The step frame, whose switch states and
strobe feed the solver and sequencer, lies below it, and the result frame and
line links, which come from the state registers, lie above it.

``clk``, ``rst_n`` and ``scan_en`` are on M5 tracks on the south edge, clear of
the M5 straps, with ``clk`` in the middle and the other two 4 um to either
side. In the cluster, row 0 is mirrored, so both rows present these pins to the
channel between them.

Placement guides
----------------

The guides are regions that hold the cells of a module and leave room for other
cells. Their modules are found in the netlist's hierarchy, and each band is as
tall as the module's area needs at 60% over the width between the port columns.

================  ===============================  ==================================
guide             content                          place (first synthesis)
================  ===============================  ==================================
west ports        registers behind every west pin  west edge, 2 um wide
east ports        registers behind every east pin  east edge, 2 um wide
store             ``cst_coef_store``               middle band, y 44.3 to 70.2 um
upper lane        second ``cst_mac_lane``          above the store, y 70.2 to 82.1 um
lower lane        first ``cst_mac_lane``           below the store, y 32.4 to 44.3 um
solver            ``cst_solver``, its reciprocal   below the lower lane, y 3.0 to 32.4
================  ===============================  ==================================

The port registers are found from the pins, through any port buffer, so each
one lies at the edge beside its pin. The columns are at least 2 um wide, which
is wider than their flops need, so that the placer can keep each register close
to the height of its pin. The state registers and the sequencer have no guide.
They settle between the lanes and the solver, which read and write them.

Power grid
----------

==========  ===================  =======  =========  ======================
layer       use                  width    pitch      note
==========  ===================  =======  =========  ======================
M1, M2      rails on every row   0.018    0.54       follow the cell rows
M5          vertical straps      0.12     5.4        VDD and VSS 0.072 apart
M6          horizontal straps    0.288    10.8       supply pins of the tile
==========  ===================  =======  =========  ======================

The M6 straps run across the whole width to the west and east edges and are the
tile's supply pins. The cluster crosses them with its M7 straps. The tile routes
signals on M2 to M6 and clock nets on M4 to M6, and uses nothing above M6.

Scan
----

Every flop is replaced by its scan twin before placement. The scan flops have
only an inverted output, so each chain inverts at every stage. After global
placement the flops are sorted by height and cut into four chains of equal
length, one band each, from south to north. Within a band the chain runs west
to east through columns 1.5 um wide, down one column and up the next, starting
at the band's north end, because the scan pins stand at the tile's north edge
and a long wire behind ``w_scan_in`` would stand in the tile's views as a
capacitance lumped at the pin. Each chain
ends in a DLLx1 lockup latch, transparent while ``clk`` is low, which drives its
``e_scan_out`` pin and replaces the tie of the netlist. ``scan_en`` reaches the
scan enable of every flop and the test enable of the clock gate.

Spare cells
-----------

Release 1.3's tile (Specification, section Spare cells) holds 32 spare groups
on a grid of four columns and eight rows over the core, at a pitch of
14.256 um across and 14.310 um up. The grid point of column c and row r is at
((c + 0.5) x 14.256, (r + 0.5) x 14.310) um, and its group is named ``g``
with r x 4 + c in two digits, from ``g00`` at the south-west corner to ``g31``
at the north-east.

Every site must lie within 15 um, Manhattan, of a group's centre. A site
midway between four grid points is 7.128 + 7.155 = 14.28 um from each, and so
is a site on the outline midway between two, so the grid meets the rule with
0.7 um left for a group's centre to lie off its point. A rule of 10 um would
take 45 to 66 groups, which would carry the placed utilization past the
check's 63% (Design review, row S1).

The placement stage places the groups after global placement and before the
chains are stitched. A group's 16 cells go into the two rows nearest its grid
point, split by width, the first half into the nearer row and the rest into
the next. Each row's share is laid from west to east, stepping over the tap
cells and any other fixed cell, and moved by whole sites until it is centred
on the point. The cells are then locked, so that no later stage moves them.
The groups' area is budgeted as follows.

==================================  ======================================
item                                value
==================================  ======================================
one group                           16 cells, 6.156 um of row, 1.662 um2
32 groups                           53.2 um2, 0.81 points of the 6,528 um2
                                    of rows
release 1.0's first placement       61.5%
expected with the spares            about 62.3%
measured, placed spare tile         62.4%
band of the floorplan check         57 to 63%
==================================  ======================================

The 32 scan flip-flops are stitched into the chains with the tile's own
flops. They are shared out by height, eight to each chain, chain 0 taking
those of grid rows 0 and 1, and take their place in the band's serpentine
by column like any other flop.

Release 1.4
-----------

Release 1.4 keeps every cell of release 1.3 in its place and uses one spare,
``spare_g26_or2``, the nearest OR2 to the sequencer's ``consume`` register,
12.04 um from its load. A sequencer gate's input is tied high from group
``g26``'s tie. Every other spare stays tied, with its output open and
dont_touch set. The spare map written after the change marks the used spare
in its last column.

Checks
------

``scripts/check_floorplan.py`` reads the placed DEF and the settings, and fails
on a miss of the outline aspect, a width or height off its steps, the
utilization, a pin's edge, layer, track or partner height, a layer above M6, a cell outside its guide or in a keep-out, a macro, or
a scan chain that does not run from ``w_scan_in`` through flops to a lockup
latch and ``e_scan_out``. On release 1.3's tile it holds the spare cells as
well (Checks, section Spare cells). The stage scripts stop on a constraint that
matches nothing, an unconstrained endpoint, an illegal placement and a supply
pin that is not on its net.
