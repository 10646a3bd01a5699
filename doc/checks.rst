Checks
======

Besides the testbenches and sign-off, the project has checks of its own for
targets that neither of them measures. The reset, SLVT and scan checks print
a line that starts with ``XCHECK``, ``SLVT`` or ``SCAN`` and then ``PASS`` or
``FAIL``, and like the floorplan check they exit non-zero on a failure. A
check that cannot run fails as well: a missing netlist, a line it cannot
read, a crash or a time-out of the simulator. The make targets are defined in
``checks/checks.mk``, and the simulator's command in ``tools/checks.mk`` and
``tools/check_sim.sh``.

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - check
     - judges
     - command
     - does not judge
   * - reset (``XCHECK``)
     - After reset, in a four-state simulation with every data input
       unknown, no control output is X or Z: every ``*_valid`` of the tile
       for 400 cycles; ``dac_valid`` and ``src_ready`` of the cluster for 900
       cycles of ``clk``, ``apb_pready`` and ``apb_pslverr`` for 100 of
       ``pclk``.
     - ``make xcheck-tile``, ``make xcheck-cluster`` (RTL);
       ``make xcheck-tile-netlist``, ``make xcheck-cluster-netlist``
       (``NETLIST=``, by default the synthesized tile)
     - data outputs and ``apb_prdata``; states that only traffic reaches;
       timing
   * - SLVT share (``SLVT``)
     - SLVT cells are at most 25% of the standard cells of a netlist or a
       DEF; prints the mix of RVT, LVT and SLVT.
     - ``make slvt-tile`` (``NETLIST=``, a netlist or a DEF),
       ``make slvt-cluster``
     - area and leakage; the cells inside hardened blocks of the level
   * - scan shift (``SCAN``)
     - Each chain, ``w_scan_in[i]`` to ``e_scan_out[i]`` of the tile and
       ``scan_in[i]`` to ``scan_out[i]`` of the cluster, is whole and shifts
       a pseudo-random pattern out intact after as many cycles as it has
       flops, with the polarity that its inverting flops give; every flop is
       on a chain but those listed as unchained.
     - ``make scan-shift-tile`` (``SCAN_NETLIST=``, by default
       ``build/cst_tile/5_stitch.v``); ``make scan-shift-cluster``
       (``SCAN_CLUSTER_NETLIST=``, by default ``build/cst_cluster/8_eco.v``,
       and ``SCAN_CLUSTER_TILE_NETLIST=``, by default
       ``build/cst_tile/views/cst_tile.v``)
     - capture, shift timing and hold, chain order and balance, fault
       coverage
   * - floorplan
     - Outline and utilization, pins on their edges, layers and partners,
       placement guides and keep-outs, chains that end in a lockup latch,
       chain balance.
     - ``make tile-check-floorplan`` (``build/cst_tile/6_place.def``)
     - timing, routing, DRC; whether the chains shift
   * - flat timing (``FLAT``)
     - The cluster timed flat with every tile's routed netlist and
       parasitics, at SS, TT and FF: worst setup and hold over all paths and
       across the tiles' edges; setup and hold at each of the 14 abutted
       joints and the 4 row ends, where hold must not be negative; the
       slack through each tile pin within 10 ps of the same through the
       tile's timing view of the corner, setup at SS, hold at FF and both
       at TT.
     - ``make flat-timing`` (``FLAT_CLUSTER_NETLIST=`` and
       ``FLAT_CLUSTER_SPEF=``, by default ``build/cst_cluster/8_eco.v`` and
       ``.spef``; ``FLAT_TILE_NETLIST=`` and ``FLAT_TILE_SPEF=``, by default
       ``build/cst_tile/11_eco.v`` and ``.spef``)
     - worst slacks other than at the joints, which are printed only; the
       shift mode; hold at SS and setup at FF through the tile pins; port
       paths in the comparison
   * - clock figures (``CLOCK``)
     - Insertion and skew of ``clk`` over every edge-triggered register at
       SS and at FF: the tile alone within 350 and 80 ps, the cluster flat,
       the tiles' registers included, within 595 and 100 ps.
     - ``make clock-figures-tile``, ``make clock-figures-cluster`` (the same
       variables)
     - latches and ``pclk``; clock slew; skew between particular registers
   * - view read-back (``READBACK``)
     - The cluster's LEF and Liberty view of each corner, SS, TT and FF,
       loaded beside the kit's cells and timed in a wrapper that
       instantiates the cluster once: every pin in LEF, Liberty and
       wrapper with the same direction and width, every LEF pin on its
       layer's tracks, every arc class that the view's constraints ask for
       (setup and hold on inputs, clock-to-output on outputs, on their
       clock), and no unconstrained endpoint.
     - ``make view-readback`` (``READBACK_VIEWS=``, by default
       ``build/cst_cluster/views``)
     - timing values, which flat timing judges for the tile only; the GDS,
       netlist and SPEF views; mode shift
   * - late core release (``BENCH``)
     - The cluster bench's ``sources`` test on RTL, built with
       ``LATE_CORE_RELEASE``: ``u_core_reset``'s first stage is held low one
       edge longer while a source beat waits with ``src_valid`` high;
       ``src_ready`` must stay low while the core logic is in reset, and the
       beat that it takes must be in the next step's frame.
     - ``make r15-late-release``, ``make grade-late-release``;
       ``make r15-late-release-probe`` runs it on release 1.4's RTL, where it
       must fail with the beat missing
     - netlists; a release of the synchronizers by more than one edge apart;
       metastability itself

