Release 1.0
===========

Release 1.0 hands the tile ``cst_tile`` and the cluster ``cst_cluster`` to
chip integration. It is the commit that adds this document, whose files build
exactly the layouts of the final ``make signoff`` run of commit e167c48. The
commits between them add only the run's records and documents.

The design is signed off. In that run both levels end in SIGNOFF PASS and
every own check passes, and ``signoff run --release`` passes at both levels
on the same layouts (Final sign-off run). No item is pending.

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

From the final run, sign-off's own figures at SS for setup and FF for hold:

============================  ============================  ============================
figure                        tile                          cluster
============================  ============================  ============================
verdict, plain and release    SIGNOFF PASS, SIGNOFF PASS    SIGNOFF PASS, SIGNOFF PASS
setup, SS                     +24.2 ps                      +121.6 ps
hold, FF                      +8.6 ps                       +12.7 ps
static drop, VDD / VSS        0.78% / 0.65%                 0.68% / 0.63%
workload power, TT            7.47 mW                       125.7 mW
outline                       57.024 x 114.480 um           472.284 x 241.110 um
cells synthesized             24,602                        9,133 own
clock insertion, skew at SS   228.5 to 286.0 ps, 57.6 ps    522.8 to 589.6 ps, 66.8 ps
clock insertion, skew at FF   116.2 to 170.4 ps, 54.2 ps    293.2 to 352.3 ps, 59.0 ps
============================  ============================  ============================

The clock figures come from ``make clock-figures-tile`` and ``make
clock-figures-cluster``, the cluster's over every register, the tiles'
included. Flat timing of the cluster matches the tile's views within 2.1 ps at
SS and 1.5 ps at FF on every tile pin, and at FF the 14 abutted joints hold
at least +120.6 ps and the 4 row ends +19.0 ps.

Rebuilding
----------

From a clean checkout with the tools of the README::

    make signoff THREADS=12 SIGNOFF_FLAGS=--record
    make handoff THREADS=12

The first builds both levels from synthesis to GDS and views, runs both
sign-offs, records their figures in ``runs/signoff.csv`` and runs the own
checks; it took 79 minutes on 12 threads. ``make signoff SIGNOFF_FLAGS=--release``
then judges the same layouts with the release bars against that record. The
second command gathers the views. Each layout runs on the thread count of its
recorded build and repeats bit for bit.

Open
----

- The cluster's own views have not been compared with flat timing.
