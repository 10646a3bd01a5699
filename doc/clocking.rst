Clocks, resets and timing budgets
=================================

The design has two clocks. ``clk`` runs the tiles and the cluster's core
logic at 900 MHz, and ``pclk`` runs the APB side at 100 MHz. They are
asynchronous. Every register of the core domain, the tiles included, is on
``clk`` or on the one gated copy of it that clocks a tile's coefficient store.

Clocks and modes
----------------

=======  =====  ===========  ===========  ===========================================
mode     clock  period       uncertainty  use
=======  =====  ===========  ===========  ===========================================
func     clk    1.111 ns     33 ps setup  core and tiles
                             8 ps hold
func     pclk   10 ns        as clk       APB slave and its half of the crossing
shift    clk    10 ns        as clk       scan shift, ``scan_en`` = 1
shift    pclk   10 ns        as clk       the APB chain
=======  =====  ===========  ===========  ===========================================

Timing is signed off at SS (0.63 V, 100 C) with maximum RC for setup and at
FF with minimum RC for hold, with 5% derates early and late on cells and nets.
``scan_en`` is held at 0 in func and at 1 in shift by case analysis. The
clock gate of the coefficient store takes ``scan_en`` on its test enable, so
the store shifts with the chains.

Port budgets
------------

Every port delay counts from the mean clock arrival at the registers, as the
sign-off times it, so a budget is what is left outside the block once its own
insertion delay is counted.

===========================  ===========  =====================================
ports                        delay        derivation
===========================  ===========  =====================================
tile W and E, all            390 ps max   abutted register to register: 1111 ps
                                          less 33 ps uncertainty and about
                                          300 ps for the neighbor's clock to
                                          output and the short wire, split in two
tile W and E inputs          -50 ps min   the earliest neighbor launch at FF
                                          less the skew allowed between the two
                                          tiles' port registers
tile ``w_scan_in``           -50 ps min   as the other inputs, but from the
                             from the     falling edge, since the neighbor's
                             falling      lockup latch launches it
                             edge
cluster gate and sources     610 ps       the specification's
cluster DAC, ``src_ready``   555 ps       the specification's
APB                          5 ns         half the ``pclk`` period
cluster scan                 390 ps       as the tile's ports
===========================  ===========  =====================================

The cluster's ``scan_out`` ports are timed in shift only. Their paths start at
lockup latches that open on the falling edge, and in func, where ``scan_en``
is held low, nothing reads them.

The scan joints between tiles have half a period: the western tile's lockup
latch launches ``e_scan_out`` after the falling edge, and the eastern tile's
first scan flop captures it at the next rising edge. Hold repair of the tile
therefore counts ``w_scan_in``'s earliest change from the falling edge. Counted
from the rising edge, it padded those inputs with delay cells that took most of
the half period and lumped their wire at the pin of the tile's views (Flat
timing against the tile's views).

Hold between abutted tiles rests on clock skew, because their port registers
are a few micrometres apart. Each tile places its W and E port registers on
one balanced branch of its tree near the tile's mean arrival, and its hold
repair pays for the -50 ps minimum input delay. The cluster's flat timing at
FF checks every one of the 14 joints inside the rows and the 4 row-end joins.

Clock trees
-----------

=========  ==========  ======  ============================================
level      insertion   skew    structure
=========  ==========  ======  ============================================
tile       350 ps      80 ps   from the south ``clk`` pin; port registers on
                               one balanced branch near the mean
cluster    595 ps      100 ps  a trunk from the west along the channel to the
                               sixteen tile clock pins, with each strip's
                               branch hung from the trunk beside it and
                               padded to the tiles' registers, balanced at
                               every register, those inside the tiles
                               included
=========  ==========  ======  ============================================

The targets are the specification's. The cluster's insertion includes each
tile's own tree, which the layout keeps below the tile's target: inside the
cluster a tile's registers lie 215 to 260 ps behind its ``clk`` pin at the slow
corner, so the trunk reaches the tiles' pins in about 325 ps, across 228 um to
the middle of the channel and 200 um to the last column. The strips' branches
are balanced to the tiles' mean register on clock wires estimated at the
extracted trunk's resistance and capacitance (Cluster clock balanced on
extracted wires). The
cluster floorplan describes the trees as built, and the README gives the
figures of the latest run.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
two-flop synchronizer in their own domain (``cst_reset_sync``). Those are the
only flip-flops with an asynchronous reset, because ASAP7 has no scan flop
with one, and they stay off the scan chains. Every other register is reset
synchronously from the synchronized reset. Each tile takes the cluster's
synchronized core reset on its ``rst_n`` pin into a register of its own,
through one of two registers of the cluster that stand in the channel beside
columns 0 to 3 and 4 to 7, so the tiles leave reset one cycle after the core
logic. The
paths from the reset pins carry a maximum delay of one period of their clock
and no hold check, because their assertion is asynchronous.

Crossings
---------

Every signal from one clock domain to the other goes through a two-flop
synchronizer (``cst_sync``) or is data held stable while a synchronized
request or acknowledge is up:

=====================================  ============  ======================================
crossing                               scheme        bound
=====================================  ============  ======================================
APB request, pclk to clk               synchronizer  one clk period, hold cut
request address, data, direction, tag  held data     one clk period, hold cut
acknowledge, clk to pclk               synchronizer  one pclk period, hold cut
read data, error, tag and reject mark  held data     one pclk period, hold cut
core-in-reset status, to pclk          synchronizer  asserted by ``rst_n`` at once
=====================================  ============  ======================================

The bounds are set with ``set_max_delay -ignore_clock_latency`` and the hold
checks are cut with ``set_false_path -hold``, one line for each direction,
each with its reason in the constraints. No clock group is declared, so
every crossing keeps a bounded delay.
