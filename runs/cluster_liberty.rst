Cluster Liberty against flat timing
===================================

The chip will time its four clusters on the cluster's Liberty views.
``make cluster-liberty-check`` compares those views with flat timing of the
released cluster, port by port, at SS and FF. Every port class agrees within
1.2 ps at SS and 0.6 ps at FF, but for the hold of some APB inputs, whose
views are up to 6.7 ps pessimistic, and the two reset inputs, whose views
read 519.8 ps (``rst_n``) and 248.7 ps (``presetn``) more setup slack at SS
than flat timing. The check therefore fails on the released views, and the
reset inputs stay open (Integration notes, Open items).

Method
------

Each corner is timed at two levels in OpenSTA, one session each.

- The view level reads the kit's cells and the cluster's Liberty view of the
  corner, links the read-back wrapper ``tests/cases/cst_cluster_wrapper.v``
  and times it with ``tests/cases/cst_cluster_wrapper.sdc``: propagated
  clocks, BUFx4 drivers on the data inputs, 10 fF loads and every port delay
  at 0 from the clock edge at the pins. On top it applies the 5% derates of
  the cluster's constraints, as chip timing applies them to every cell. The
  views hold underated delays and derated checks, as the tile's do (Flat
  timing against the tile's views).
- The flat level reads the netlist and parasitics from the cluster's views
  folder and every tile's netlist and parasitics from the tile's views
  folder, links the cluster flat and reads the cluster's constraints in mode
  func as the views were written, without driving cells. Its clocks are then
  propagated and the wrapper's drivers, loads, port delays and reset bounds
  are applied, so that both levels count from the same edge. The false path
  to ``scan_out`` in func is removed, because the views keep those arcs.

Both levels take each port's worst setup and hold slack from its worst path,
from an input or to an output. The ports are the 261 that have arcs: the
clocks, ``scan_en`` (held by case analysis) and the 17 APB inputs that the
slave does not read are left out, and the reset inputs have no hold check.
A class is a bus, with bit 9 of ``scan_in`` and ``scan_out``, the chains on
``pclk``, in classes of their own. The flat level fails on a port whose slack
differs from the view's by more than ``LIBERTY_LIMIT`` (10 ps), on a check
that is timed at one level only, on a class with no port compared, and on an
unreadable line of the view level's table. A missing input, a netlist that
does not link or lacks a tile, a driven net without parasitics, a constraint
command of the wrapper that the check does not know and a timer that stops
fail as well.

The inputs are variables of the target: ``LIBERTY_TILE_VIEWS`` (the tile's
views folder), ``LIBERTY_CLUSTER`` (the cluster's layout folder, whose
``views`` are read unless ``LIBERTY_CLUSTER_VIEWS`` names another),
``LIBERTY_SDC`` and ``LIBERTY_DIR`` for the reports, so that a second build of
the cluster is checked with, for example:

.. code-block:: text

   make cluster-liberty-check LIBERTY_CLUSTER=build/eco1/cluster \
       LIBERTY_TILE_VIEWS=build/eco1/tile/views LIBERTY_DIR=build/eco1/checks/cluster_liberty

Run
---

``make cluster-liberty-check THREADS=8`` ran on the released views
(``build/cst_cluster/views``, ``build/cst_tile/views``) in 22 minutes. A view
session takes 6 to 11 s, a flat one 11.5 minutes at SS and 10.0 at FF and
about 6.5 GB, nearly all of it in the 522 searches by port. An earlier run on
4 threads, before the cluster's views folder became a variable of its own,
wrote the same port tables at both levels. Both flat sessions ended in
``LIBERTY FAIL`` on the reset inputs alone:

.. code-block:: text

   ports SS: 38 classes compared, worst difference -519.8 ps at rst_n setup, limit 10 ps
   LIBERTY FAIL flat_slow: presetn setup differs from the view by -248.7 ps at presetn; rst_n setup differs from the view by -519.8 ps at rst_n
   ports FF: 38 classes compared, worst difference -301.9 ps at rst_n setup, limit 10 ps
   LIBERTY FAIL flat_fast: presetn setup differs from the view by -146.5 ps at presetn; rst_n setup differs from the view by -301.9 ps at rst_n

Each figure is the class's worst slack with every port delay at 0, and the
largest difference is flat less view over the class's ports, in ps:

