Release 1.1's cluster Liberty views with the reset inputs modelled
==================================================================

Release 1.1's cluster Liberty views credited the reset inputs with the clock
insertion of their capture registers, which the constraints' bound on those
inputs leaves out (Cluster Liberty against flat timing, section Reset
inputs). Release 1.2.1 rewrites the three views, SS, TT and FF, with each
reset input's setup arcs moved by that latency, as the 1 GHz grade's views
are written. The layout is not touched: only the three ``.lib`` files
changed. On the rewritten views ``make cluster-liberty-check`` passes at SS
and FF, the reset inputs within 0.1 ps of flat timing.

Change
------

``flow/cluster/settings_eco1.tcl`` sets ``bounded_reset_inputs {rst_n
presetn}``, and ``eco-cluster`` passes it to its make as
``CLUSTER_SETTINGS``; release 1.0's cluster and the grade's keep their own
settings. The rule of the cluster's Liberty views now also depends on the
flow's settings files, ``CLUSTER_FLOW_COMMON``, so that a changed setting
rewrites the views also where the stages are taken as built with ``-o``.
No rule reads a cluster Liberty view, so the new prerequisites cannot make a
stage run again.

Runs
----

All on 4 threads, in the working tree of ``main``. The check before the
rewrite and the first rewrite ran on 25ee4f6 with the flow change
uncommitted; commits 392fc8d, 2400b8d and 524ec99 landed during the check
after it and touch none of its inputs (``checks/flat.mk``,
``checks/cluster_liberty.tcl``, the constraints and the wrapper). The second
rewrite and the hand-off ran on 524ec99 with the flow change uncommitted; that
change was then committed as fbd5f8f, with the Makefile lines that add the
check to the ECO's own checks.

1. The check on the views as they were, into a folder of its own:

   .. code-block:: text

      make cluster-liberty-check THREADS=4 CHECKS_DIR=build/eco1/checks_before \
          LIBERTY_TILE_VIEWS=build/eco1/tile/views LIBERTY_CLUSTER=build/eco1/cluster

   It failed on the reset inputs alone, at both corners, in 27 minutes.

2. The three views alone, with release 1.1's stage files taken as built:

   .. code-block:: text

      make THREADS=4 CLUSTER_LAYOUT_THREADS=4 CLUSTER_LAYOUT=build/eco1/cluster \
          TILE_VIEWS=build/eco1/tile/views TILE_GDS=build/eco1/tile/cst_tile.gds \
          CLUSTER_SETTINGS=flow/cluster/settings_eco1.tcl \
          -o build/eco1/cluster/8_eco.odb -o build/eco1/cluster/8_eco.def \
          -o build/eco1/cluster/8_eco.v -o build/eco1/cluster/8_eco.spef \
          build/eco1/cluster/views/cst_cluster_SS.lib \
          build/eco1/cluster/views/cst_cluster_TT.lib \
          build/eco1/cluster/views/cst_cluster_FF.lib

   ``make eco-cluster`` was not used: on this checkout every source file is
   newer than every build product, so it would also have rewritten the
   cluster's GDS and LEF and run the ECO tile's stages again (see Rebuilds
   below). The three sessions took 13 s and logged the moves:

   .. code-block:: text

      reset arcs: 2 at rst_n moved by clk +519.9 ps, pclk +249.3 ps      (SS)
      reset arcs: 1 at presetn moved by pclk +248.8 ps
      reset arcs: 2 at rst_n moved by clk +381.7 ps, pclk +185.0 ps      (TT)
      reset arcs: 1 at presetn moved by pclk +184.1 ps
      reset arcs: 2 at rst_n moved by clk +302.0 ps, pclk +147.5 ps      (FF)
      reset arcs: 1 at presetn moved by pclk +146.6 ps

   Against the views before, each corner differs in 24 lines, all in the
   three ``setup_rising`` arcs of ``rst_n`` (to ``clk`` and ``pclk``) and
   ``presetn`` (to ``pclk``); these pins have no other check arc. A second
   run of the same command, after a comment of the settings file changed,
   wrote the same three files byte for byte.

