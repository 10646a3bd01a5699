Integration notes
=================

The cluster ``cst_cluster`` is handed to chip integration as a hardened block
with its GDS, LEF, Liberty models at SS, TT and FF, netlist, SPEF and SDC.
The simulator chip carries four clusters. This document states what the
chip level must know to place, connect and time them.

Tile placement
--------------

The tile is placed sixteen times in two rows of eight, abutted. Row 1 (north)
is placed as drawn (orientation R0). Row 0 (south) is mirrored about the x
axis (MX), so the south edges of both rows, which carry ``clk``, ``rst_n``
and ``scan_en``, face the channel between them. The channel is 7.56 um wide
and carries the clock trunk, the tiles' reset and scan enable. The tile is
57.024 x 114.480 um and the cluster 472.284 x 241.110 um, with the APB pins on
the north edge, the gate-state, source, clock, reset and scan inputs on the
west and the DAC and scan outputs on the east.

Every E pin of a tile lies at the height and on the layer of its W partner,
so the abutted pins of neighbors meet without routing:

===========================  ============================
E pin                        W partner in the next tile
===========================  ============================
``e_step_valid/data``        ``w_step_valid/data``
``e_res_valid/data``         ``w_res_valid/data``
``e_cfg_valid/data``         ``w_cfg_valid/data``
``e_line_out_valid/data``    ``w_line_in_valid/data``
``e_line_in_valid/data``     ``w_line_out_valid/data``
``e_scan_out[i]``            ``w_scan_in[i]``
===========================  ============================

Port timing reference
---------------------

Every port budget counts from the mean clock arrival at the registers that
launch or capture the port, not from the clock pin. The cluster's tree
targets 595 ps of insertion with 100 ps of skew over every register,
those inside the tiles included, so the 610 ps input and 555 ps output
budgets of the gate-state, source and DAC ports sit on top of that
insertion. A chip-level path into ``gate_state`` must therefore arrive no
later than 610 ps after the cluster's mean register clock. In the latest
layout that mean lies about 700 ps after the edge at the ``clk`` pin at SS
(the README names the run), so the path may arrive up to about 1310 ps after
that edge, and the chip's tree may reach the cluster's ``clk`` pin up to
that much later than the launching registers' clock.

The tile's own budgets are 390 ps for every W and E port, with a minimum
input delay of -50 ps, against the tile's mean register clock. The tile's
tree targets 350 ps of insertion and 80 ps of skew, with the port registers
on one balanced branch near the mean.

The cluster's views (``make cluster-views``) are written from its routed
layout: LEF, netlist, SPEF, SDC, and Liberty at SS, TT and FF, each corner in
a session of its own, from constraints without a driving cell on the clock.
Paths through a tile are modelled by the tile's own views. The models leave
out the false path of ``scan_out`` in func, so those ports carry their shift
budget there too, which is tighter than they need.

Clocks and resets
-----------------

``clk`` (900 MHz) and ``pclk`` (100 MHz) are asynchronous. ``rst_n`` and
``presetn`` may be asserted asynchronously and are released inside the
cluster by two-flop synchronizers in their own domains. Each acts on its own
domain alone.
