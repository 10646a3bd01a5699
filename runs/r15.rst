Release 1.5 and the 1 GHz grade laid out with the two mends
===========================================================

``cst_tile_r15`` and ``cst_cluster_r15`` are release 1.4's function with the
branch injection formed from the standing histories at every step and
``src_ready`` released from the core's own reset synchronizer
(Specification, section Release 1.5). They are laid out anew from synthesis
of ``build/r15/src``, which make patches with ``eco/eco1.patch``,
``eco/eco2.patch`` and ``eco/r15.patch``, by release 1.0's stage scripts with
release 1.3's spare settings (``make r15-tile-build``, ``make
r15-cluster-build``). The 1 GHz grade, ``cst_tile_1ghz`` and
``cst_cluster_1ghz``, is laid out again the same way from its own copy with
``eco/grade_r15.patch``, with its settings files unchanged. Every layout ran on
its pinned 8 threads.

.. image:: cst_tile_r15.png
   :width: 160px

.. image:: cst_cluster_r15.png
   :width: 480px

The pictures are release 1.5's routed tile and cluster with the spare groups
marked (green).

The injection adder
-------------------

The first synthesis of the mended tile summed the twelve branch terms in a
loop that added or subtracted each history under its condition. Synthesis
kept that as a chain of twelve conditional adders, and its estimate missed
the 1.111 ns clock by 1,123 ps (25,164 cells), so it relaxed the whole clock.
The layout of that netlist was stopped at its tree (-1,092 ps at SS). The
terms are now formed first, each history, its complement or zero, and added
in one expression with the count of leaving branches as the complements'
carry in, which synthesis builds as one adder tree. Its estimate then met
1.111 ns with 8 ps to spare (24,206 cells, 4,669 registers) and the grade's
1.000 ns with 3 ps (23,817 cells). The synthesis lines are in
``tools/excerpts/synth_r15.txt``.

The injection path, from the node counter through the codes' compare, the
select and the adder tree to an injection register, is the estimate's latest
at both clocks. In the layouts it is not the worst path.

The reset stages in the cluster
-------------------------------

The first build of both clusters flattened the new ``cst_reset_stage``
instances, so their flops were named ``u_port_reset.q`` and ``u_dac_reset.q``
and matched neither the strip guides nor the scan check's unchained list::

   SCAN FAIL 2 flops are on no chain, first u_dac_reset.q$_DFF_PN0_, u_port_reset.q$_DFF_PN0_

Synthesis now keeps the module as a unit, as it keeps ``cst_reset_sync``
(``tools/synth_cluster.tcl``), and both clusters were built again. The check
then passed with the stages off the chains.

Layout runs
-----------

================================  ========  =======  ============  ======  =====
run, stage                        setup SS  hold FF  utilization   cells   regs
================================  ========  =======  ============  ======  =====
release 1.5 tile, ECO stage       +31.0     +8.2     61.3% placed  24,206  4,669
release 1.5 tile, sign-off        +50.2     +8.2     63.8% routed  27,547  --
release 1.4 tile (release 1.3's)  +42.5     +10.0    62.4% placed  24,663  4,946
grade tile, ECO stage             +31.8     +8.2     59.3% placed  23,817  4,669
grade tile, sign-off              +36.4     +4.2     61.5% routed  26,477  --
grade tile, first layout          +36.1     +8.2     --            25,014  4,946
release 1.5 cluster, ECO stage    +124.7    +8.9     --            9,153   3,774
grade cluster, ECO stage          +50.9     +8.6     --            --      --
================================  ========  =======  ============  ======  =====

Slacks in ps, the flow's on extracted wires at its ECO stage and the
sign-off's where the row says so; cells synthesized, and placed at sign-off.
Global routing left no overflow and detailed routing no violation on every
kept layout; the ECO stages had nothing to repair. The tile's flow slack is
below its sign-off slack, as at release 1.3 (+29.1 ps in the flow, +42.5 ps
at sign-off).

Sign-off
--------

``signoff run --record`` on each level in the working checkout, the tiles at
commit 39ab59e and the clusters at commit 9a602dd, whose sources differ only
in one message of the cluster bench:

.. code-block:: text

   SIGNOFF PASS cst_tile_r15: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cst_tile_1ghz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cst_cluster_r15: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cst_cluster_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 2045 s
           note: the deck ran on 240 of the die's 1200 windows; --seed draws others
   PASS  mutants      3 of 3 items passed, 990 s
           note: survivor 6 (all): ... scan[58] stuck at 0 at pin w_scan_in of u_tile_r0_c3
           note: survivor 92 (control): ... 'state == IDLE' stuck at 1 in 'complete && (state == IDLE)'
           note: survivor 105 (control): ... u_apb_cdc.ack_reject stuck at 1 in 'answer && ack_reject'

==============================  ============  ============  ============  ============
figure                          tile 1.5      cluster 1.5   grade tile    grade cluster
==============================  ============  ============  ============  ============
setup SS                        +50.2 ps      +120.7 ps     +36.4 ps      +51.6 ps
hold FF                         +8.2 ps       +9.1 ps       +4.2 ps       +8.5 ps
workload power, TT              6.68 mW       113.2 mW      7.54 mW       127.6 mW
static drop, worst rail         0.77%         0.66%         0.81%         0.69%
lines, branches covered         99.9%, 98.4%  99.0%, 97.0%  99.9%, 98.4%  99.4%, 97.6%
mutants, all and control        29/30, 18/20  29/30, 18/20  29/30, 18/20  27/30, 18/20
==============================  ============  ============  ============  ============

The mutants that survive are equivalent or, in the grade's cluster, the two
that its release 1.1 bench leaves (Verification, sections Mutants and Mutants
of release 1.5). The grade's tile hold is 4.2 ps at FF where its first layout
had 8.2 ps.

Own checks
----------

``make own-checks-r15`` and ``make own-checks-grade`` passed in the working
checkout (``own checks of release 1.5 passed``, ``own checks of the 1 GHz grade
passed``):

==============================  ===================================  ===================================
check                           release 1.5                          1 GHz grade
==============================  ===================================  ===================================
floorplan, spare items          61.3% placed; 32 and 98 groups       59.3% placed
pins and outline                equal to release 1.3's               equal to release 1.3's
tile latest register, skew SS   224.0 ps, 56.1 ps (291 ps, 80 ps)    250.7 ps, 77.8 ps
cluster insertion, skew SS      525.6 ps, 68.1 ps                    553.5 ps, 88.9 ps
chains                          1,175 x 3, 1,176; 9,400 or 9,408     1,167 x 3, 1,168; 9,336 or 9,344
SLVT share                      0% and 0%                            10.1% and 2.1%
flat timing, tile pins          6.7 / 5.2 and 4.1 / 2.8 ps           6.7 / 4.9 and 3.7 / 2.9 ps
cluster views                   5.6 / 4.4 / 3.3 ps                   5.9 / 4.5 / 3.3 ps
late core release               beat written; probe fails on 1.4     beat written
==============================  ===================================  ===================================

Flat timing figures are the largest difference at SS (setup), TT (setup and
hold) and FF (hold). Not run: the late core release on netlists, and the
grade's probe of it on the grade's first RTL.
