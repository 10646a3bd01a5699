Cluster layout to the clock tree
================================

The cluster was taken from its synthesized netlist through the floorplan, power
grid, placement and clock tree, and global routing was tried, with
``make cluster-cts`` and the global route target on 4 threads. The netlist had
9,155 cells (1,732 um2 of the top's own logic), and the tile's views were those of
its routed layout, with an outline of 57.348 x 114.750 um. The experiments below
ran on copies of an earlier netlist (9,163 cells) and of the tile's previous views,
since both were being rebuilt at the same time, and global routing was tried on
those.

.. image:: cst_cluster.png
   :width: 400px

Stages
------

Slacks are the worst at SS (setup) and FF (hold), with both corners loaded and
wires estimated from placement. Area is the placer's cell area in um2, tiles and
taps included.

================  ======  ============  =========  ====================  ===========
stage             time    setup SS      hold FF    clock, slow corner    area
================  ======  ============  =========  ====================  ===========
1 floorplan       8 s     --            --         --                    --
2 power           2 s     --            --         --                    --
3 place           17 s    -1.0 ps       ideal      ideal                 107,317
4 clock tree      31 s    -124.5 ps     +10.3 ps   770 to 806 ps         107,418
5 global route    --      --            --         --                    --
================  ======  ============  =========  ====================  ===========

Outline 474.876 x 238.410 um, west strip 7.668 um, east strip 8.424 um, north
strip 4.428 um, channel 4.440 um. The skew over the tiles' and the strips'
registers is 36 ps at SS and 76 ps at FF, against 100 ps. The tile's model puts
290 ps (SS) and 176 ps (FF) between its clock pin and its registers, read from
its latest views.

============  ======  =============  =============
branch        sinks   mean, SS       mean, FF
============  ======  =============  =============
tiles         16      780 ps         491 ps
west strip    1,578   803 ps         418 ps
east strip    1,957   771 ps         478 ps
north strip   169     782 ps         441 ps
============  ======  =============  =============

The delay buffers that bring a strip up to the tiles speed up less from SS to
FF than the tiles' own trees, so a balance at SS alone left 18 ps of skew at SS
and 97 ps at FF. Each branch is now padded by its lag summed over both corners,
which gave the figures above. The trunk's six stages and the tile's own 290 ps
put the insertion about 190 ps above the 595 ps target.

Placement of nets across the cluster
------------------------------------

The first placements missed by 0.7 to 1.5 ns, all on nets that run from one
strip to the other: the step number from the step timer (west) into the DAC
header (east), the core reset into the packer and the eastern tiles, and the
flags and read data between the packer and the APB units.

.. code-block:: text

   -1455.3  u_step_timer/step_number[7]$_SDFFE_PP0P_/QN -> u_result_packer/dac_data[30]$_SDFFE_PP0P_/D
      ...   25 buffers of x2 and x3 along the channel, then back to the west strip
   2522.61  data arrival time

The repairs buffer such a net along the estimated way round the tiles. Buffers
that fall on a tile are legalized into the channel or a strip far from where
they were meant to go, so a net ran east along the channel, back to the west
mouth and then 460 um unbuffered to the packer. Timing-driven global placement
made it worse, because its own buffering pulled the glue logic into the
channel.

================================================  ==============  =============
placement                                         setup SS        after tree
================================================  ==============  =============
timing-driven, repair once                        -1455 ps        --
by wire length, repair once                       -71 to -700 ps  --
as above, a second repair from legal places       0 ps            -55 ps
glue by what it drives, channel repeater chains   -8 ps           -111 ps
chains of BUFx12f every 120 um, loads along it    0 ps            -123 ps
the same on the present netlist and tile views    -1 ps           -124 ps
================================================  ==============  =============

The flow now places by wire length, and every net with loads at both ends of
the cluster gets a chain of repeaters along the channel (27 nets, 117
repeaters), each repeater also driving the far loads beyond it, such as the
tiles' reset pins. The chains are kept out of the repairs, which would rebuild
them, and are staggered so that their repeaters do not pile up. The glue logic
at the top goes to the strip of what it drives, so that a value crosses the
cluster once. Timing is repaired twice, the second time after legalization.
The single repair gave results from 0 to -700 ps on small changes of the
netlist, so only the last rows of the table are repeatable.

Ties of mirrored tiles
----------------------

The repairs give each tied pin of a tile its own tie cell, but put it at the
tile's origin, which for both rows of column 0 is the west mouth of the
channel. 77 ties and their wires crowded the mouth, and global routing
overflowed there. The ties are now moved beside their pins and held there.

Open after the tree
-------------------

.. code-block:: text

   -124.5  u_port_reset/rst_n$_DFF_PN0_/QN -> dac_valid
    -43.2  u_core_reset/rst_n$_DFF_PN0_/QN -> u_tile_r1_c7/rst_n   (and r0_c7, -23 ps at c6)

One reset synchronizer drives both ``src_ready`` on the west edge and the gate
of ``dac_valid`` on the east, so its output crosses the cluster within the
555 ps output budget. The flop sits late in the west tree, about 80 ps after the
mean in the earlier run, and the chain along the channel takes 400 ps. A second
synchronizer beside the packer would remove the crossing.

The core reset reaches the eastern tiles last, at the end of its chain along
the channel, while the west strip that launches it is the latest branch of the
tree. With earlier tile views the tiles' scan outputs also missed, by 54 to
64 ps. They leave lockup latches that open on the falling edge, so in mode func
the path has half a period less the 390 ps output budget. ``scan_in[3]`` and
``scan_in[7]`` missed by 121 ps into the tiles' last chain with one of the
views. Both passed with the latest views.

Global routing
--------------

The first pass ended with 83 tracks of overflow on 72 gcell edges (22 short of
tracks), at the two mouths of the channel. The incremental route after the
repair then stopped on congestion in the east end of the channel, where the
repair had put its hold and setup buffers. Strips at 50% utilization instead of
60% (8.964 and 9.882 um) changed nothing there, so the strips stay at 60%.
A trial outside the flow let global routing finish with that overflow and started
the detailed router, which stopped before routing on 105 tile pins that it cannot
reach:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tile_r0_c7/e_line_out_data[1] (cst_tile).
   105 pins have none (cst_tile/clk FS: 6, cst_tile/clk N: 6, ... cst_tile/e_res_data[0] FS: 1, ...)

These are the pins that the floorplan could not put on track. The ``clk``,
``rst_n`` and ``scan_en`` pins of the twelve tiles in columns 1 to 3 and 5 to 7
lie 12 to 36 nm off the M5 tracks, because the tile is 1,194.75 M5 pitches
wide. The 69 M6 pins on the east edge of the mirrored tile at the end of row 0
lie 2 nm off the M6 tracks. Every routing layer of the kit takes wires on track
only, and the tile's obstruction covers M1 to M6 up to its edge, so neither kind
can be reached. The cluster cannot move them without breaking the abutment. The
tile needs a width that is a whole number of 0.432 um (eight sites and nine M5
pitches), such as 1,064 sites (57.456 um), and its west and east pins on one
horizontal layer, since a mirrored copy cannot have both its M4 and its M6 pins
on track. Fill and the GDS merge were not run.

Not checked
-----------

IR drop was not computed. The bump feed points are in the sign-off
configuration, but the static drop needs the workload's power on a routed
layout. The tiles' pins on the off-track layer (M6 of row 0, M5 south pins of
twelve columns) were not tried with the detailed router.

