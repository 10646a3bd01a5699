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
       parasitics, at SS and at FF: worst setup and hold over all paths and
       across the tiles' edges; setup and hold at each of the 14 abutted
       joints and the 4 row ends, where hold must not be negative; the
       slack through each tile pin within 10 ps of the same through the
       tile's timing view.
     - ``make flat-timing`` (``FLAT_CLUSTER_NETLIST=`` and
       ``FLAT_CLUSTER_SPEF=``, by default ``build/cst_cluster/8_eco.v`` and
       ``.spef``; ``FLAT_TILE_NETLIST=`` and ``FLAT_TILE_SPEF=``, by default
       ``build/cst_tile/11_eco.v`` and ``.spef``)
     - worst slacks other than at the joints, which are printed only; the
       shift mode and the typical corner; port paths in the comparison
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
view of the corner (``cst_tile_SS.lib`` or ``cst_tile_FF.lib`` in
``FLAT_TILE_VIEWS``) and the cluster's parasitics. The flat level reads the
tile netlist as well, links the cluster flat and annotates each of the 16
instances with the tile's parasitics. Both read the kit's cells of the corner
and ``constraints/cst_cluster.sdc`` in mode ``func`` with the tree built, so
clocks are propagated. The views are compared with the latest routed tile, so
a view that was not rewritten after a tile run shows up as a difference.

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
class gets a search of its own. Setup is compared at SS and hold at FF. The
report lists each pin class with its worst slack at both levels, its largest
difference, flat less model, and the margin left of the limit. The flat level
fails when a difference exceeds ``BOUNDARY_LIMIT`` (10 ps) or a pin is timed
at one level only:

.. code-block:: text

   FLAT FAIL flat_slow: boundary setup slack differs from the model by +10.6 ps at u_tile_r1_c5/e_scan_out[0]

A level that cannot run fails as well: a missing input, a netlist that does
not link, an instance ``u_tile_rR_cC`` that is missing or not of the view
asked for, a driven net without parasitics (unused inputs and unconnected
adder outputs aside), a joint or a scope without a path, or no pin timed at
both levels. The reports, logs and pin tables are written to ``FLAT_DIR``
(``build/checks/flat_timing``), with every compared pin in
``boundary_slow.txt`` and ``boundary_fast.txt``. A model session takes about
a minute; a flat one about 15 minutes and 9 GB, most of it in the search for
the port budgets' reference register over every register of the cluster, and
2.5 to 4 minutes in the searches by pin class.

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
by instance path, and for the cluster's own. Insertion is judged at the latest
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
(``build/checks/view_readback``). ``make handoff`` builds both levels and
gathers their views with a manifest in ``build/handoff``
(Integration notes).
