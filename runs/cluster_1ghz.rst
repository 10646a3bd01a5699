Cluster of the 1 GHz grade
==========================

``cst_cluster_1ghz`` is release 1.1's cluster synthesized and laid out anew at
a 1.000 ns clock on the views of the 1 GHz tile, with
``make grade-cluster-build`` on 6 threads. The stage scripts are release
1.0's, and ``flow/cluster/settings_1ghz.tcl`` turns on what the design review
asks of the grade's flow (finding G1): the constraints are read again once
parasitics are estimated or extracted, so that the port budgets count from
the register that sign-off takes, and hold repair keeps 20 ps of setup.

.. image:: cst_cluster_1ghz.png
   :width: 320px

Synthesis gave 9,507 cells and 1,737.3 um2 at 1.000 ns, against 9,149 cells
and 1,733.0 um2 for release 1.0's cluster at 900 MHz.

Stages
------

======================  ========  ========  ===========================================
stage                   setup SS  hold FF   port inputs: setup SS, hold FF, hold cells
======================  ========  ========  ===========================================
4 clock tree            +55.5     +5.5      --
5 global route, before  +42.9     -2.0      +42.9, +6.2, 176 on 97 inputs
5 global route          +42.9     +9.4      +42.9, +9.7, 234 on 97 inputs, 3 at most
6 detailed route        +48.7     +7.8      +48.7, +7.8, 234
8 ECO stage             +48.7     +7.8      +48.7, +7.8, 234
sign-off                +50.4     +3.4      +50.4 at ``gate_state[47]``, +3.4 at ``src_data[65]``
======================  ========  ========  ===========================================

Slacks are in ps, the flow's on estimated wires up to global route and on
extracted ones after it, and the sign-off's in the last row. The port inputs
are the 141 gate-state and source inputs. The worst setup path of the
cluster is a port input from global route on, and the setup margin kept the
hold repair from taking more than 0 ps of it: the global-route repair added
58 hold cells on the port inputs and left their worst setup where it was.
The same stage scripts on release 1.0's cluster at 900 MHz, rebuilt in this
session, end with 165 hold cells on 83 of the inputs and +107.7 ps.

The tree is balanced on the 1 GHz tile's views, whose latest register sits at
244.5 ps at SS against release 1.1's 286.0 ps, and its insertion comes out
44 ps under release 1.1's cluster at SS. Global routing ended with no overflow, and the
router's checker found no violation after fill.

Sign-off
--------

``signoff run signoff/cst_cluster_1ghz.toml`` on this layout:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   FAIL  bench        14 of 16 items passed
         fail run/test=workload,case=workload,faults,case_dir=cases: BENCH FAIL,
         after: [220405237] ERROR APB writes of step 18 crossed the next boundary
         fail run/test=stop_config,pclk_ns=3.1: BENCH FAIL,
         after: [26841587] ERROR stop and refused writes crossed a boundary
   FAIL  levels       0 of 1 items passed
         fail cst_tile: build/signoff/grade_tile_try1/report.json says FAIL

Every layout check passed. The ``levels`` item fails because the tile's own
run then lacked its record row, which the release run writes. The two bench
runs fail on the locked cluster bench's pacing, not on the design. The bench
writes a step's command over APB within that step; at 1 GHz with ``pclk``
at 10 ns a step has 18 ``pclk`` periods, and step 18's writes cross the next
boundary. The same compiled bench, run by hand:

======================  ============
``clk``, ``pclk``       workload
======================  ============
1.000 ns, 10.0 ns       BENCH FAIL
1.000 ns, 9.5 ns        BENCH PASS
1.000 ns, 9.0 ns        BENCH PASS
1.111 ns, 10.0 ns       BENCH PASS
1.050 ns, 10.0 ns       BENCH PASS
======================  ============

The benches are release 1.1's and stay as they are while the grade is
closed, so both runs stand open in ``tb/pending`` with what depends on the
workload: coverage, mutants and the netlist simulations of the two runs,
the workload's power, the static drop, and the goals ``bench_step_cycles``
and ``step_time_ns``. The cluster's power and drop at 1 GHz are therefore not
measured.

Release 1.2.1: the grade's bench
--------------------------------