Reset check
-----------

The benches ``checks/xcheck_tile.sv`` and ``checks/xcheck_cluster.sv`` hold
the resets low for four cycles (of ``pclk`` in the cluster) with the clocks
running, the valids, ``apb_psel``, ``apb_penable`` and ``scan_en`` at 0 and
every other input X, and then release them. Cycle 1 is the cycle after the
first rising edge at which the reset is high at the pin. A failure names the
first output that is unknown and its cycle:

.. code-block:: text

   XCHECK FAIL e_line_out_valid is x in cycle 1 after reset

RTL runs take the kit's model of the clock gate cell. Netlists run with all
the kit's cell models and without timing, from copies in which every LVT and
SLVT cell is renamed to its RVT twin, since the kit has models of RVT cells
only. The cluster netlist runs with a tile netlist in place of the black box.

SLVT share
----------

``checks/slvt_share.py`` counts the instances under the top of a netlist,
each module as often as it is instantiated, or the components of a DEF. Cell
names ending in ``_ASAP7_75t_SL`` are SLVT, ``_L`` LVT and ``_R`` RVT. Fill
(``FILLER*``), tap (``TAPCELL*``) and decap (``DECAP*``) cells are left out of
the count, and so are instances of anything that is neither a module of the
netlist nor a kit cell, such as the tiles in the cluster netlist; they are
listed. The check fails when no standard cell is recognised.

Scan shift
----------

``checks/scan_chains.py`` traces each chain through the netlist from
``w_scan_in[i]``, from each scan flop's ``QN`` to the next ``SI``, through
buffers, inverters and latches, to ``e_scan_out[i]``. A chain that ends, forks,
meets a flop twice or comes out at another port fails. The number of scan
flops gives the chain's length and, with the inverters, its polarity; both go
to the bench ``checks/scan_shift_tile.sv``. The bench holds ``scan_en`` at 1,
which also turns on the test enable of the clock gate, leaves every
functional input X, and shifts a different pseudo-random sequence into each
chain for twice the longest chain and 64 more cycles. The first known bit must
come out after exactly as many cycles as the chain has flops, and every bit
after it must match. The bench samples in the low phase of the clock, when
the lockup latches are transparent.

The trace also counts every flip-flop of the netlist. Flops that are meant to
stay off the chains are listed in ``SCAN_UNCHAINED`` in ``checks/checks.mk``
as glob patterns of instance paths, with ``?`` for the brackets of an index
and ``$$`` for a dollar sign. The list is empty: every flop of the tile is on
a chain.

The cluster's check reads the cluster netlist together with the routed tile
netlist of the tile's views, against which the cluster's layout was built,
and traces all ten chains: chains 0 to 7 each pass one chain of the eight
tiles of a row, lockup latches included, and chains 8 (``clk``) and 9
(``pclk``) pass the flops of the strips. Its bench,
``checks/scan_shift_cluster.sv``, drives them as the tile's bench does, chains
0 to 8 on ``clk`` and chain 9 on ``pclk``, each for twice the longest chain on
its clock and 64 more cycles. The ten flops of the reset synchronizers have an
asynchronous reset and no scan twin, so ``SCAN_CLUSTER_UNCHAINED`` lists them.

Thread counts and seed of the simulator are ``CHECK_THREADS`` (4) and
``CHECK_SEED`` (1); a run that takes longer than ``CHECK_TIMEOUT`` seconds
(900) fails.

Flat timing
-----------

``checks/flat_timing.tcl`` runs in OpenSTA, one corner a session on
``THREADS`` threads, since the flat cluster holds over 450,000 cells; the
targets are defined in ``checks/flat.mk``. Each corner runs at two levels. The
model level reads the cluster netlist with the tile as a macro of its timing
view of the corner (``cst_tile_SS.lib``, ``cst_tile_TT.lib`` or
``cst_tile_FF.lib`` in ``FLAT_TILE_VIEWS``) and the cluster's parasitics. The
flat level reads the tile netlist as well, links the cluster flat and
annotates each of the 16 instances with the tile's parasitics. Both read the
kit's cells of the corner and ``constraints/cst_cluster.sdc`` in mode
``func`` with the tree built, so clocks are propagated. The views are compared
with the latest routed tile, so a view that was not rewritten after a tile
run shows up as a difference.

The corners are those at which the tile's views are written:

======  ================  =============  =====================
corner  ``FLAT_CORNERS``  conditions     compared at tile pins
======  ================  =============  =====================
SS      ``slow``          0.63 V, 100 C  setup
TT      ``typical``       0.70 V, 25 C   setup and hold
FF      ``fast``          0.77 V, 0 C    hold
======  ================  =============  =====================

Each corner takes the kit's libraries of that corner for every threshold
flavour in the netlists. The layouts are extracted once, with the kit's one set
of extraction rules, so the views and both levels read the same parasitics at
every corner.

Each level prints the register from which the port budgets count, the worst
setup and hold slack over all paths and through any tile pin, and the worst
setup and hold through each joint. An abutted joint is taken through the east
pins of its western tile, a row end through the west pins of column 0 or the
east pins of column 7, each in both directions. The flat level fails on a
negative hold slack at any joint.

