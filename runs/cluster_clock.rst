Cluster clock balanced on extracted wires
=========================================

The layout of commit d598729 passed sign-off, but the flat clock figures
(``make clock-figures-cluster``, every register of the cluster and of the
sixteen tiles) missed both of the specification's cluster targets at SS:
the latest register at 688 ps against 595 ps, and 145 ps of skew against
100 ps. The flow's own report after the tree had read 682 to 721 ps with
39 ps of skew, so the flow's estimate and the routed layout disagreed.

Cause
-----

The clock stage was timed again on the routed layout, once from its
placement estimate and once from the extracted SPEF. The arrivals at the
column taps' inputs, at the end of the trunk, differed by 103 ps, and the
pads and short leaf nets hardly at all:

=====================================  ============  ==============
late arrival at SS (ps)                estimated     extracted
=====================================  ============  ==============
first trunk repeater                   82.1          61.8
column tap inputs                      392 to 402    293 to 299
north strip's first pad                140.6         116.0
north strip, 17 pads later             593.2         562.6
=====================================  ============  ==============

Two things made the trunk slow in the estimate. The buffers of the trunk,
the feeds and the pads are put in by hand, so their nets stayed typed as
signal nets and took the signal wires' values, an average of M2 to M7 at
24 ohm/um. The routed trunk lies on M6 and M7: ten of its nets, 1,247 um in
all, extracted at 14.8 ohm/um and 0.145 fF/um
(``scripts/clock_wire_rc.py``). And the router's default estimate model
takes a clock net's values from its own layer forecast, which ignores the
values of ``set_wire_rc -clock``; typed as clock nets, the tile pins still
read 58 ps later than extracted.

Every strip branch shares the trunk up to a column tap, except the north
strip, which hangs from the root. The trunk's error therefore moved the
tiles, and the strips hung from column taps, but left the north strip's
17 pads almost unchanged, and the north strip ended up latest.

A second, smaller error lay in the target. The flow balanced the strips to
the tile model's ``max_clock_tree_path``, which is the latest register of a
tile with the late derate, about 35 ps after the tiles' mean register.

Fix
---

- The clock nets are typed as clock nets once the tree is built
  (``type_clock_nets``), and their wires are estimated at the extracted
  trunk's 0.0148 kohm/um and 0.1445 fF/um (``clock_wire_resistance``,
  ``clock_wire_capacitance`` in the cluster's settings).
- The clock stage estimates every wire from the values that the flow sets,
  as OpenROAD does, through the cluster's layout hook in ``tools/``.
- The strips are balanced to the middle of the tile model's earliest and
  latest register (the mean of ``min_clock_tree_path`` and
  ``max_clock_tree_path`` at the column taps' slew), which is the tiles'
  mean register.

With these, the estimate on the routed layout agrees with extraction within
7 ps in every group (late arrivals at SS, ps):

==========  ==============  ==============  ==============
group       estimated       extracted       registers
==========  ==============  ==============  ==============
tile pins   342.9 to 354.3  336.5 to 347.3  16 clock pins
west        614.9 to 619.5  603.9 to 613.2  1,578
east        599.1 to 613.2  592.4 to 608.4  1,960
north       625.8 to 627.2  626.5 to 628.8  169
==========  ==============  ==============  ==============

Result
------

Both layouts were judged by ``make clock-figures-cluster`` on their routed
netlists and SPEF with every tile flat, and by sign-off's ``slack`` and
``electrical`` checks (``--only slack,electrical``); hold buffers are the
HB cells in the final netlist.

===========================  ===================  ===================
figure                       commit d598729       this layout
===========================  ===================  ===================
registers at SS              542.6 to 688.1 ps    539.7 to 590.8 ps
skew at SS                   145.5 ps             51.1 ps
registers at FF              307.6 to 398.4 ps    307.2 to 346.2 ps
skew at FF                   90.8 ps              38.9 ps
flow's estimate at SS        682.0 to 721.2 ps    560.6 to 589.7 ps
setup, SS (sign-off)         +30.5 ps             +19.1 ps
hold, FF (sign-off)          +10.3 ps             +11.4 ps
clock pads                   48                   41
hold buffers                 1,379                1,254
===========================  ===================  ===================

The insertion target is met with 4.2 ps to spare at SS; the latest register
is the north strip's, whose pads are set by the sum of its lag at both
corners and which ends 16 ps after the tiles' mean at SS and 2 ps after it
at FF. The tiles' own registers spread over 45 ps at SS, so the skew is
now mostly the tiles' own. Setup lost 11 ps, since the strips' registers
now launch about 30 ps earlier into the tiles, and stays positive.
