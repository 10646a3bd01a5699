Runs
====

Every run that decided something, in order. Slacks are the worst at SS for
setup and at FF for hold, in ps; a dash means the stage did not reach the
figure. Areas are in um2, taps included and fill left out: ``own`` is the cell
area of the level's own cells, and ``tiles in`` the cluster's placed area with
the sixteen tiles' outlines counted in, as the layout reports it.
Records: ``sizing.rst``, ``tile_layout.rst``, ``tile_signoff.rst``,
``tile_pins.rst``, ``cluster_layout.rst``, ``cluster_route.rst``,
``tile_defined.rst``, ``cluster_signoff.rst``, ``cluster_clock.rst``,
``view_readback.rst``, ``flat_timing.rst``, ``release.rst``,
``cluster_port_timing.rst``, ``cluster_liberty.rst``, ``eco1_tile.rst``,
``eco1_cluster.rst``, ``tile_1ghz.rst``, ``cluster_1ghz.rst``,
``cluster_liberty_eco1.rst``, ``tile_spare.rst``, ``cluster_spare.rst``,
``tile_eco2.rst``, ``cluster_eco2.rst``, ``r15.rst``.

============================  ===============  ======  =====  ======  ========  =====  ======  ========
run                           stage reached    WNS     TNS    hold    overflow  DRC    own     tiles in
============================  ===============  ======  =====  ======  ========  =====  ======  ========
sizing, NODES 6, 7 and 8      synthesis        -51     -1786  --      --        --     3,514   --
tile, first placement         placement        +12.5   0      --      --        --     4,018   --
tile, first route             ECO, GDS         +5.5    0      +8.6    0         0      4,191   --
tile, first sign-off          sign-off         +44.8   0      +8.2    0         0      4,191   --
tile, second netlist          sign-off         +31.1   0      +8.3    0         0      4,186   --
tile, pin keep-out fixed      sign-off PASS    +49.6   0      +8.4    0         0      4,172   --
tile, pins on track           sign-off PASS    +28.3   0      +2.3    0         0      4,183   --
cluster, first placements     placement        -1455   --     --      --        --     --      --
cluster, repeater chains      clock tree       -124    --     +10     83        --     --      107,315
cluster, tile pins on track   trial route      -137    --     +10.5   66        0      --      --
cluster, tile reset stages    clock tree       -68     -806   +10.2   --        --     --      107,381
cluster, no design repair GR  global route     -45.8   --     +12.0   34        --     --      107,492
cluster, branches from root   global route     -43.7   --     +8.3    2,706     --     --      107,404
cluster, branches from taps   global route     +0      0      +6.2    2,327     --     --      107,378
cluster, 28 channel rows      GDS              +0      0      +12.0   4         0      --      107,450
cluster, first sign-off       sign-off         +21.6   0      +9.3    --        --     --      --
cluster, regions dropped      GDS              +23.4   0      +10.2   0         0      --      106,945
tile, RTL without x           sign-off PASS    +36.1   0      +9.7    0         0      4,156   --
cluster, whole sign-off       sign-off PASS    +30.5   0      +10.3   0         0      2,382   106,945
cluster, clock on extracted   no-DRC sign-off  +19.1   0      +11.4   0         --     2,386   106,949
tile, buffers at scan inputs  cluster route    -24.9   -236   +9.2    0         0      --      --
run at a2d924c, tile          sign-off PASS    +36.1   0      +9.7    0         0      4,156   --
run at a2d924c, cluster       sign-off PASS    +19.1   0      +11.4   0         0      2,386   106,949
tile, chains from the north   cluster route    -67.4   -1370  +8.4    0         0      --      --
final run, tile               sign-off PASS    +24.2   0      +8.6    0         0      4,156   --
final run, cluster            sign-off PASS    +121.6  0      +12.7   0         0      2,355   106,918
ECO 1, tile, trial            sign-off, part   +27.1   0      +8.6    0         0      4,157   --
ECO 1, cluster, trial         sign-off, part   +121.6  0      +12.7   0         0      2,355   106,918
release 1.1 run, tile ECO     sign-off PASS    +27.1   0      +8.6    0         0      4,157   --
release 1.1 run, cluster ECO  sign-off PASS    +121.6  0      +12.7   0         0      2,355   106,918
1 GHz tile, RVT clock tree    global route     +18.9   0      +8.1    0         --     4,190   --
1 GHz tile, LVT clock tree    sign-off, part   +36.1   0      +8.2    0         0      4,130   --
1 GHz cluster, first          sign-off, part   +50.4   0      +3.4    0         0      2,322   106,884
1.3 tile, RVT clock tree      ECO, GDS         +18.7   0      +10.8   0         0      4,246   --
1.3 tile, rows slid           floorplan FAIL   +22.7   0      +9.9    0         0      --      --
1.3 tile, rows centred        sign-off PASS    +42.5   0      +10.0   0         0      4,213   --
1.3 cluster                   sign-off PASS    +106.6  0      +6.9    0         0      2,469   107,031
release 1.3 run, tile         sign-off PASS    +42.5   0      +10.0   0         0      4,213   --
release 1.3 run, cluster      sign-off PASS    +106.6  0      +6.9    0         0      2,469   107,031
ECO 2 tile, first mapping     read-back FAIL   --      --     --      --        0      4,213   --
ECO 2 tile                    sign-off PASS    +42.5   0      +10.0   0         0      4,213   --
ECO 2 cluster                 sign-off PASS    +106.6  0      +6.9    0         0      2,469   107,031
1.5 tile, chained adders      clock tree       -1092   --     --      --        --     --      --
1.5 tile                      sign-off PASS    +50.2   0      +8.2    0         0      4,131   --
1.5 cluster, flat stages      scan shift FAIL  --      --     --      0         0      --      --
1.5 cluster                   sign-off PASS    +120.7  0      +9.1    0         0      2,490   107,053
grade 1.5 tile                sign-off PASS    +36.4   0      +4.2    0         0      3,977   --
grade 1.5 cluster             sign-off PASS    +51.6   0      +8.5    0         0      2,316   106,878
============================  ===============  ======  =====  ======  ========  =====  ======  ========