For the comparison both levels then leave out the paths from and to the
cluster's ports, since the port budgets count from the register nearest the
mean clock arrival and only the flat level sees the tiles' registers. Clock
reconvergence pessimism removal stays on, as in sign-off, and each tile pin
takes the slack of its worst path, because the slack that OpenSTA keeps at a
pin can take its pessimism removal from another path and read better. One
search through each pin class of all 16 tiles (the port name without its
index) gives the worst path to each endpoint, and the path belongs to the tile
pin whose net it crosses; a pin that shares an endpoint with another of its
class gets a search of its own. For each check compared at the corner the
report lists each pin class with its worst slack at both levels, its largest
difference, flat less model, and the margin left of the limit. The flat level
fails when a difference exceeds ``BOUNDARY_LIMIT`` (10 ps) or a pin is timed
at one level only. The line names every check that failed:

.. code-block:: text

   FLAT FAIL flat_slow: boundary setup slack differs from the model by +10.6 ps at u_tile_r1_c5/e_scan_out[0]
   FLAT FAIL flat_typical: boundary setup slack differs from the model by +25.5 ps at u_tile_r1_c7/e_res_data[30]; boundary hold slack differs from the model by -22.3 ps at u_tile_r1_c7/e_res_data[30]

A level that cannot run fails as well: a missing input, a netlist that does
not link, an instance ``u_tile_rR_cC`` that is missing or not of the view
asked for, a driven net without parasitics (unused inputs and unconnected
adder outputs aside), a joint or a scope without a path, or no pin timed at
both levels. The reports, logs and pin tables are written to ``FLAT_DIR``
(``build/checks/flat_timing``), with every compared pin and check in
``boundary_slow.txt``, ``boundary_typical.txt`` and ``boundary_fast.txt``. A
model session takes about a minute; a flat one about 15 minutes and 9 GB,
most of it in the search for the port budgets' reference register over every
register of the cluster, and 2.5 to 4 minutes in the searches by pin class.
At TT the pin classes are searched once for setup and once for hold, which
adds about a minute.

Clock figures
-------------

``checks/clock_figures.tcl`` reads the tile's routed netlist and parasitics
alone with ``constraints/cst_tile.sdc``, or the cluster flat as the flat
timing check does, at SS and at FF in sessions of their own. For every
edge-triggered register of ``clk`` it takes the arrival of the rising clock
at the clock pin, midway between early and late, counted from the clock's
edge at the port with the constraints' driving cell, as the layout's clock
reports count it. It prints the count, least, mean and greatest arrival and
the skew between them, and in the cluster also for the tiles' registers, found
by instance path, and for the cluster's own. The cluster's report also gives
the registers of ``pclk``, whose mean arrival the APB budgets count from; it
fails when no register is found on ``pclk``. Insertion is judged at the latest
register, so that every register is reached within the target. A missed
target is printed with the amount and ends in ``CLOCK FAIL``:

.. code-block:: text

   CLOCK FAIL cluster_slow: insertion missed by 93.1 ps, skew missed by 45.5 ps

The targets are ``TILE_CLOCK_INSERTION`` and ``TILE_CLOCK_SKEW`` (350 and
80 ps), ``CLUSTER_CLOCK_INSERTION`` and ``CLUSTER_CLOCK_SKEW`` (595 and
100 ps). The cluster's two corners run at once, about 13 minutes and 4 GB
each. The reports and logs go to ``CLOCK_DIR``
(``build/checks/clock_figures``). A run fails in the same way as the flat
timing check when it cannot run, and when a register has no clock arrival.

View read-back
--------------

``checks/view_readback.tcl`` reads the cluster's views as chip integration
would, one corner a session in OpenSTA: the kit's cells of the corner, the
Liberty view, the LEF abstract, the kit's routing tracks and the constraints
written beside the views (``cst_cluster.sdc``). It links
``tests/cases/cst_cluster_wrapper.v``, which instantiates ``cst_cluster``
once as ``u_cluster`` with every port on a wrapper port of the same name, and
times it with ``tests/cases/cst_cluster_wrapper.sdc``: propagated clocks on
``clk`` (1111 ps) and ``pclk`` (10000 ps), BUFx4 drivers, 10 fF loads and
every port delay at 0. The wrapper is written from the SS view's pin list by
``make view-wrapper`` and committed. The arc classes expected of each pin
come from the view's constraints: setup and hold against the clock of its
input delay, hold left out where a false path cuts it, and clock-to-output on
the clock of its output delay; ``scan_en`` is held by case analysis, and the
APB inputs that the sign-off configuration lists as unread must have no arc.
Each session ends in ``READBACK PASS`` or ``READBACK FAIL`` with the first
mismatches:

.. code-block:: text

   READBACK FAIL readback_SS: 1 pin mismatches, first: Liberty pin src_valid has no LEF pin

A missing view, a LEF or SDC line that the check cannot read, a warning or
error of the timer, a crash and a time-out (``READBACK_TIMEOUT``, 600 s) fail
as well. The reports go to ``READBACK_DIR``
(``build/checks/view_readback``). ``make handoff`` builds release 1.0's
levels and the ECO's on them, and gathers release 1.1's views with a manifest
in ``build/handoff`` (Integration notes).

Cluster Liberty against flat timing
-----------------------------------

