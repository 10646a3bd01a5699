Tile sizing
===========

The tile was synthesised at three values of ``NODES`` from the same RTL
(commit f39204c) and the same synthesis settings: slow-corner RVT and LVT
libraries, the func constraints at 1111 ps, every register kept. The
specification plans 25,000 cells a tile and about 412,000 in the cluster.

=======  ======  =========  ==========  ============================
NODES    cells   registers  area (um2)  slack by layout estimate
=======  ======  =========  ==========  ============================
6        24,702  4,934      3,514       0 ps
7        26,363  5,339      3,758       1 ps
8        27,776  5,764      3,994       4 ps
=======  ======  =========  ==========  ============================

``NODES`` = 6 comes nearest the planned size, 1% under it, and gives about
395,000 cells for the sixteen tiles. The coefficient store then holds 84
words a tile and 672 a row. The line latency is set by the solver at 6 and 8
nodes and by the v0 phase at 10, so it does not decide the choice.

The slack figure is the synthesis tool's estimate with wires, clock tree
and port buffers, after it has recovered area down to the clock, so it is
near zero at every size. Before repair, with ideal clocks and wires by
fan-out, the worst slack at ``NODES`` = 6 is -51 ps.