The sizing row gives the synthesis of ``NODES`` = 6 before repair, with ideal
clocks. The tile rows up to the first route are the flow's own figures; the
sign-off rows are the sign-off command's, with extracted parasitics and 5%
derates, setup at SS and hold at FF. Sign-off's DRC deck runs on a part of the
die's windows, 36 of the tile's 72 and 240 of the cluster's 1,200, so a 0 there
counts those windows only. The first sign-off failed ``rtl``
because the RTL had changed after that synthesis, and ``electrical`` on five
unbuffered ports, which the ECO stage then buffered. The cluster rows are the
flow's figures from placement estimates up to the tree, and from global routes
or extraction after it; the overflow of the first two is that of a global route
that was let finish outside the flow. Up to the row with 28 channel rows the
flow's corner report took the first path group's worst path, so a setup
figure of +0 there means no miss in that group only. The rows with buffers at
the scan inputs and with chains from the north give the flow's figures of the
cluster rebuilt on that tile's views, which missed setup on the scan joints.
Neither change was kept alone; the final run's layouts have the chains from
the north with the scan inputs' falling-edge hold budget (``flat_timing.rst``).

The ECO trial rows are sign-offs of the ECO's layouts without the function
group (``eco1_tile.rst``, ``eco1_cluster.rst``); the release 1.1 rows are the
whole sign-offs of ``make signoff`` on a clean checkout of 785d478
(``release.rst``, Release 1.1 sign-off run). The tile's setup reads
2.9 ps better than release 1.0's on the same path, a scan output from its
lockup latch, because the sign-off's port budgets count from the register
nearest the mean clock arrival, which is another register on the ECO layout
(``u_sequencer/issue_state_source[3]``, 2.9 ps later than release 1.0's
``u_ports/cfg_data_q[6]``); every port register's clock moved by less than
0.25 ps.

The 1 GHz rows are the grade's first layouts at a 1.000 ns clock
(``tile_1ghz.rst``, ``cluster_1ghz.rst``). The first tile run met setup at
global route but its latest register at SS was about 30 ps over the 291 ps
that the cluster leaves it, and the LVT clock tree of the second was kept.
Its sign-off passed every check but ``record``. The cluster's sign-off passed
every layout check; two runs of the locked bench fail on their APB pacing at
1 GHz and stand open with what depends on them.

The 1.3 rows are release 1.3's layouts with spare cells (``tile_spare.rst``,
``cluster_spare.rst``). The first two tile rows are the flow's figures after
the ECO stage. The first tile run's latest register at SS was 293.1 ps, over
the 291 ps that the cluster leaves it, and the LVT clock tree of the second
was kept. The second failed the floorplan check on its largest distance from
a site to a spare group, 15.174 um against 15 um, and the third, with each
group's rows centred on its grid point, passed it at 14.283 um and signed
off, as the cluster built on it did.
The release 1.3 rows are the sign-offs of ``make -j3 signoff`` on a clean
clone of commit 5a7b031 (``release.rst``, Release 1.3 sign-off run), which
rebuilt the same layouts.

The ECO 2 rows are release 1.4's metal-only change on release 1.3's routed
layouts (``tile_eco2.rst``, ``cluster_eco2.rst``). The tile's first mapping
moved a sequencer gate's input to a net with wires on M5 and M6, and the
router, extending that net, moved one of its V4 cuts and shortened an M5 wire,
so the read-back stage failed on the upper layers. The second mapping ties
that input high and signed off, with 5 nets rerouted. The cluster's change
needed no spare and rerouted 4 nets. Both sign-offs are the whole runs with
``--record`` on the working tree at 18:37 (tile) and 20:15 (cluster) UTC, in
``build/signoff/cst_tile_eco2`` and ``build/signoff/cst_cluster_eco2``, and
their slacks, power and drop equal release 1.3's to the figure shown.

The 1.5 rows are release 1.5's and the grade's layouts with the two mends
(``r15.rst``). The first tile netlist summed the injection's terms through a
chain of conditional adders, and its layout was stopped at the tree. The first
clusters flattened the new reset stages, whose flops the scan check found on
no chain; synthesis now keeps the module. The sign-offs are whole runs with
``--record`` on the working tree, the tiles' at commit 39ab59e and the
clusters' at commit 9a602dd.