``make cluster-liberty-check`` (``checks/cluster_liberty.tcl``) compares
the cluster's Liberty views with flat timing of the cluster, port by port, at
SS, TT and FF, in two OpenSTA sessions a corner. The view level times the
read-back wrapper on the view with the cluster's 5% derates; the flat level
times the cluster's and every tile's netlist and parasitics with the
cluster's constraints of mode func and the wrapper's drivers, loads and port
delays. Each port's worst setup and hold slack is compared, and the check
fails on a port that differs by more than ``LIBERTY_LIMIT`` (10 ps), on a
check that is timed at one level only, on a class with no port, on an
unreadable line and on a timer that stops. The inputs are
``LIBERTY_TILE_VIEWS``, ``LIBERTY_CLUSTER`` and ``LIBERTY_DIR``, so that
release 1.1's cluster is checked in the same way. The derates of the view
level are taken from the cluster's constraints line by line; a file that
sources another beside it, as the 1 GHz grade's constraints source release
1.1's, is followed into it, and the check fails when it finds no derate. Since
release 1.2.1 it is one of release 1.1's own checks (``make own-checks-eco``)
and of the 1 GHz grade's, whose views both move the setup arcs of ``rst_n``
and ``presetn`` by the clock latency of the registers each reaches
(``bounded_reset_inputs`` in ``flow/cluster/settings_eco1.tcl`` and
``flow/cluster/settings_1ghz.tcl``). It is not one of release 1.0's: release
1.0's views credit the reset inputs with that latency and fail it on them,
as release 1.1's did before release 1.2.1 (Integration notes, sections Views
and Open items).

The 1 GHz grade
---------------

``make own-checks-grade`` runs the checks above on the grade's routed
layouts in ``build/checks_1ghz``, with the grade's constraints and the
read-back wrapper ``tests/cases/cst_cluster_wrapper_1ghz.sdc`` (``clk`` at
1000 ps). The tile's clock figures judge its latest register at SS against
291 ps (``GRADE_TILE_LATEST``), the limit that the cluster's insertion leaves
it (Clocks, resets and timing budgets, section The 1 GHz grade), and its skew
against 80 ps. The grade's views write the setup arcs of ``rst_n`` and
``presetn`` moved by the clock latency of the registers each reaches, so the
cluster Liberty check is one of the grade's checks. Two more checks belong to
the grade alone.

``checks/compare_pins.py`` compares a grade's LEF with release 1.1's at each
level (``make grade-pins-tile``, ``make grade-pins-cluster``): the macro's
name, size and origin, and every pin's name, direction, use, layers and
shapes, in the order written, with the supply pins' layers. It exits 0 when
all are equal, 1 on a difference, naming each differing pin with both
values, and 2 when it cannot read a file or finds a pin without a shape.
``make grade-pin-probes`` writes bad copies of release 1.1's tile LEF with
``tests/cases/pins_moved.py`` and requires the comparison to fail on each:

.. code-block:: text

   probe pin_moved_one_track: exit 1 as expected, PINS FAIL cst_tile: differences in pin shapes
   probe pin_on_other_layer: exit 1 as expected, PINS FAIL cst_tile: differences in pin shapes
   probe pins_swapped: exit 1 as expected, PINS FAIL cst_tile: differences in pin order

``make grade-tile-check-floorplan`` holds the grade tile's placed DEF to the
floorplan and scan targets, as ``make tile-check-floorplan`` does the
release's.

Spare cells
-----------

``make own-checks-spare`` runs the checks above on release 1.3's routed
layouts in ``build/checks_spare``, with release 1.1's constraints and the
read-back wrapper of release 1.1. The tile's clock figures judge its latest
register at SS against 291 ps, as the 1 GHz grade's do, the pin comparison
holds both levels' LEF to release 1.1's, and the cluster's scan shift lists
the spares' reset pairs as unchained. The own checks add the spare items of
the floorplan check, the dont_touch check, the spare maps and the probes of
the two checks, whose targets are defined in ``checks/spare.mk``. ``make
spare-tile-equivalence`` proves the stitched tile with its spares equivalent
to release 1.1's RTL.

``scripts/check_floorplan.py`` holds the spare items when the settings plan
spare cells. ``--over`` names the settings that are sourced over the level's
own, here ``flow/tile/settings_spare.tcl`` or
``flow/cluster/settings_spare.tcl``. ``--level cluster`` reads the cluster's
settings and judges the cluster's chains and spare items alone, with the
tiles outlined from the abstract that ``--tile-lef`` names. With ``--eco`` the
items run on a routed layout as the ECO's floorplan check does, with
utilization quoted from the placed layout and the chains followed through
buffers, inverters and clock inverters. The spare items are these
(``scripts/spare_items.py``):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - judges
   * - spare groups
     - Every planned group is present with its planned functions and masters
       and no other, and every spare cell is named
       ``spare_<group>_<function>``. In the cluster each strip's groups also
       hold the scan flip-flops and the reset pair where the settings plan
       them.
   * - spare places
     - In the tile each group's centre, the middle of its cells, lies in its
       own cell of the 4 x 8 grid. In the cluster each group lies in its
       strip, in order along it.
   * - spare distance
     - The largest Manhattan distance from a site, the tiles' sites left out
       in the cluster, to the nearest group's centre is within
       ``spare_max_distance`` (15 um).
   * - spare inputs
     - Every gate input is on its group's tie of the planned level. A
       flip-flop's D is on the low tie, a reset pair's SETN and RESETN on the
       high tie, and SE and CLK hang from ``scan_en`` and the group's clock
       port through buffers only.
   * - spare outputs, spare ties
     - Every gate and reset flip-flop output is connected to nothing, and
       every tie drives pins of spares only.
   * - spare chains
     - Every spare scan flip-flop is on a chain of its own clock, and each
       chain holds an even number of them, and some where its clock has
       spares.
   * - spare status
     - Every spare cell is fixed. The line that follows says that dont_touch
       is not judged, since a DEF does not hold it.

