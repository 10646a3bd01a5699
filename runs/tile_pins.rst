Tile pins on the cluster's tracks
=================================

The cluster's detailed router stopped before routing on 105 tile pins that lay
off the tracks. The tile was 1,194.75 M5 pitches wide, so the ``clk``,
``rst_n`` and ``scan_en`` pins of twelve columns fell 12 to 36 nm off the M5
tracks, and its west and east pins alternated between M4 and M6, whose grids
cannot both be on track in a mirrored copy:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tile_r0_c7/e_line_out_data[1] (cst_tile).

The tile's width now goes in steps of 0.432 um (eight sites, nine M5 pitches)
and its height in steps of 2.16 um (eight rows, 45 M4 pitches), and every west
and east pin is on an M4 track, the east pin at its west partner's height. M4
carries no strap, so the 235 pins of an edge lie ten tracks apart with no
keep-out, and the global route stage no longer moves M6 pins away from the
straps. The floorplan check now also fails on a width or height off its steps
and on a pin off its layer's tracks.

With every pin on track, the router found access to all of them, but shorted
each wire to a south pin against the tile's obstruction. The abstract covered
the block's bounding box, which the outer rails, their vias and the M5 strap
ends stretch 23 nm past the south and north edges, so a band of obstruction
stood in front of the pins:

.. code-block:: text

   Short  net:clock_column_02109 inst:u_tile_r1_c0  (36.480, 118.837) - (36.504, 118.932) on M5

The abstract's obstructions now end at the outline, with the supply shapes
beyond it kept as they are. The cluster was then routed in full in a trial
that let global routing finish without the repairs, as before.

======================================  ======================  ======================
figure                                  before                  after
======================================  ======================  ======================
outline                                 57.348 x 114.750 um     57.456 x 114.480 um
sites x rows, aspect                    1,062 x 425, 2.001      1,064 x 424, 1.993
edge pins                               M4 and M6               M4, all on track
pin pairs moved at global route         6                       0
cluster pins on track, rows 0 / 1       236 / 470 of 470        470 / 470
south pins on track                     12 of 48                48 of 48
pins without access (DRT-0073)          105                     0
trial route, violations left            --                      0
first global route, overflow            83 on 72 edges, 22      66 on 52 edges, none
                                        short of tracks         short (56 west, 10 east)
tile setup SS, sign-off                 +49.6 ps                +28.3 ps
tile hold FF, sign-off                  +8.4 ps                 +2.3 ps
tile clock skew SS, sign-off            41 ps                   71 ps
tile power, drop                        7.43 mW, 0.72%          7.46 mW, 0.71%
======================================  ======================  ======================

The tile's figures before are those of ``signoff.csv``, with the skew and drop
from ``tile_layout.rst``. The tile's flow ended at +1.1 ps of setup at SS and +5.2 ps of hold at FF, and
its sign-off passed all 27 checks, ``record`` included:
``SIGNOFF PASS cst_tile: 27 passed``. Global placement had left some cells
2 nm over the new outline, which the stage's check now allows. The lower lane's
registers are clocked about 29 ps after the rest (mean 280 against 251 ps at
SS), which raised the skew and took hold at FF from +8.4 to +2.3 ps.

The cluster's own stage still stops after its repairs, on congestion at the
mouths of the channel (GRT-0232, as before). After the tree its worst setup is
-137 ps at SS, on the reset that crosses to ``dac_valid``, and -64 ps from the
step timer to the DAC header, with hold at +10.5 ps at FF and a clock of 782 to
858 ps at SS (76 ps of skew). The same netlist had given -120 and -80 ps on the
views before the obstruction change, so these paths move by tens of picoseconds from one
placement to the next.

Not checked: the cluster's sign-off, fill and GDS merge, so no rule has been
checked between the tile's strap ends and the channel's wires. Whether the
lower lane's late clock comes from the new outline was not traced.
