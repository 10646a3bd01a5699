The cluster with the ECO 1 tile
===============================

Release 1.1 keeps the cluster's own layout of release 1.0. ``make
eco-cluster`` copies release 1.0's last stage (``8_eco`` database, DEF,
netlist and SPEF) into ``build/eco1/cluster``, merges the ECO tile's GDS into
it and writes the cluster's views against the ECO tile's timing views, each
Liberty corner in a session of its own. It took 63 s on 6 threads. The
sign-off's frozen check starts from release 1.0's routed cluster, rebuilt as a
database from its DEF by ``make eco-start``, since the sign-off's reader takes
an older database schema than the router writes.

The figures below come from the trial runs on the ECO build of commit
4b82c8c: ``signoff run signoff/cst_cluster_eco1.toml --only
logic,timing,layout,decks`` on 8 threads (42 minutes, 36 of them in DRC,
beside other runs), and the own checks of the ECO on 4 threads, one after
another (the targets that ``make own-checks-eco`` runs, called one by one).
The benches, coverage and mutants of the ECO configuration ran apart, on the
patched copy. The whole ``make signoff`` is recorded in Release 1.1 sign-off
run (``release.rst``): every figure below came out the same there, the
workload power with the faulting workload included (125.68 mW).

Sign-off
--------

.. code-block:: text

   PASS  frozen       24 of 24 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 2517 s
   SIGNOFF PARTIAL cst_cluster_eco1 (not signed off): 22 passed; not applicable: antenna;
     not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The frozen table keeps the ports, netlist, clock tree, placement, pins, pin
order, outline and the wires, vias and fill of M1 to M9, and found no change
(cells added, removed, resized and moved 0, nets rerouted 0).

=============================  ==============  ==============
figure                         release 1.0     ECO 1
=============================  ==============  ==============
setup, func, SS                +121.6 ps       +121.6 ps
hold, func, FF                 +12.7 ps        +12.7 ps
setup, shift, SS               +4.02 ns        +4.02 ns
static drop, VDD               0.68%           0.68%
workload power, TT             125.7 mW        125.7 mW
DRC errors                     0               0
=============================  ==============  ==============

Own checks
----------

=====================================  ============================================
check                                  ECO 1
=====================================  ============================================
views against release 1.0              LEF equal; Liberty within 0.030 ps at SS,
                                       0.020 at TT, 0.035 at FF; pin capacitance
                                       within 0.0007 fF
port registers' clock latency          467 registers, within 0.229 ps at SS and
                                       0.109 ps at FF
floorplan items kept by an ECO         pins, layers, outline, four chains; 61.5%
                                       utilization quoted from release 1.0
clock figures, tile                    SS 286.0 ps, skew 57.6 ps; FF 170.4 ps,
                                       54.2 ps
clock figures, cluster                 SS 522.8 to 589.6 ps, skew 66.8 ps, pclk
                                       mean 279.6 ps; FF 352.3 ps, 59.0 ps
flat timing, tile pins                 within 2.1 ps at SS and 1.5 ps at FF
hold at the joints and row ends, FF    +120.6 ps, +18.9 ps
scan shift                             all ten chains
reset X checks                         tile and cluster netlists
SLVT share                             0% at both levels
view read-back                         SS, TT and FF, 281 pins, 520 endpoints
=====================================  ============================================

The cluster's figures are release 1.0's to the tenth of a picosecond, as the
tile's views differ by less than 0.04 ps. The row-end hold at FF reads
+18.9 ps against release 1.0's +19.0 ps.