DAC port reset
--------------

The DAC port then got a reset synchronizer of its own in the east strip, so
that ``dac_valid`` no longer waits for a reset net from the west edge. On the
tile with its pins on track, the clock tree stage then gave:

.. code-block:: text

   clock slow insertion 782.3 to 871.5 ps, skew  89.3 ps over tile and strip registers
   setup slow slack -64.690917 ps
   hold fast slack 9.126922 ps
   wns max -164.71

The -64.7 ps is the release of ``rst_n`` from the west pin to the new
synchronizer, against the one-period bound that the constraints set on
``rst_n``. The worst path (-164.7 ps) is now the core reset from the west strip to
the tiles of column 7, which needs its own repeater chain or a synchronizer near
the east end of the rows. Both stay open.

Tile resets
-----------

The tiles' resets now come through two registers, one for the west half of
the rows and one for the east half, so that the core reset reaches the far
tiles in a cycle of its own. The tiles leave reset one cycle after the core
logic, which no port can see, since no step is launched before a start. At
the clock tree:

.. code-block:: text

   clock slow insertion 783.0 to 863.0 ps, skew  80.1 ps over tile and strip registers
   setup slow slack -53.845703 ps
   hold fast slack 10.195007 ps
   wns max -67.92

================================  ===========  ===========
after the tree, SS                before       after
================================  ===========  ===========
worst path (flow)                 -164.7 ps    -67.9 ps
recovery of the DAC synchronizer  -64.7 ps     -53.8 ps
================================  ===========  ===========

The worst path is now the step number from the step timer to the DAC header,
which crosses the cluster once within a cycle.