3. The check on the rewritten views, with the ECO's check paths:

   .. code-block:: text

      make cluster-liberty-check THREADS=4 CHECKS_DIR=build/eco1/checks \
          FLAT_TILE_NETLIST=build/eco1/tile/11_eco.v FLAT_TILE_SPEF=build/eco1/tile/11_eco.spef \
          FLAT_TILE_VIEWS=build/eco1/tile/views FLAT_CLUSTER_NETLIST=build/eco1/cluster/8_eco.v \
          FLAT_CLUSTER_SPEF=build/eco1/cluster/8_eco.spef SCAN_CLUSTER_NETLIST=build/eco1/cluster/8_eco.v \
          SCAN_CLUSTER_TILE_NETLIST=build/eco1/tile/views/cst_tile.v READBACK_VIEWS=build/eco1/cluster/views \
          LIBERTY_TILE_VIEWS=build/eco1/tile/views LIBERTY_CLUSTER=build/eco1/cluster

   It passed in 30 minutes:

   .. code-block:: text

      ports SS: 38 classes compared, worst difference +6.7 ps at apb_paddr[8] hold, limit 10 ps
      LIBERTY PASS flat_slow: every class within 10 ps (+6.7)
      ports FF: 38 classes compared, worst difference +3.3 ps at apb_paddr[8] hold, limit 10 ps
      LIBERTY PASS flat_fast: every class within 10 ps (+3.3)

4. ``make handoff-gather THREADS=4`` for release 1.1, and before the rewrite
   the same with ``HANDOFF_DIR=build/handoff_before HANDOFF_CHANGES=`` for a
   manifest to compare with, since ``build/handoff`` held none.

Figures
-------

Setup slack with every port delay at 0 and the difference flat less view,
in ps, from the runs above. The flat level's tables of both runs are the
same line for line; of the view level's only the two reset lines changed.

==================  ======  =======  ===========  ==========  ==========  ==========
class               corner  flat     view before  difference  view after  difference
==================  ======  =======  ===========  ==========  ==========  ==========
``rst_n``           SS      319.9    839.7        -519.8      319.8       +0.0
``presetn``         SS      9,991.1  10,239.8     -248.7      9,991.0     +0.1
``apb_paddr`` hold  SS      -187.6   -188.3       +6.7        -188.3      +6.7
``rst_n``           FF      715.2    1,017.1      -301.9      715.2       +0.0
``presetn``         FF      9,994.0  10,140.5     -146.5      9,993.9     +0.1
``apb_paddr`` hold  FF      -126.3   -126.6       +3.3        -126.6      +3.3
==================  ======  =======  ===========  ==========  ==========  ==========

``apb_paddr`` hold is the worst class but the reset inputs at both corners,
before and after (``apb_psel`` hold ties it at FF, +3.3 ps). Unrounded, the
reset inputs' differences after are +0.036 and +0.099 ps at SS and +0.049 and
+0.100 ps at FF. Every other class is as in Cluster Liberty against flat
timing, section Run.

Files
-----

sha256 before and after the rewrite:

======================================  ===========================================
file                                    sha256 (first 16), before and after
======================================  ===========================================
``build/eco1/cluster/8_eco.odb``        8762eca2847b9f1e, same
``build/eco1/cluster/8_eco.def``        8bdbae81fa9e8921, same
``build/eco1/cluster/8_eco.v``          8e183b381e6ab04c, same
``build/eco1/cluster/8_eco.spef``       d49211f367fad4e1, same
``build/eco1/cluster/cst_cluster.gds``  927ed75e8f8f4929, same
``views/cst_cluster.lef``               b362ea3e07961571, same
``views/cst_cluster_SS.lib``            dfd17b2bbb6bdb5d, now 9956b9a0bc0daae9
``views/cst_cluster_TT.lib``            a522780c78bdfb5b, now 1e1918b72d28c9d0
``views/cst_cluster_FF.lib``            9d81fab8cb38c46d, now 09a3fa8477c74a44
======================================  ===========================================

Release 1.0's and the grade's cluster Liberty views kept their sha256 too.
Of the hand-off's 18 files against the manifest gathered before the
rewrite, the three cluster Liberty views changed; the tile's GDS, LEF,
netlist, SPEF and Liberty views and the cluster's GDS, LEF, netlist and SPEF
are the same; the four SDC files differ only in the date line that the timer
writes at their top. The manifest's header names the three changed views,
why, and that no layout changed.

Rebuilds
--------

``make -n`` of ``eco-cluster-build``, ``cluster-build`` and
``grade-cluster-build``, with ``BUILD_MAKE='+$(MAKE) -j1'`` so that the
builds' own makes print their plans, was compared between a copy of 524ec99
without the flow change and the working tree with it: the plans are the same
but for ``CLUSTER_SETTINGS`` and ``GRADE_SETTINGS`` on the ECO cluster's make
and its recipes. Both plans run every layout stage of every level, since the
checkout made every source file newer than the build products; that comes
from the file times, not from this change, and none of those builds was run.

Not done
--------

TT was written but not compared with flat timing, as in Cluster Liberty
against flat timing. No sign-off was run. Release 1.0's views were not
rewritten, and its reset inputs stay as recorded there.
