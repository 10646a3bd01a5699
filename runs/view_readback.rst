Read-back of the cluster's views
================================

``make view-readback`` read the views that ``make cluster-views`` had written
from the present cluster layout (``build/cst_cluster/views``) in OpenSTA 3.1.0,
one session a corner on 4 threads, about 9 s each, at commit 1dee33b with the
check's own files not yet committed. Each session reads the kit's cells and the
cluster's Liberty view of its corner, parses the LEF abstract, the kit's
routing tracks and the view's SDC, links the wrapper ``cst_cluster_wrapper`` (one ``cst_cluster`` with each
of its 22 ports on a wrapper port of the same name) and times it with ideal,
propagated clocks on ``clk`` (1111 ps) and ``pclk`` (10000 ps) and every port
delay at 0. All three corners passed:

.. code-block:: text

   pins: 281 signal bits in 22 ports, 9 buses, supplies VDD VSS; LEF and Liberty agree; outline 472.284 x 241.11 um
   edge   layer  pins                 span      least pitch    typical pitch  shape
   east   M4       43     1.020 to 235.548            0.480            1.200  0.084 x 0.024
   north  M5       83     8.460 to 121.116            1.104            1.392  0.024 x 0.084
   west   M4      155     1.260 to 239.292            0.240            1.584  0.084 x 0.024
   tracks: every signal pin on a track of its layer
   wrapper: 281 ports, each on its own pin of u_cluster
   apb_pwdata      14  none, unread
   rst_n            1  setup clk, setup pclk
   scan_en          1  none, case analysis
   scan_out         9  output clk
   arcs: every expected class present; 1 beyond the constraints (rst_n: setup pclk)
   READBACK PASS readback_SS: 281 pins in LEF, Liberty and wrapper, every expected arc class timed, 520 endpoints, none unconstrained
   READBACK PASS readback_TT: 281 pins in LEF, Liberty and wrapper, every expected arc class timed, 520 endpoints, none unconstrained
   READBACK PASS readback_FF: 281 pins in LEF, Liberty and wrapper, every expected arc class timed, 520 endpoints, none unconstrained

The arc classes expected of each pin come from the view's SDC: setup and hold
on the clock of its input delay, hold left out where a false path cuts it
(``rst_n``, ``presetn``), and clock-to-output on the clock of its output delay.
``scan_en`` is held by case analysis and the 17 inputs that the APB slave does
not read have no arc, as the cluster's sign-off configuration lists them. The
one class beyond the constraints is the setup of ``rst_n`` against ``pclk``,
through the core-alive flag's synchronizer, which the constraints bound by
``set_max_delay`` from the port rather than by a delay on ``pclk``.

A pin removed
-------------

The check was run on a copy of the views in ``build/h_handoff`` with
``src_valid`` deleted from the LEF, and then from all three Liberty files as
well:

.. code-block:: text

   READBACK FAIL readback_SS: 1 pin mismatches, first: Liberty pin src_valid has no LEF pin
   READBACK FAIL readback_SS: linking cst_cluster_wrapper: Warning 201: tests/cases/cst_cluster_wrapper.v line 26, instance u_cluster port src_valid not found.
   READBACK FAIL readback_TT: linking cst_cluster_wrapper: Warning 201: tests/cases/cst_cluster_wrapper.v line 26, instance u_cluster port src_valid not found.
   READBACK FAIL readback_FF: linking cst_cluster_wrapper: Warning 201: tests/cases/cst_cluster_wrapper.v line 26, instance u_cluster port src_valid not found.

The wrapper is committed, so a view that loses a pin in both files is still
caught at the link. Every other way to fail was tried once on a copy or with a
changed setting. The track check first passed the moved pin, because it
divided two integers, and failed it once the division was made in floating
point:

===================================================  ==================================================================
input                                                verdict
===================================================  ==================================================================
TT Liberty missing                                   ``missing .../cst_cluster_TT.lib``
an unknown line in a pin of the LEF                  ``cst_cluster.lef line 16 not understood: TAPER ;``
``clk`` moved 10 nm off its M4 track in the LEF      ``1 pins off their layer's tracks, first: clk (M4, 118.294 um)``
an SDC command the reader does not know              ``not understood: invalid command name "set_disable_timing"``
the setup arc of ``gate_state[3]`` removed at SS     ``1 arcs missing, first: gate_state[3]: setup clk``
wrapper SDC without the output delays of the DAC     ``check_setup: Warning: There are 33 unconstrained endpoints.``
a 3 s time-out                                       ``the timer stopped (status 124)``
===================================================  ==================================================================

Hand-off gathering
------------------

``make handoff-gather HANDOFF_DIR=build/h_handoff/handoff`` copied both
levels' GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF, wrote the SDC of
modes func and shift of each level in four timer sessions at SS, and listed
the 18 files in ``MANIFEST.tsv`` with their stage, source and sha256, in
1 min 54 s. A missing view and a parasitics view that differs from its
layout's final stage each stopped the gathering. ``make -n handoff`` shows the
tile's and the cluster's layout targets ahead of the gathering; ``make
handoff`` itself was not run, since it would rebuild both layouts.

The func SDC written by the timer counts the port budgets from
``u_frame_launch/beat_data[79]`` on ``clk`` and ``u_apb_slave/pslverr`` on
``pclk``, the registers that the flat timing check's model level reports at
SS. The SDC that the layout's views stage writes beside the other views counts
them from ``u_result_packer/collect[119]`` and ``u_apb_slave/core_settled``.
The cause of the difference was not looked into.

Not checked
-----------

The read-back compares pins, arcs and constraints, not timing values: the
cluster's own views have not been compared with flat timing of the cluster,
as the tile's have. The GDS, the netlist view and the SPEF are not read back,
and the shift-mode SDC does not take part, since the Liberty views are written
in func. The commit at which a view was built is not recorded with it, so the
manifest of ``make handoff-gather`` alone carries the commit of the gathering.