The grade's cluster bench is release 1.1's with ``tb/grade_1ghz.patch``
(Verification, section The 1 GHz grade's bench). The workload's FLAGS clear
of step 18 moves to step 20 at 1 GHz, and ``stop_config`` begins its stop
sequence at phase 3. Before the release run, ``signoff run
signoff/cst_cluster_1ghz.toml -j 10``, with the sources of commit 392fc8d
and the grade's layouts as built from commit 839024e in the working
checkout, passed every check but the record, which had no row yet for the
figures the workload gives:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 250 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  power        4 of 4 items passed, 371 s
   PASS  gatesim      24 of 24 items passed, 409 s
   PASS  mutants      3 of 3 items passed, 518 s
   PASS  ir           2 of 2 items passed, 523 s
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       13 of 14 items passed, 0 s
         fail listed: 3 figures are not in runs/signoff.csv (--record writes them):
         bench_step_cycles, power_mw, step_time_ns
   figures: bench_step_cycles=180 ... power_mw=135.39 period_ns=1
   setup_slack_ns=0.050375 hold_slack_ns=0.003437 ... step_time_ns=180

Workload power at TT is 135.4 mW (release 1.1: 125.7 mW at 900 MHz), of
which the sixteen tiles draw 128.4 mW. Static drop is 0.71% on VDD and
0.61% on VSS, against 2% in the cluster; with the tile's 0.87% it is 1.58%
of the specification's 3%. Coverage is 99.1% of lines and 97.0% of
branches, and the mutants are as in the Verification document (section
Mutants). The release run repeated these on a clean clone
(``release.rst``, Release 1.2.1 sign-off run).

The same compiled bench ran once with every plusarg set of the grade's
design description and ``+period_ns=1.111``, from the working checkout:
``build/signoff/cst_cluster_1ghz/bench/obj/bench +verilator+seed+1 ARGS
+period_ns=1.111``. All twelve runs ended in ``BENCH PASS``, the workload
with ``step_cycles`` 180 and its clear of step 18 left in step 18. The
probes of ``+flags_clear`` (Verification, section The 1 GHz grade's bench)
ran on a build of the same bench at ``+period_ns=1`` and each ended in
``BENCH FAIL`` with the expected line.

Own checks
----------

On the grade's routed layouts, with the grade's constraints:

===========================  =====================================================
check                        result
===========================  =====================================================
flat timing, SS              every tile pin within 10 ps of the views (+6.7),
                             joints' hold +49.6 ps, scan joints' setup 214.4 ps
flat timing, FF              within 10 ps (+2.9), joints' hold +13.1 ps
clock figures, SS            insertion 545.3 ps, skew 66.1 ps (595 and 100 ps);
                             ``pclk`` mean 288.0 ps
clock figures, FF            insertion 333.7 ps, skew 47.3 ps; ``pclk`` 166.6 ps
scan shift                   all ten chains
reset X checks               pass
SLVT share                   pass
view read-back               SS, TT and FF pass, with the 1 GHz wrapper
pins and outline             283 of 283 pins equal to release 1.1's
===========================  =====================================================

Liberty views against flat timing
---------------------------------

``make cluster-liberty-check`` on the grade's views at SS first read every
output class 17 to 37 ps apart from flat timing. The check takes the
derates for the views' side from the cluster's constraints line by line, and
the grade's constraints source release 1.1's file, so it had found none. The
check now follows such a file and fails where it finds no derate, as it did
on ``tests/cases/cst_cluster_no_derate.sdc``::

   LIBERTY FAIL model_slow: tests/cases/cst_cluster_no_derate.sdc sets no derate

With the derates read, every class agreed within 10 ps but the reset
inputs. Their rows on that run:

.. code-block:: text

   presetn      setup     1      9993.1     10250.0    -256.9   -246.9  presetn
   rst_n        setup     1       402.7       879.3    -476.6   -466.6  rst_n

The cause is the one found on release 1.1: the setup arc that the timing
model writes for a reset input counts the capture registers' clock latency,
which the constraints' bound on that input leaves out. The grade's view
writer now moves each reset input's setup arcs by that latency, taken from
the worst path to each clock's registers in the same session: +476.4 ps on
``rst_n`` to ``clk``, +257.7 ps on ``rst_n`` to ``pclk`` and +256.9 ps on
``presetn`` at SS.