Utilization is judged on the tile's placed DEF, within 57 to 63% as before,
and quoted from it on the routed one. The cluster's strip guides are quoted
and not judged, since the settings give them no band.

========================================  ================================================
command                                   layout
========================================  ================================================
``make spare-tile-check-floorplan``       ``build/cst_tile_spare/6_place.def``
``make spare-tile-check-routed``          ``11_eco.def``, utilization from ``6_place.def``
``make spare-cluster-check-floorplan``    ``build/cst_cluster_spare/3_place.def``
``make spare-cluster-check-routed``       ``8_eco.def``, utilization from ``3_place.def``
========================================  ================================================

The targets only read the layouts, so a level that has not been built fails
and is not built.

``checks/spare_dont_touch.tcl`` (``make spare-tile-dont-touch``, ``make
spare-cluster-dont-touch``) reads the routed database in the router, since a
DEF does not carry dont_touch. Every spare gate and tie and every net on a
gate's inputs must carry it, and no spare flip-flop may. The check prints
``SPARE PASS`` or ``SPARE FAIL`` and fails on a database without a spare
cell. ``scripts/spare_map.py`` (``make spare-map-tile``, ``make
spare-map-cluster``) writes each level's spare map from its routed DEF
(Integration notes, section Release 1.3). It fails on a spare cell off the
naming pattern or of a function that the settings do not give, on a master
that no LEF of the kit defines and on a DEF without a spare cell.

``make spare-check-probes`` requires the floorplan check to fail on release
1.1's routed tile and cluster on the spare items alone, with every other item
ok, and on each of nine bad copies of the placed spare tile for its own item.
``tests/cases/spare_bad_layouts.py`` writes the copies into
``build/spare_probes``, each changing group ``g05`` but the last:

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - input
     - change from the spare tile
     - fails on
   * - ``group_missing_xor2``
     - ``spare_g05_xor2`` removed
     - spare groups
   * - ``master_changed``
     - ``spare_g05_xor2`` made an ``XOR2x1``
     - spare groups
   * - ``input_on_logic_net``
     - input A of ``spare_g05_nand2a`` on the net of a flop's D
     - spare inputs
   * - ``output_to_logic_pin``
     - the output of ``spare_g05_inva`` drives a flop's D
     - spare outputs
   * - ``tie_to_logic_pin``
     - a flop's D on the low tie of ``g05``
     - spare ties
   * - ``flop_off_chain``
     - ``spare_g05_sdff`` taken off its chain
     - spare chains
   * - ``spare_flops_traded``
     - a spare flip-flop of chain 0 traded with a flop of chain 1, leaving
       7 and 9 spares
     - spare chain 0 and spare chain 1
   * - ``spare_placed``
     - ``spare_g05_xor2`` placed, not fixed
     - spare status
   * - ``group_moved``
     - group ``g00`` moved 4.32 um up and right, away from the corner
     - spare distance

``make spare-dont-touch-probe`` requires the dont_touch check to fail on
release 1.1's routed tile, which holds no spare, and on a copy of the spare
tile with dont_touch cleared on ``spare_g05_xor2``
(``tests/cases/spare_dont_touch_cleared.tcl``), naming that gate:

.. code-block:: text

   FAIL: spare_g05_xor2 lacks dont_touch

ECO checks
----------

Release 1.1 changes the tile by an ECO on release 1.0's routed database,
while the cluster keeps the layout and clock tree that were balanced on
release 1.0's tile. Three checks hold the ECO tile to what the cluster relies
on. Each compares two layout folders, ``COMPARE_RELEASE`` (by default
``build/cst_tile``) and ``COMPARE_ECO`` (by default ``build/eco1/tile``), each
holding ``11_eco.odb``, ``.def``, ``.spef`` and ``.v`` and the views in
``views/``. ``make eco-tile-checks`` runs all three and fails if any of them
fails. The targets are defined in ``checks/eco.mk``, and the results go to
``COMPARE_DIR`` (``build/eco1/compare``).

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - check
     - judges
     - command
     - does not judge
   * - view comparison (``VIEWS``)
     - The LEF view identical to release 1.0's: outline, every pin with its
       direction, use, layer and shapes, in the same order, and the
       obstructions of each layer. The Liberty views at SS, TT and FF: the
       same pins, buses and arcs, every timing table within 1 ps and every
       pin capacitance within 0.1 fF of release 1.0's.
     - ``make eco-compare-views``
     - the cell area, which is printed; the GDS, netlist, SPEF and SDC
       views
   * - port latency (``LATENCY``)
     - The same port registers as release 1.0, and the clock arrival at
       each of them within 1 ps of release 1.0's, at SS and at FF.
     - ``make eco-port-latency``
     - registers that no port reaches; skew among the other registers,
       which the clock figures check judges
   * - floorplan of the ECO
     - Outline, pins on their edges, layers and partners, routing layers,
       and chains that end in a lockup latch, on the routed DEF.
     - ``make eco-check-floorplan``
     - utilization, which is quoted from release 1.0's placed DEF;
       placement guides and keep-outs

View comparison
~~~~~~~~~~~~~~~

``checks/eco_views.py`` reads ``cst_tile.lef`` and ``cst_tile_SS.lib``,
``_TT.lib`` and ``_FF.lib`` of both folders with parsers of its own. In the
LEF, the units, the macro's class, origin, size and symmetry, every pin's
attributes and shapes, compared in database units, and the order of the pins
must be identical, and so must the set of obstruction shapes on each layer.

