Clocks, resets and timing budgets
=================================

The design has two clocks. ``clk`` runs the tiles and the cluster's core
logic, at 900 MHz in release 1.1 and at 1 GHz in the 1 GHz grade, and ``pclk``
runs the APB side at 100 MHz in both. They are asynchronous. Every register of
the core domain, the tiles included, is on ``clk`` or on the one gated copy of
it that clocks a tile's coefficient store. The sections before The 1 GHz grade
are written for release 1.1 at 900 MHz; that section gives what the grade
changes, and the rest holds for both. Section Release 1.3 gives what the spare
cells of release 1.3 change.

Clocks and modes
----------------

=======  =====  ===========  ===========  ===========================================
mode     clock  period       uncertainty  use
=======  =====  ===========  ===========  ===========================================
func     clk    1.111 ns     33 ps setup  core and tiles, release 1.1 (900 MHz)
                             8 ps hold
func     clk    1.000 ns     as above     core and tiles, the 1 GHz grade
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
tile W and E, all            390 ps max   abutted register to register at
                                          900 MHz: 1111 ps less 33 ps
                                          uncertainty and about 300 ps for the
                                          neighbor's clock to output and the
                                          short wire, split in two; kept in the
                                          1 GHz grade (section The 1 GHz grade)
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

The 1 GHz grade
---------------

The levels ``cst_tile_1ghz`` and ``cst_cluster_1ghz`` run release 1.1's
function with ``clk`` at 1.000 ns in mode func. The schedule keeps its 180
cycles, so the time step is 180 ns (Specification, section Speed grades).
``pclk`` stays at 10 ns, so the ratio of the two periods rises from 9 to 10;
the crossing's scheme is unchanged, and it still has a ``pclk`` period no
shorter than the ``clk`` period (10 ns against 1.000 ns). Mode shift keeps
10 ns on both clocks. The grade's constraints,
``constraints/cst_tile_1ghz.sdc`` and ``constraints/cst_cluster_1ghz.sdc``, set
the period, and in the tile the scan outputs' reference edge (below), and
source release 1.1's files, from which they differ in nothing else.

The uncertainties, corners and derates, the port budgets, the clock trees'
targets, the resets and the crossings' bounds in clock periods are those of
the sections above. The budgets are absolute and are not scaled with the
period, because the delays outside a block are the neighbours' and the chip's
wires and logic, which are no faster on a faster part. Each path inside a
block thus has 111 ps less than at 900 MHz, and the 390 ps of the tile's ports
is kept as it is, not derived again from the shorter period. Port delays count
from the mean clock arrival at the registers, as before.

==============================================  =========  ========  =================
path, inside the block                          900 MHz    1 GHz     derivation, 1 GHz
==============================================  =========  ========  =================
register to register: clock to output, logic,   1,078 ps   967 ps    1000 - 33
setup and skew
tile W and E ports, pin to register or          688 ps     577 ps    1000 - 33 - 390
register to pin
cluster ``gate_state``, ``src_*``: pin to its   468 ps     357 ps    1000 - 33 - 610
capture register
cluster ``dac_*``, ``src_ready``: register      523 ps     412 ps    1000 - 33 - 555
to pin
==============================================  =========  ========  =================

The APB ports keep 5 ns, half the ``pclk`` period, and scan shifts at 100 MHz.
Sign-off holds the port registers' clock arrival within 5% of the period of
the mean arrival: 50 ps in the grade against 55.5 ps at 900 MHz. The -50 ps
minimum delay of the tile's edge inputs is unchanged.

Scan outputs from the falling edge (finding G2). The tile's ``e_scan_out`` is
launched by a lockup latch that opens on the falling edge. Counted from the
rising edge, as release 1.1's tile constraints count it, the 390 ps budget
leaves the latch-to-pin path 132 ps from the falling edge at 900 MHz and would
leave it 77 ps at 1 GHz (1000 - 33 - 390 - 500). In mode func ``scan_en`` holds
every scan mux on its data input, so the neighbour's scan flops take nothing
from that pin. The grade's tile constraints therefore count that pin's func
budget from the falling edge that launches it, 390 ps before the next falling
edge, so the latch-to-pin path has 577 ps as the other ports have. The real
joint, from the latch to the neighbouring tile's first scan flop in half a
period (500 ps), stays covered by the cluster's flat timing, which gives the
scan joints 214.4 ps of setup at SS on the grade's layouts (Cluster of the
1 GHz grade, section Own checks).
Release 1.0's and 1.1's tile keep the 900 MHz rule, the budget from the rising
edge, and mode shift is the same in both.

The tile's clock tree (finding G3). The cluster's insertion at SS is 589.6 ps
against its 595 ps target (Integration notes, Clock figures), and its latest
registers are tiles' registers, about 266 ps behind their tile's ``clk`` pin,
so a tile whose latest register comes later adds as much to the cluster's
insertion. The grade's tile, timed alone at SS, must have its latest register
at most 291 ps after its ``clk`` pin: 286.0 ps, release 1.1's tile's latest,
plus the cluster's 5.4 ps of room. This limit is derived from the cluster's,
is tighter than the tile's own 350 ps target, and is checked by the tile's
clock figures. The grade's tile builds its tree from LVT buffers, which put
its latest register at SS at 244.5 ps, where RVT buffers had it about 30 ps
over the limit (Tile of the 1 GHz grade).