===============  =====  ======  =========  =========  ==========  ========  =========  ==========
class            ports  check   flat, SS   view, SS   difference  flat, FF  view, FF   difference
===============  =====  ======  =========  =========  ==========  ========  =========  ==========
``gate_state``   64     setup   1,317.5    1,317.6    -0.2        1,253.1   1,253.0    +0.1
\                       hold    -423.4     -423.6     +0.3        -272.6    -272.6     +0.2
``src_valid``    1      setup   1,356.0    1,356.2    -0.1        1,262.2   1,262.1    +0.1
\                       hold    -416.1     -417.3     +1.2        -267.3    -267.5     +0.2
``src_tile``     4      setup   1,343.9    1,343.9    -0.0        1,263.2   1,263.1    +0.1
\                       hold    -426.6     -426.7     +0.1        -267.6    -267.6     -0.0
``src_data``     72     setup   1,319.7    1,319.9    -0.2        1,254.7   1,254.7    +0.1
\                       hold    -426.6     -426.7     +0.2        -267.0    -267.0     -0.0
``dac_valid``    1      setup   279.5      279.1      +0.4        638.4     638.2      +0.2
\                       hold    672.5      672.3      +0.2        370.3     370.1      +0.2
``dac_data``     32     setup   249.0      248.4      +0.7        625.5     625.3      +0.4
\                       hold    653.7      653.4      +0.3        363.2     363.0      +0.2
``src_ready``    1      setup   227.7      227.5      +0.2        615.4     615.2      +0.2
\                       hold    721.1      721.0      +0.2        393.2     393.0      +0.2
``apb_psel``     1      setup   9,877.7    9,877.8    -0.0        9,943.1   9,943.1    +0.1
\                       hold    -187.2     -193.9     +6.6        -124.5    -127.8     +3.3
``apb_pwrite``   1      setup   9,621.0    9,621.0    -0.0        9,825.4   9,825.4    +0.1
\                       hold    -185.6     -186.3     +0.7        -124.8    -125.2     +0.3
``apb_paddr``    10     setup   9,506.6    9,506.6    +0.5        9,775.6   9,775.5    +0.3
\                       hold    -187.6     -188.3     +6.7        -126.3    -126.6     +3.3
``apb_pwdata``   18     setup   9,482.9    9,482.5    +0.4        9,763.9   9,763.8    +0.1
\                       hold    -188.2     -189.0     +0.8        -126.7    -126.9     +0.4
``apb_prdata``   32     setup   9,466.0    9,465.6    +0.6        9,704.6   9,704.3    +0.3
\                       hold    368.4      368.4      -0.0        198.7     198.8      -0.1
``apb_pready``   1      setup   9,363.5    9,362.8    +0.7        9,649.8   9,649.3    +0.5
\                       hold    425.0      425.0      +0.0        225.6     225.5      +0.1
``apb_pslverr``  1      setup   9,470.7    9,470.3    +0.4        9,699.0   9,698.8    +0.3
\                       hold    417.8      417.8      -0.0        224.7     224.7      +0.1
``scan_in``      9      setup   1,317.2    1,317.4    -0.2        1,250.3   1,250.3    -0.1
\                       hold    -424.8     -425.2     +0.4        -270.4    -270.5     +0.2
``scan_in[9]``   1      setup   10,054.8   10,054.8   +0.0        10,037.4  10,037.4   +0.0
\                       hold    -178.9     -178.9     +0.0        -125.9    -125.9     +0.0
``scan_out``     9      setup   -220.4     -220.9     +1.2        111.8     111.4      +0.6
\                       hold    1,159.1    1,158.8    +0.3        896.8     896.7      +0.2
``scan_out[9]``  1      setup   4,557.7    4,557.3    +0.4        4,738.3   4,738.0    +0.3
\                       hold    5,330.8    5,330.5    +0.4        5,184.0   5,184.0    +0.1
``rst_n``        1      setup   319.9      839.7      -519.8      715.2     1,017.1    -301.9
``presetn``      1      setup   9,991.1    10,239.8   -248.7      9,994.0   10,140.5   -146.5
===============  =====  ======  =========  =========  ==========  ========  =========  ==========

With port delays at 0 an input's setup slack is the latest arrival after the
edge at the pin, its hold slack less the earliest change that hold allows,
and an output's setup and hold slacks are the period less its latest change
and its earliest change. The ``scan_out`` setup figures are those of func,
which cuts those paths, so their sign means nothing. The APB inputs' hold
views are 6.6 ps pessimistic at SS and 3.3 ps at FF on ``apb_psel`` and the
upper ``apb_paddr`` bits; the cause was not looked into, since it is within
the limit and on the safe side.

Reset inputs
------------