In each Liberty view a pin or bus is known by its name and an arc by its pin
and all of its attributes (related pin, timing type, sense and
``sdf_cond``). The views give each output two clock-to-output arcs, of which
the one with an ``sdf_cond`` holds the early times. Every pin and arc must be
present in both views. Every value of every table of an arc must differ by at
most ``COMPARE_TIME_BOUND`` (1 ps): delays, transitions, setup and hold,
``min_pulse_width``, ``minimum_period`` and the ``min_clock_tree_path`` and
``max_clock_tree_path`` of ``clk``, which carry the tile's clock latency. A
table whose index points have moved is compared at the points of both
tables, with the other table interpolated linearly as the timer does.
``max_transition`` is held to the same bound. The pin capacitances
(``capacitance``, its rise and fall values and ranges, and
``max_capacitance``) must differ by at most ``COMPARE_CAP_BOUND`` (0.1 fF),
which changes the delay of a driver of up to 10 kOhm in the cluster by at
most 1 ps. Every other attribute must be equal. The check prints the largest
timing and capacitance difference of each corner with the arc or pin it is
on:

.. code-block:: text

   SS: largest timing difference 2.000 ps on e_res_valid from clk rising_edge (early) cell_rise at (0, 4.2942)
   FAIL: SS: e_res_valid from clk rising_edge (early) cell_rise at (0, 4.2942) differs by 2.000 ps, over 1 ps

A missing view, a statement that the parsers do not read, a table whose
values do not match its indices and a template that is not defined fail the
check.

Port latency
~~~~~~~~~~~~

``checks/port_latency.tcl`` runs in the router, which reads the layout
database, one layout and one corner a session, SS and FF, as the timing views
are written. It reads the kit's cells of the corner in the threshold flavours
that ``11_eco.v`` names, ``11_eco.odb`` and its ``11_eco.spef``, and fails
on a driven net without parasitics as the flat timing check does. The
constraints are ``constraints/cst_tile.sdc`` in mode ``func`` with the tree
built and without driving cells, as for the views.

The port registers are the flip-flops and latches that an input port other
than ``clk`` reaches, or that reach an output port, through combinational
cells only. The walk follows the arcs that the timer uses, so ``scan_en``,
which case analysis holds at 0, reaches none. For each port register the
session writes the early and late arrival of the rising and the falling
clock edge at its clock pin to ``COMPARE_DIR/latency/release_SS.tsv`` (and
``eco_SS``, ``release_FF``, ``eco_FF``). The falling edge is the one that the
lockup latches at ``e_scan_out`` open on.

``checks/eco_latency.py`` then requires the same port registers in both
tables, each on the same side (input, output or both) and clock pin, and each
of its four arrivals within ``COMPARE_TIME_BOUND`` (1 ps) of release 1.0's.
It prints the largest change and the register it is at:

.. code-block:: text

   SS: largest change 19.139 ps at u_ports/west_data_q[18]$_DFF_P_/CLK late_rise, 243.944 to 263.083 ps
   LATENCY FAIL SS: 11 misses

Release 1.0 has 467 port registers, 232 on inputs, 229 on outputs and 6 on
both (``make eco-port-latency COMPARE_ECO=build/cst_tile``). A missing input,
a register without a clock arrival, a port that reaches a cell that is no
register, and a table line that cannot be read fail the check.

Floorplan of the ECO
~~~~~~~~~~~~~~~~~~~~

``scripts/check_floorplan.py --eco RELEASE_PLACED_DEF DEF`` runs the items of
the floorplan check that an ECO keeps on the routed DEF: the outline, the
pins, the routing layers, which in a routed DEF include every wire, and the
scan chains. On a routed layout the chains are traced through buffers and
inverters, since timing repair and the port buffers put them on the chains,
and a lockup latch of any drive strength ends a chain. Utilization, cells of
unknown masters, unplaced cells, placement guides and keep-outs are not
judged. The routed tile holds more cells than the placed one (64.2% against
61.5% in release 1.0, ``make eco-check-floorplan
COMPARE_ECO=build/cst_tile``), so the utilization that the 60% target holds
is quoted from release 1.0's placed DEF, with the routed DEF's own figure
beside it. Without ``--eco`` the check is unchanged.

Bad inputs
~~~~~~~~~~

``make eco-check-probes`` requires each check to fail on bad inputs, with the
reason named, and to pass on release 1.0 against itself and on a view arc
moved by less than the bound. ``tests/cases/eco_bad_inputs.py`` writes the
bad inputs from release 1.0's views, latency table and routed DEF, and
``tests/cases/eco_bad_layout.tcl`` writes a copy of the routed database in
the router, all into ``COMPARE_DIR/probes``.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - input
     - change from release 1.0
     - expected
   * - ``release_itself``
     - none, ``make eco-tile-checks`` with both folders release 1.0's
     - pass
   * - ``views_arc_half_ps``
     - one delay of an arc at SS later by 0.5 ps
     - pass
   * - ``views_arc_2ps``
     - the same delay later by 2 ps
     - fail
   * - ``views_clock_tree_2ps``
     - one value of ``min_clock_tree_path`` at FF later by 2 ps
     - fail
   * - ``views_arc_missing``
     - the hold arc of ``w_step_valid`` removed at SS
     - fail
   * - ``views_liberty_pin_removed``
     - ``w_cfg_data[3]`` removed from the FF view
     - fail
   * - ``views_capacitance_0p2ff``
     - ``w_step_valid``'s capacitance larger by 0.2 fF at TT
     - fail
   * - ``views_liberty_truncated``
     - the SS view cut in half
     - fail
   * - ``views_lef_pin_removed``
     - ``w_cfg_data[3]`` removed from the LEF view
     - fail
   * - ``views_lef_pin_moved``
     - ``e_res_valid``'s shape moved up by one track (48 nm)
     - fail
   * - ``views_missing``
     - a views folder that does not exist
     - fail
   * - ``latency_register_2ps``
     - one port register's late rising arrival later by 2 ps in the table
     - fail
   * - ``latency_register_removed``
     - one port register left out of the table
     - fail
   * - ``latency_clock_buffer``
     - the leaf clock buffer of ``u_ports/west_data_q[11]`` resized from
       BUFx6f to BUFx2 in the database
     - fail
   * - ``latency_no_parasitics``
     - the layout without its SPEF
     - fail
   * - ``floorplan_pin_on_m3``
     - ``w_cfg_data[3]`` on M3 in the routed DEF
     - fail
   * - ``floorplan_chain_cut``
     - the first scan input of chain 0 cut from its net
     - fail

