Release 1.0
===========

Release 1.0 hands the tile ``cst_tile`` and the cluster ``cst_cluster`` to
chip integration. It is the commit that adds this document, whose files build
exactly the layouts of the final ``make signoff`` run of commit a2d924c. The
commits between them add only the run's records and documents.

The design is not signed off. Both levels end in SIGNOFF PASS in that run,
and every own check passes but the flat timing check, which finds the tile's
views 10.6 ps off flat timing at the scan pins between tiles, against the
specification's 10 ps. That item stands in ``signoff/pending`` with its cause,
and so ``signoff run --release``, which allows nothing open, was not run.

Contents
--------

- The RTL of both levels, frozen at commit b3465e6, with its testbenches,
  reference model and cases.
- The constraints of modes func and shift, the layout flow of both levels and
  the sign-off configurations.
- The hand-off set that ``make handoff`` builds and gathers in
  ``build/handoff``: for each level the GDS, LEF, netlist, SPEF, SDC of both
  modes and Liberty at SS, TT and FF, listed with stage, commit and sha256 in
  ``MANIFEST.tsv``. The views are built, never committed.
- The integration notes, which give the outline, pins, power, clocks, port
  budgets, resets, scan and views for the team that places the clusters.

Figures
-------

From the final run (Final sign-off run), sign-off's own figures at SS for
setup and FF for hold:

==============================  =======================  ==========================
figure                          tile                     cluster
==============================  =======================  ==========================
verdict                         SIGNOFF PASS              SIGNOFF PASS
setup, SS                       +36.1 ps                +19.1 ps
hold, FF                        +9.7 ps                 +11.4 ps
static drop, VDD / VSS          0.76% / 0.68%                   0.65% / 0.63%
workload power, TT              7.41 mW                124.9 mW
outline                         57.024 x 114.480 um      472.284 x 241.110 um
cells synthesized               24,602                   9,133 own
clock insertion, skew at SS     254 to 289 ps, 35 ps     539.7 to 590.8 ps, 51.1 ps
clock insertion, skew at FF     131.2 to 164.2 ps, 33.0 ps              307.2 to 346.2 ps, 38.9 ps
==============================  =======================  ==========================

The clock figures come from ``make clock-figures-tile`` and ``make
clock-figures-cluster``, the cluster's over every register, the tiles'
included. Flat timing of the cluster matches the tile's views within
8.4 ps on every functional pin at SS and within 3.6 ps at FF, and the 14
joints and 4 row ends hold at least +108.3 ps at the joints and +44.5 ps at the row ends at FF.

Rebuilding
----------

From a clean checkout with the tools of the README::

    make signoff THREADS=12 SIGNOFF_FLAGS=--record
    make handoff THREADS=12

The first builds both levels from synthesis to GDS and views, runs both
sign-offs, records their figures in ``runs/signoff.csv`` and runs the own
checks; it took 69 minutes on 12 threads and exits non-zero, since the flat timing
check fails. The second gathers the views. Each layout runs on the thread
count of its recorded build and repeats bit for bit.

Open
----

- Flat timing against the tile's views: the scan pins ``e_scan_out`` and
  ``w_scan_in`` of chain 0 read 10.6 ps better flat than in the view at SS.
  The view lumps the 18.6 fF of the tile's wire behind ``w_scan_in[0]`` at the
  pin, which the neighbour's port buffer drives 8 ps slower than the wire seen
  flat. Two attempts missed. A port buffer at the pin cost the scan joints
  25 ps of setup, and chains started at their pins drew more hold padding and
  67 ps of setup, because the tile's constraints time ``w_scan_in`` from the
  rising edge while the neighbour's lockup latch drives it after the falling
  edge. Giving the scan inputs that early arrival in the tile's constraints,
  then starting the chains at their pins, was not tried.
- The cluster's own views have not been compared with flat timing.
