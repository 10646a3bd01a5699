Tile sign-off
=============

The tile's whole sign-off, ``signoff run signoff/cst_tile.toml -j 6``, was run
on commit b50341d (run tile_final) on the layout that ``make tile-eco tile-gds
tile-views`` built from that commit, after the floorplan's M6 pin keep-out
was corrected. It took 26 minutes. The run before it (tile_record, the same
layout, with ``--record``) failed only on the pending row of its own record,
which was then removed.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 269 s
   PASS  routing      6 of 6 items passed, 555 s
   PASS  gatesim      24 of 24 items passed, 1381 s
   PASS  drc          3 of 3 items passed, 1481 s
   PASS  ir           2 of 2 items passed, 1489 s
   PASS  mutants      2 of 2 items passed, 1571 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cst_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

=================================  =====================  ===========================
figure                             measured               limit or aim
=================================  =====================  ===========================
setup slack, func, SS              +49.6 ps               >= 0 (1.111 ns, 33 ps)
hold slack, func and shift, FF     +8.4 ps                >= 0 (8 ps)
setup slack, shift, SS             +4.50 ns               >= 0 (10 ns)
clock insertion, SS                261 ps                 350 ps aim
clock skew, SS                     75 ps                  80 ps
port register skew                 44 ps                  55.5 ps (5% of the period)
clock slew, TT                     51 ps                  60 ps
static IR drop, worst rail         0.75%                  1%
router and DRC markers             0                      0
synthesised cells                  24,995                 50,000, planned 25,000
placed cells                       27,651
cell area                          4,172 um2
outline                            57.348 x 114.750 um
aspect                             2.001                  1.98 to 2.02
utilization                        64.0%                  60% at floorplan
power, workload at TT              7.43 mW
line and branch coverage           99.9%, 98.5%           90%
mutants caught                     30 of 30, 19 of 20     26 of 30, 14 of 20
=================================  =====================  ===========================

The insertion stays under the 350 ps aim with no delay added, since the
cluster's tree balances against the latency of the tile's views. The DRC
check ran the flow's deck on 36 of the die's 72 windows and left out 18,767
markers in 13 rules that stock blocks also break, as the sign-off states.
The kit has no antenna rules, so the antenna check does not apply.