ECO 2
-----

Release 1.4 changes release 1.3's routed tile and cluster in metal only, so
its own checks hold both ECO layouts to release 1.3's. ``make own-checks-eco2``
runs them in ``build/eco2/checks`` with release 1.1's constraints and
read-back wrapper. Each ECO flow writes a list of the spares that it used
(``build/eco2/tile/used_spares.txt`` and ``build/eco2/cluster/used_spares.txt``,
one instance a line, ``#`` lines being comments), and the floorplan and
dont_touch checks take that list. The targets are defined in
``checks/eco2.mk``. The set runs after release 1.3's own checks, whose clock
figures it compares against.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - check
     - judges
     - command
   * - floorplan with used spares
     - The items that an ECO keeps on the routed DEF, and the spare items
       with the used spares of the list, described below.
     - ``make eco2-tile-check-floorplan``,
       ``make eco2-cluster-check-floorplan``
   * - dont_touch with used spares (``SPARE``)
     - As for release 1.3, except that a used spare and the tie nets of its
       group may lack dont_touch, and that every listed spare must drive a
       load.
     - ``make eco2-tile-dont-touch``, ``make eco2-cluster-dont-touch``
   * - spare maps (``SPARE``)
     - Each spare of the ECO layout keeps release 1.3's row of the spare map,
       its place and orientation included. Only a used spare's pins may be
       on other nets, and the map that the ECO flow writes marks exactly the
       spares of the list in its ``used`` column.
     - ``make eco2-spare-map-tile``, ``make eco2-spare-map-cluster``
   * - pins and outline (``PINS``)
     - ``checks/compare_pins.py`` on each level's LEF against release 1.3's.
     - ``make eco2-pins-tile``, ``make eco2-pins-cluster``
   * - chain lengths (``CHAINS``)
     - The chains that the scan shift check traces, with their lengths,
       latches and polarity and the count of flops, equal to those traced in
       release 1.3's netlists at both levels.
     - ``make eco2-chain-lengths``
   * - tile views (``VIEWS``)
     - ``checks/eco_views.py`` on the tile's LEF and Liberty views against
       release 1.3's, with the arcs of the pins in ``ECO2_VIEW_CHANGES``
       allowed to move by more than 1 ps.
     - ``make eco2-compare-views``
   * - port latency (``LATENCY``)
     - ``make eco-port-latency`` with release 1.3's tile as the release.
     - ``make eco2-port-latency``
   * - register latency (``LATENCY``)
     - The clock arrival at every register of each level, early and late,
       of both edges, within 1 ps of release 1.3's, at SS and FF.
     - ``make eco2-register-latency``
   * - clock figures (``CLOCK``)
     - The clock figures check's counts, least, mean and latest arrival and
       skew of every group within 1 ps of release 1.3's reports in
       ``build/checks_spare``. The tile's latest register is also held to
       291 ps at SS by the clock figures check itself.
     - ``make eco2-clock-compare``
   * - masks (``MASKS``)
     - The GDS of each level against release 1.3's: the base layers and
       every layer above M4 and V3 equal. The layers of M1 to M4 and V0 to
       V3 that differ are listed for the hand-off.
     - ``make eco2-masks``

The reset X checks, the scan shift, the SLVT share, the clock figures, flat
timing, the view read-back and the cluster Liberty check run on the ECO
layouts as for release 1.3. Flat timing compares the tile's Liberty views
with flat timing at SS (setup) and FF (hold) only, so the TT view is not
compared. The cluster's views are judged against flat timing by the cluster
Liberty check and are not compared with release 1.3's views.

Used spares
~~~~~~~~~~~

``scripts/check_floorplan.py --used FILE`` judges each spare of the list as
used and every other spare as before. A used spare must be named by the
pattern of a planned group and function with its planned master, be fixed
at release 1.3's place and orientation (taken from the placed DEF given with
``--eco``), drive at least one other pin from its output, and have each
input on a net that something drives or on a tie net of its own group. A
used spare is left out of the spare inputs and spare outputs items. A tie of
a used spare's group may also drive pins of the logic, since the change ties
a released gate's input from it, and each such pin is printed. Each used
spare adds a line:

.. code-block:: text

   used: spare_g26_or2 Y on eco2_consume_command, which reaches 1 pin
   ok: spare used: 1 spares of build/eco2/tile/used_spares.txt in place, of their planned functions, each output driving a load and each input on a driven net or its group's ties