The constraints bound ``rst_n`` and ``presetn`` with ``set_max_delay
-ignore_clock_latency`` from the pin (1,111 ps and 10 ns), because they are
asserted asynchronously, and the wrapper bounds them alike. Flat, that bound
leaves out the clock latency of the synchronizers that they reach, as
intended. A Liberty view has no place for such a bound: its arcs for these
pins are recovery checks against ``clk`` and ``pclk`` at the pins, and carry
the clock insertion inside the cluster. The view's arc credits that insertion
against the bound:

.. code-block:: text

   view, SS
      2.48    2.48 ^ rst_n (in)
   1111.00 1111.00   max_delay
   -268.81  842.19   library setup time
                    839.71   slack (MET)

Flat, the same bound less the path to ``u_dac_reset/meta`` and its recovery
leaves +319.9 ps. The difference, 519.8 ps at SS and 301.9 ps at FF on
``rst_n`` and 248.7 and 146.5 ps on ``presetn``, is about the early clock
arrival at the capturing synchronizer. A chip that bounds the reset
pins as the cluster does will therefore read the view too kindly by that
much. The sign-off times the bound flat and passes it with +327.6 ps at SS.

Release 1.1
-----------

The same check ran on release 1.1's cluster views, written with the ECO
tile's views (``make cluster-liberty-check THREADS=6
LIBERTY_CLUSTER=build/eco1/cluster LIBERTY_TILE_VIEWS=build/eco1/tile/views``,
19 minutes beside other runs, on the build of commit 576717f). It ends as on
release 1.0, on the reset inputs alone, with the same differences:

.. code-block:: text

   ports SS: 38 classes compared, worst difference -519.8 ps at rst_n setup, limit 10 ps
   LIBERTY FAIL flat_slow: presetn setup differs from the view by -248.7 ps at presetn; rst_n setup differs from the view by -519.8 ps at rst_n
   ports FF: 38 classes compared, worst difference -301.9 ps at rst_n setup, limit 10 ps
   LIBERTY FAIL flat_fast: presetn setup differs from the view by -146.5 ps at presetn; rst_n setup differs from the view by -301.9 ps at rst_n

Every port's flat slack lies within 0.025 ps at SS and 0.013 ps at FF of
release 1.0's, so the table above holds for release 1.1 as well. Release
1.2.1 rewrote release 1.1's views with the reset inputs' setup arcs moved by
that latency, and the check passes on them (``cluster_liberty_eco1.rst``).

Bad inputs
----------

A copy of the released views with two faults in its SS view, written by a
script in the run's folder, was checked with ``LIBERTY_CORNERS=slow``: the
setup tables of ``gate_state[63]`` raised by 20 ps and every arc of
``dac_valid`` removed. The run failed on both, beside the reset inputs:

.. code-block:: text

   LIBERTY FAIL flat_slow: no port compared in 2 classes, first dac_valid setup; 2 checks timed at one level only, first dac_valid setup; gate_state setup differs from the view by +19.9 ps at gate_state[63]; presetn setup differs from the view by -248.7 ps at presetn; rst_n setup differs from the view by -519.8 ps at rst_n

With ``LIBERTY_CLUSTER`` naming a folder without views, the view level
stopped at once:

.. code-block:: text

   LIBERTY FAIL model_slow: missing build/no_such_cluster/views/cst_cluster_SS.lib

The flat level's comparison was also run alone in a Tcl shell on the tables
of the released run, once with one line of the view level's table given a
fifth field and once with its ``dac_valid`` lines set to ``INF``:

.. code-block:: text

   LIBERTY FAIL flat_slow: unreadable line in /tmp/bad_garbled.ports: apb_paddr[9] input max 9509.8 extra
   LIBERTY FAIL flat_slow: no port compared in 2 classes, first dac_valid setup; 2 checks timed at one level only, ...

A first run of the check stopped at the comparison on a Tcl error after both
flat sessions had timed their ports, and ``make`` reported it as ``LIBERTY
FAIL flat_slow: the timer stopped``.

Not checked
-----------

TT was not compared, nor mode shift, since the views are written in func.
The comparison uses the layout's own extraction, from which the views are
written. Sign-off extracts afresh, and on its extraction the cluster's own
registers see ``clk`` 11.2 ps later at SS on average (Integration notes, Port
budgets), which moves the port slacks of sign-off against both levels here.
The check was not among the own checks of ``make signoff`` while it failed
on the reset inputs. Since release 1.2.1 it is among release 1.1's and the
1 GHz grade's, whose views model the reset inputs; release 1.0's views still
fail it.
