Setup slack of the cluster's port inputs
========================================

The cluster's worst setup slack at SS rose from +19.1 ps on the layout with
the clock balanced on extracted wires (Cluster clock balanced on extracted
wires) to +121.6 ps on the released layout (Final sign-off run). Both worst
paths are port inputs captured by the frame launch, ``src_data[61]`` before
and ``gate_state[63]`` after. The 102.5 ps come from hold padding. The
earlier layout's global-route stage put hold cells on every one of the 141
gate-state and source inputs, three on 137 of them, about 40 ps at FF and
120 ps at SS on each path, although none of them missed the hold margin. The
released layout's same stage padded 12 of them with one cell. Neither the
constraints nor the sign-off's reference register changed the budgets, and
nothing was changed.

Runs
----

"Before" is the layout of commit a2d924c, rebuilt in a worktree of its own
with ``make tile-eco tile-views`` and ``make cluster-eco cluster-views``
(1.5 and 1.4 minutes on 8 threads). Its tile views and its ``8_eco.def`` have
the sha256 sums that a sign-off run of that layout lists as its inputs
(``c30752fd`` for the DEF), so that run's timing folder gives the sign-off
figures of "before". "After" is the released layout and the timing folder of
the final sign-off run. Both
sign-off runs time each corner in a session of its own and count the port
budgets from the cluster's register nearest the mean clock arrival of that
session's corner. Clock latencies below are taken midway between early and
late arrival, as the sign-off's clock sink table gives them.

The layout's own view was replayed in timer sessions of the router on 4 and
6 threads, which load each layout's ``4_cts`` stage and run the global-route
stage's commands up to and through its repair. Both replays end with as many
hold cells as the built stage (1,254 and 921), so they stand for it.

Sign-off figures
----------------

The ports are the 141 inputs ``gate_state``, ``src_valid``, ``src_tile`` and
``src_data``. Setup is at SS and hold at FF, as the sign-off judges them.

=============================================  ======================================  ==================================
figure                                         before                                  after
=============================================  ======================================  ==================================
worst setup of the port inputs                 +19.1 ps, ``src_data[61]``              +121.6 ps, ``gate_state[63]``
setup of ``src_data[61]``, ``gate_state[63]``  +19.1, +32.1 ps                         +131.5, +121.6 ps
worst hold of the port inputs                  +54.3 ps, ``src_tile[3]``               +23.0 ps, ``gate_state[16]``
hold of ``src_data[61]``, ``gate_state[63]``   +68.9, +65.9 ps                         +36.0, +36.8 ps
reference register at SS                       ``u_line_join_west_down.out_data[14]``  ``u_cfg_ctrl/count[16]``
reference and mean at SS                       579.7, 579.7 ps                         573.4, 573.4 ps
reference register at FF                       ``u_result_packer/collect[525]``        ``u_result_packer/collect[349]``
reference and mean at FF                       340.5, 340.5 ps                         338.6, 337.5 ps
capture registers against the reference, SS    -0.3 to +5.2 ps                         -14.0 to -8.3 ps
capture registers against the reference, FF    +1.5 to +6.1 ps                         -9.8 to -3.3 ps
hold cells on the worst path, delay at SS      5, 319.1 ps                             2, 135.4 ps
=============================================  ======================================  ==================================

The capture registers moved 15 ps earlier against the reference at SS, which
alone would have cost setup. The data path lost more. The worst path before:

.. code-block:: text

   0.6196 ^ u_line_join_west_down.out_data[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.6100    1.2296 v input external delay
   0.0340    1.2644 v hold3180/Y (HB1xp67_ASAP7_75t_R)
   0.1056    1.3700 v hold2529/Y (HB4xp67_ASAP7_75t_R)
   0.0914    1.4614 v hold2530/Y (HB3xp67_ASAP7_75t_R)
   0.0344    1.4958 v input164/Y (BUFx6f_ASAP7_75t_R)
   0.0532    1.5489 v hold3734/Y (HB2xp67_ASAP7_75t_R)
   0.0349    1.5839 v hold2948/Y (HB1xp67_ASAP7_75t_R)
             0.0191   slack (MET)

``hold3180``, ``hold3734`` and ``hold2948``, 122.1 ps at SS, were put in by
the global-route stage, the other two by the clock stage. After, the worst
path keeps the clock stage's two cells and one buffer of the global-route
stage, ``u_frame_launch/hold3478`` (27.3 ps):

.. code-block:: text

   0.6111 ^ u_cfg_ctrl/count[16]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
   0.6100    1.2211 v input external delay
   0.0262    1.2497 v input90/Y (BUFx6f_ASAP7_75t_R)
   0.0273    1.2770 v u_frame_launch/hold3478/Y (BUFx2_ASAP7_75t_R)
   0.0435    1.3205 v u_frame_launch/_5606_/Y (AO32x1_ASAP7_75t_R)
   0.0776    1.3981 v hold2753/Y (HB3xp67_ASAP7_75t_R)
   0.0578    1.4559 v hold2754/Y (HB2xp67_ASAP7_75t_R)
             0.1216   slack (MET)

Cause
-----

The global-route stage repairs hold on its own estimate, against the
constraints as it read them. Its hold repair also pads endpoints that meet
the 5 ps margin narrowly. In the earlier layout 32 endpoints were under the
margin, and the repair put in 918 hold cells, two to four of them on each
port input, whose hold at FF stood between +10.1 and +25.6 ps. In the
released layout 35 endpoints were under it, the repair put in 559 cells, and
the port inputs stood between +28.6 and +48.6 ps, so only 12 of them got
one:

=======================================  ==================================  =================================
global-route stage, FF                   before                              after
=======================================  ==================================  =================================
reference register of the stage          ``u_result_packer/beat_data[54]``   ``u_result_packer/collect[447]``
reference against the stage's mean       -7.2 ps                             +6.8 ps
worst port input's capture against it    +13.2 ps                            -15.4 ps
port inputs' hold before the repair      +10.1 to +25.6 ps                   +28.6 to +48.6 ps
endpoints under the margin               32                                  35
hold cells put in                        918                                 559
port inputs padded                       141                                 12
port inputs' hold after the repair       +48.5 to +64.9 ps                   +31.0 to +48.6 ps
=======================================  ==================================  =================================

Two things set the port inputs 18.5 ps apart at the start of the repair.

- Every stage after the clock tree reads its constraints while it loads the
  layout, before any wire parasitics are set. The SDC's mean-arrival procedure then
  ranks the registers on arrivals without wires (a mean of 376.5 ps at SS
  before and 367.0 ps after, against 607.1 and 603.9 ps on the global
  routes), and the register it names lands where the wires put it. In the
  earlier layout that was 7.2 ps before the mean at FF, in the released one
  6.8 ps after it, a swing of 14 ps in the port inputs' hold as the stage saw
  it. The views stage chooses the same way and writes its choice into the SDC
  beside the views.
- The clock stage pads each strip's branch in whole delay buffers until its
  lag, summed over both corners, is within 20 ps of the tiles' mean register,
  so a strip may end anywhere in that window. The tiles' clock changed with
  the released tile (``make clock-figures-tile``, skew 34.7 ps at SS in the
  Cluster sign-off record, 57.6 ps in the Final sign-off run), and the west
  strip, whose frame launch captures the port inputs, ended 9.4 ps before the
  east strip at FF, where the reference register sits. In the earlier layout it had
  ended 3.9 ps after it (the clock stage's branch means, 334.4 against
  330.5 ps before and 323.5 against 332.9 ps after).

Budgets
-------

The sign-off's reference register lies on the mean of its corner, 0.0 ps off
at SS and 1.1 ps off at FF in the released layout. The reference's clock path
is timed late where it launches an input and early where it captures an
output, so every budget counts from a time at least that far beyond the mean
on the strict side. The reference choice therefore makes no port budget kinder
than the specification's, and ``constraints/cst_cluster.sdc`` is unchanged.

The mean that the sign-off takes is that of the cluster's own registers,
since it times each tile as a macro of its view and leaves macros out. No
port path starts or ends at a tile's register outside scan. Counted over all
82,844 registers instead, the mean is 14.7 ps earlier at SS and 7.9 ps
earlier at FF (``make clock-figures-cluster``, Clock figures of the
Integration notes), which would take that much from the outputs' setup and
the inputs' hold. The released layout keeps at least +259.5 ps of output
setup at SS and +23.0 ps of input hold at FF, so the budgets hold on either
count.

Mean arrival of ``pclk``
------------------------

The APB budgets count from the mean ``pclk`` arrival, which the clock figures
check did not report. It now prints a ``pclk`` row at the cluster level, over
the APB side's edge-triggered registers, with no target; the tile has no
``pclk``. ``make clock-figures-cluster THREADS=6`` ran on the released layout
in 10 minutes, its ``clk`` rows equal to those of the Final sign-off run:

.. code-block:: text

   group    corner      count      min     mean      max     skew
   pclk        SS         68    279.0    279.6    280.7      1.7
   pclk        FF         68    160.3    162.3    164.4      4.0
   CLOCK PASS cluster_slow: insertion 589.6 ps, skew 66.8 ps
   CLOCK PASS cluster_fast: insertion 352.3 ps, skew 59.0 ps

With a copy of the constraints that creates ``pclk`` on ``presetn``, which
reaches no clock pin, both corners failed:

.. code-block:: text

   CLOCK FAIL cluster_slow: no register on pclk
   CLOCK FAIL cluster_fast: no register on pclk

``make clock-figures-tile`` gave the tile's figures of the Final sign-off run
unchanged.

Hand-off SDC
------------

``make handoff-gather`` writes each mode's SDC in an OpenSTA session at SS on
the cluster's netlist and its layout's parasitics, with the tile as a macro of
its SS view. For the released layout it names ``scan_lockup_8`` on ``clk`` and
``u_apb_slave/req_wdata[17]`` on ``pclk``, not sign-off's registers. The
session was repeated with the procedure's candidates listed, once on the layout's
parasitics and once on those of the final sign-off run:

====================================  ========================  ====================================
``clk``, SS                           layout's parasitics       sign-off's parasitics
====================================  ========================  ====================================
mean of the cluster's 3,709 sinks     562.2 ps                  573.4 ps
with the 16 tiles' clock pins         561.1 ps                  572.3 ps
tiles' clock pins                     301.7 to 310.7 ps         315.5 to 323.4 ps
register named                        ``scan_lockup_8``         ``u_cfg_ctrl/chain_data[13]``
its arrival                           561.7 ps                  572.3 ps
``u_cfg_ctrl/count[16]``              570.2 ps                  573.4 ps
====================================  ========================  ====================================

Plain OpenSTA counts the tiles' clock pins among the registers, which the
sign-off's session leaves out as pins of macros, and that moves the mean by
1.1 ps. The larger part is the extraction: on the layout's parasitics the own
registers' mean lies 11.2 ps earlier, and sign-off's register 8.0 ps after it.
``scan_lockup_8`` is a lockup latch. The procedure ranks each register by the
rising edge at its clock pin, which is what a reference contributes, so a
latch serves as well as a flop.

The handed-off netlist and parasitics were then timed in OpenSTA at SS and FF
with the hand-off's func SDC and with copies of it that name sign-off's
registers of the corner. The worst port slack of each class moved as follows
(hand-off's less sign-off's register):

====================================  =================  =================
classes                               SS                 FF
====================================  =================  =================
``clk`` inputs, setup                 +7.7 ps            +3.4 to +3.5 ps
``clk`` inputs, hold                  -9.4 to -9.3 ps    -2.4 to -2.3 ps
``clk`` outputs, setup                -7.7 ps            -3.5 to -3.4 ps
``clk`` outputs, hold                 +9.3 ps            +2.3 to +2.4 ps
``pclk`` ports, either check          -0.1 to +0.0 ps    -0.5 to +0.5 ps
reset inputs                          0.0 ps             0.0 ps
====================================  =================  =================

Every port keeps a positive slack with both. The least is the inputs' hold at
FF, +24.8 ps (``gate_state``) with the hand-off's SDC and +27.2 ps with
sign-off's register. The sign-off itself, on its own parasitics, gives
+23.0 ps.

Not checked
-----------

The clock stage's own hold repair was not replayed, nor the views and eco
stages of the earlier layout. How much slack the hold repair keeps in hand at
endpoints that meet the margin was read from its results only. The layout's
stages still take the reference register from arrivals without wires.
Reading the constraints again once parasitics are estimated, as the clock
stage does after the tree, would keep the layout's repairs on the sign-off's
reference, but the released scripts are left as they are.