A list that cannot be read fails, and so does a listed name that is no spare
of the layout or is listed twice. A list without a name passes with the line
``used: FILE names no spare``, as the cluster's does, since its change
rewires released gates only. Without ``--used`` the output is unchanged: the
check gives the same output as before on release 1.3's placed and routed
layouts of both levels, and on the inputs of ``make spare-check-probes``.

``checks/spare_dont_touch.tcl`` takes the same list in ``SPARE_USED``. A
spare's own faults are printed before those of the nets on its pins.
Without the list the output on release 1.3's databases is unchanged.

Bad inputs of ECO 2
~~~~~~~~~~~~~~~~~~~

``make eco2-spare-probes`` requires both checks to fail on a list that leaves
out the first used spare of a level, on the ECO layout, and on a list that
names a spare that release 1.3 leaves unused (``spare_g05_buf``,
``spare_c05_buf``), on release 1.3's layout. Where a level's list names no
spare, a copy of its ECO layout takes ``spare_c05_buf`` into use in front of
a flop's D (``tests/cases/eco2_spare_in_use.py`` for the DEF and
``tests/cases/eco2_spare_in_use.tcl`` for the database, with its dont_touch
and its group's low tie net's lifted). The copy must pass both checks with its
own list before the probe leaves the spare out. The inputs go to
``build/eco2/checks/probes``.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - probe
     - input
     - fails on
   * - ``tile_floorplan_left_out``
     - the ECO tile, its list without ``spare_g26_or2``
     - spare inputs
   * - ``tile_dont_touch_left_out``
     - the same
     - ``spare_g26_or2 lacks dont_touch``
   * - ``tile_floorplan_unused``
     - release 1.3's tile, a list naming ``spare_g05_buf``
     - spare used
   * - ``tile_dont_touch_unused``
     - the same
     - ``spare_g05_buf drives nothing``
   * - ``cluster_floorplan_left_out``
     - the copy of the ECO cluster with ``spare_c05_buf`` in use, a list
       without it
     - spare inputs
   * - ``cluster_dont_touch_left_out``
     - the same
     - ``spare_c05_buf lacks dont_touch``
   * - ``cluster_floorplan_unused``
     - release 1.3's cluster, a list naming ``spare_c05_buf``
     - spare used
   * - ``cluster_dont_touch_unused``
     - the same
     - ``spare_c05_buf drives nothing``

The comparisons of ECO 2 were each seen to fail once on a bad input, by hand
and not in the probe target: the clock figures comparison on a report whose
latest tile register was 1.5 ps later, the register latency on a table with
one arrival moved by 2.5 ps, the chain lengths on release 1.1's tile, the
view comparison on a copy of release 1.3's views with one hold arc of
``w_step_data[93]`` 2 ps later (it passes when that pin is listed in
``ECO2_VIEW_CHANGES``), the spare maps on a list that leaves out the used
spare, and the masks on release 1.1's tile against release 1.0's, whose ECO
added cells:

.. code-block:: text

   MASKS FAIL cst_tile: Active GCut LIG LISD M5 M6 SDT V4 V5 differ, which a metal-only change keeps

Masks
~~~~~

The mask comparison reads both GDS files with KLayout and compares them cell
by cell, the shapes of each layer and the instances, each differing
instance marking the layers of its cell. A layer so found is then compared on
its merged shapes over the whole level, since a via placed on an unchanged
wire marks that wire's layer while its mask stays the same. Layers are named
from the kit's layer properties. The result is written only when the check
passes, to ``build/eco2/checks/masks/cst_tile.txt`` and ``cst_cluster.txt``,
which ``make handoff`` reads. It gathers release 1.4's views into
``build/handoff_eco2`` with both levels' spare maps as the ECO flows mark
them, and the manifest's header gives the chains and, for each level, the
layers of M1 to M4 and V0 to V3 that differ. The cluster's comparison holds the tile cell
merged into its GDS, so its list includes the tile's layers once the cluster
is built on the ECO tile's GDS.

Release 1.5
-----------

Release 1.5's layouts and the 1 GHz grade's new ones take the checks of
release 1.3's and the grade's: ``make own-checks-r15`` runs the floorplan
check with the spare items on the placed and routed layouts of both levels,
dont_touch, the spare maps, both levels' pins and outlines against release
1.3's (``PIN_REFERENCE_TILE_LEF`` and ``PIN_REFERENCE_CLUSTER_LEF``, whose own
checks found them equal to release 1.1's), the stitched tile's equivalence,
the reset X checks, scan shift, the SLVT share, the clock figures with the
tile's latest register against 291 ps, flat timing at SS, TT and FF, view
read-back and the cluster's Liberty check, and the late core release with
its probe. ``make own-checks-grade`` runs the grade's set, with the late core
release at 1.000 ns.

The late core release stands in for a test that the sign-off's benches
cannot hold: the sign-off's design check refuses a bench that reaches inside
the design, and its netlist runs have no ``u_core_reset``. Without the define,
the ``sources`` test prints that the core reset synchronizer releases on its
own edge and runs the rest. The probe failed on release 1.4's RTL with:

.. code-block:: text

   ERROR sources: the beat for tile 11 that src_ready took at E0 + 2, with the core logic in reset up to E0 + 2, is not in the frame of step 0
   probe late_release: failed as expected on release 1.4's RTL

The simulator forces the first stage's register rather than the
synchronizer's reset input, because a force on an instance's input there
also drove the other synchronizers on the same net, so that both released
late and the check passed on release 1.4's RTL.