The grade's cluster flow reads its constraints again once parasitics are
estimated, so that the register it takes as the reference of the mean arrival
is the one that sign-off takes, and its hold repair keeps a setup margin on
the 141 inputs of ``gate_state`` and ``src_*``, whose paths have 357 ps
(finding G1). This is a matter of the flow; the constraints are those above.

Settling time of the APB request synchronizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sections above give no settling time or MTBF for the crossing, so the
figure is derived here for both clocks in the same way. The APB side's request
enters the core domain through ``cst_sync`` (``u_apb_cdc/u_req_sync``), two
flops on ``clk``. A first flop that goes metastable has until the second
flop's setup at the next edge to resolve: one ``clk`` period less the first
flop's clock to output, the second flop's setup and the 33 ps uncertainty.
Both flops are ``SDFHx1_ASAP7_75t_R`` in release 1.1's cluster netlist. The
kit's SS Liberty (``asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib``, 0.63 V, 100 C),
read at 40 ps of clock transition, 20 ps of data transition and a 1.44 fF
load, gives 92.5 ps from clock to ``QN`` (the falling output; 90.9 ps rising)
and 26.6 ps of setup on ``D`` (rising data; 16.1 ps falling).

=============  ========  ========  ===========================
grade          ``clk``   settling  derivation
=============  ========  ========  ===========================
release 1.1    1.111 ns  959 ps    1111 - 92.5 - 26.6 - 33
1 GHz grade    1.000 ns  848 ps    1000 - 92.5 - 26.6 - 33
=============  ========  ========  ===========================

The grade leaves the first flop 111 ps less, 11.6% less than release 1.1. The
scan flop has an inverted output only, so release 1.1's netlist has an INVx1
between the two flops, about 20 ps more at SS at these transitions and loads;
the grade's netlist is its own, and its sign-off times the path as built. The
chance that the first flop is still unresolved falls exponentially with the
settling time, but the kit's Liberty gives no resolution time constant, so no
MTBF is stated. The crossing relies on the synchronizer for when a request is
seen, not for what it carries: the address, data, direction and tag are held
while the request is up and are read two synchronizer stages after it, so a
request that resolves late is taken a cycle later with the same data, and the
constraints bound those held paths by one ``clk`` period, 1.000 ns in the
grade. The acknowledge and the core-in-reset status are synchronized on
``pclk``, whose period is unchanged. The release of ``rst_n`` through the
reset synchronizers on ``clk`` has the same 111 ps less.

Release 1.3
-----------

Release 1.3 (Specification, section Spare cells) keeps release 1.1's clocks,
modes, constraints, port budgets and tree targets. Its spare flip-flops take
the ungated clock. In the tile each takes the net of the ``clk`` port, ahead
of every clock gate. In the cluster those of the west and east strips take
``clk`` and those over the APB units take ``pclk``. Each joins its strip's
placement group, by which the cluster's tree step files its sinks, so it hangs
from its strip's branch. The spare flip-flops carry no dont_touch, because the
tree builder stops at a dont_touch sink.

===========  ============  ============  ===================================
branch       release 1.1   release 1.3   added
===========  ============  ============  ===================================
north        169 sinks     169 sinks     none
west         1,578 sinks   1,597 sinks   17 scan and 2 reset flip-flops
east         1,960 sinks   1,979 sinks   17 scan and 2 reset flip-flops
===========  ============  ============  ===================================

The tile's tree is built from LVT buffers, as the 1 GHz grade's is. With RVT
buffers the spare tile's latest register at SS came 293.1 ps after its
``clk`` pin, past the 291 ps that the cluster's insertion leaves the tile,
595 ps less the cluster's own tree ahead of the tile (section The 1 GHz
grade). The flow's report on the routed tile gives these figures with LVT
buffers:

======  ================  =======
corner  latest register   skew
======  ================  =======
SS      230.1 ps          60.0 ps
FF      146.5 ps          52.7 ps
======  ================  =======

Each strip of the cluster also holds a spare pair of flip-flops with an
asynchronous reset, ``DFFASRHQNx1`` as in the reset synchronizers, in
``w08`` and ``e08`` on ``clk`` and in ``n04`` on ``pclk``. Their D is tied low,
SETN and RESETN are tied high and their output is open. Like the reset
synchronizers they have no scan twin and stay off the chains.

Release 1.4
-----------

Release 1.4 (Specification, section Clear and hold) is a metal-only change of
release 1.3 and keeps its clocks, modes, constraints, port budgets and trees.
No clock net is rerouted, the clock nets keep their wires and non-default rule
in the change's routing, and the sign-off's frozen check holds the clock tree
at both levels. The changed paths run from the port registers of the command
bits to the sequencer's ``clear`` and ``consume`` registers in the tile, and
inside the APB slave (``pclk``) and the core registers (``clk``) in the
cluster. Each met setup by more than 500 ps and hold by more than 20 ps on
estimated wires before it was routed (Tile ECO 2 and Cluster ECO 2 on release
1.3's routed layout), so no spare buffer was needed for hold.
