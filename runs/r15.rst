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
the 1.111 ns clock by 1,123 ps, so it relaxed the whole clock::

   Note: [FLOW-040] 25164 cells, 4669 of them registers, area 3550.9; the clock of 1111 ps is missed by 1123 ps

The layout of that netlist was stopped at its tree (-1,092 ps at SS). The
terms are now formed first, each history, its complement or zero, and added
in one expression with the count of leaving branches as the complements'
carry in, which synthesis builds as one adder tree::

   Note: [FLOW-040] 24206 cells, 4669 of them registers, area 3447.5; the clock of 1111 ps is met with 8 ps to spare
   Note: [FLOW-040] 23817 cells, 4669 of them registers, area 3393.9; the clock of 1000 ps is met with 3 ps to spare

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

=====================================  ========  ========  ===========  ==========  =========
run, stage                             setup SS  hold FF   utilization  cells       regs
=====================================  ========  ========  ===========  ==========  =========
release 1.5 tile, ECO stage            +31.0     +8.2      61.3% placed 24,206      4,669
release 1.5 tile, sign-off             +50.2     +8.2      63.8% routed 27,547      --
release 1.4 tile (release 1.3's)       +42.5     +10.0     62.4% placed 24,663      4,946
grade tile, ECO stage                  +31.8     +8.2      59.3% placed 23,817      4,669
grade tile, sign-off                   +36.4     +4.2      61.5% routed 26,477      --
grade tile, first layout               +36.1     +8.2      --           25,014      4,946
release 1.5 cluster, ECO stage         +124.7    +8.9      --           9,153       3,774
grade cluster, ECO stage               +50.9     +8.6      --           --          --
=====================================  ========  ========  ===========  ==========  =========

Slacks in ps, the flow's on extracted wires at its ECO stage and the
sign-off's where the row says so; cells synthesized, and placed at sign-off.
Global routing left no overflow and detailed routing no violation on every
kept layout; the ECO stages had nothing to repair. The tile's flow slack is
below its sign-off slack, as at release 1.3 (+29.1 ps in the flow, +42.5 ps
at sign-off).
