Kangravalley-CST specification
==============================

The compensation-method switching solver tile, ``cst_tile``, solves one linear
subnetwork of a real-time power-electronics simulation in every time step of
180 cycles of ``clk``: 200 ns in release 1.1 at 900 MHz, and 180 ns in the
1 GHz grade (section Speed grades). The subnetwork has ``NODES`` nodes,
``2 x NODES`` branch companions, three source injections, two transmission-line
ends and four ideal switches. The linear part is reduced offline to the
symmetric inverse conductance matrix R, the Thevenin columns T and the
symmetric 4 x 4 Thevenin block Zth. The switches are applied each step by the
compensation method. The tile is hardened once in ASAP7 and placed sixteen
times in the cluster top, ``cst_cluster``, which adds the APB3 slave, the step
timer, the gate-state and source capture and the result packer for the DAC
streamer.

This document fixes the arithmetic and the algorithm bit by bit. Ports,
frames, registers and the ordering of events are given in the Interface
document. The reference model implements both documents, and the RTL must
match it bit for bit.

This document describes release 1.5. Release 1.1 changed only the outcome of
a step in which a pivot faults (section Pivot fault). A step without a fault
computes exactly as in release 1.0 from the state that it starts with. The
released tree holds release 1.0's RTL and model. The patch ``eco/eco1.patch``
changes the sequencer, the model and the testbenches, and make applies it to
a copy of the tree in ``build/eco1/src``. The change adds no port or
register, and the cluster's RTL is unchanged. Release 1.4 gives command 3 a
meaning, clear and hold (section Clear and hold), by the patch
``eco/eco2.patch``, which make applies after the first to a copy in
``build/eco2/src``. Release 1.5 forms the branch injection of every step from
the configuration that the step reads and releases ``src_ready`` from the
core's own reset (section Release 1.5). Its RTL change, ``eco/r15.patch``, is
applied after the first two patches in ``build/r15/src``, and the same change,
``eco/grade_r15.patch``, after the first patch alone in the 1 GHz grade's
copy, ``build/grade_1ghz/src``.

Speed grades
------------

Release 1.1's function is built in two speed grades, which differ only in the
period of ``clk``:

===============  ===================================  ==============  =========  ===================
grade            levels                               ``clk``         time step  port-register skew
===============  ===================================  ==============  =========  ===================
release 1.1      ``cst_tile``, ``cst_cluster``        900 MHz,        200 ns     55.5 ps
                                                      1.111 ns
1 GHz grade      ``cst_tile_1ghz``,                   1 GHz,          180 ns     50 ps
                 ``cst_cluster_1ghz``                 1.000 ns
===============  ===================================  ==============  =========  ===================

The 1 GHz grade computes release 1.1's function bit for bit. Its present
layout carries the two mends of release 1.5 (section Release 1.5), and its
first layout carries the defects that they mend. The grade keeps every
cycle figure of this document and of the Interface document: a step of 180
cycles, the line words 72 cycles after the strobe beat, the result beat 93
cycles after it and a frame hop of 2 cycles. It keeps every port, pin and
outline, so it is a drop-in for release 1.1 at both levels. What differs is the
period of ``clk`` and what follows from it: the time step, 180 cycles of the
grade's ``clk``, is 180 ns, so the step rate is 11.1% higher (5.56 against
5 million steps a second) and the DAC streamer and the host see every event
10% sooner; and the skew between the port registers and their mean clock
arrival that sign-off allows, 5% of the period, is 50 ps (Clocks, resets and
timing budgets, section The 1 GHz grade).

The hardware does not know the time step; it is a matter of the configuration.
The host computes every coefficient for the grade's time step: the branch
gains dt/L and 4C/dt (section Sign conventions), and the R, T and Zth that
follow from them, since the companion conductances are part of the network's
conductance matrix. It splits networks into tiles at lines whose delay is one
step, 180 ns on the 1 GHz part, because a line word reaches the neighbour in
time for its next step. Coefficients computed for 200 ns are wrong on the
1 GHz part: they make every time constant 10% shorter in time. A series RL
circuit with a time constant of 10 us, 50 steps of 200 ns, run on such
coefficients every 180 ns follows a time constant of 50 of its steps, 9 us,
and reads 63.2% of its final current at 9 us where the circuit is at 59.3%,
3.9% off against the 2% bound of the model's convention checks, which fail on
such coefficients (Reference model, Convention checks).

Spare cells
-----------

Release 1.3 lays out release 1.1's function again at 900 MHz with spare cells
at both levels, so that the next functional change can be made in metal only.
Its levels are ``cst_tile_spare`` and ``cst_cluster_spare``, whose cells keep
the names ``cst_tile`` and ``cst_cluster``. The clocks, modes, ports, outline
and pins are release 1.1's, so release 1.3 is a drop-in for release 1.1 in
layout, pins and timing. It is not a drop-in for scan, because its spare
flip-flops lengthen the chains. The RTL, the reference model and the benches
are release 1.1's. The spares are added in the placement stage of the layout,
and no synthesized netlist holds them.

A spare group holds the gates that small fixes use, a tie of each level and,
where the group has one, a scan flip-flop. Each gate input is tied to the
level that the table gives, so that every output is constant, and every
output is left open. All the cells are RVT.

===========  ===============  =================================
function     cell             input tie
===========  ===============  =================================
``nand2a``   ``NAND2x1``      high
``nand2b``   ``NAND2x1``      high
``nor2a``    ``NOR2x1``       low
``nor2b``    ``NOR2x1``       low
``and2``     ``AND2x2``       high
``or2``      ``OR2x2``        low
``inva``     ``INVx1``        low
``invb``     ``INVx1``        high
``buf``      ``BUFx2``        low
``aoi21``    ``AOI21x1``      high
``oai21``    ``OAI21x1``      low
``ao22``     ``AO22x1``       low
``xor2``     ``XOR2x2``       low
``tiehi``    ``TIEHIx1``      none, drives the group's high net
``tielo``    ``TIELOx1``      none, drives the group's low net
``sdff``     ``SDFHx1``       D low
``rsta``     ``DFFASRHQNx1``  D low, SETN and RESETN high
``rstb``     ``DFFASRHQNx1``  D low, SETN and RESETN high
===========  ===============  =================================

Each cell is named ``spare_<group>_<function>`` and each tie net
``spare_<group>_high`` or ``spare_<group>_low``, so that scripts find them by
query. Every spare cell is fixed. The gates, the ties and the tie nets carry
dont_touch, so that no repair removes or resizes them. The flip-flops carry
none, because the tree builder stops at a dont_touch sink.

The scan flip-flop ``sdff`` takes the ungated clock on ``CLK`` and
``scan_en`` on ``SE``, and joins the chain of the logic around it (Clocks,
resets and timing budgets, section Release 1.3). Each chain gains an even
number of them, so that it keeps release 1.1's polarity. The reset pair
``rsta`` and ``rstb`` stands in one group of each strip of the cluster, on the
strip's clock. Like the reset synchronizers, its flip-flops have no scan twin
and stay off the chains.

The tile holds 32 groups, ``g00`` to ``g31``, on a grid of four columns and
eight rows over the core, each with a scan flip-flop. The rule is that every
site lies within 15 um, Manhattan, of a group's centre, and the grid leaves
no site further than 14.28 um from its nearest group (Tile floorplan, section
Spare cells). Each of the tile's four chains takes the eight flip-flops of two
grid rows, chain 0 those of the southern two.

The cluster holds 98 groups along its strips and its channel, none inside a
tile (Cluster floorplan, section Spare cells):

=========  ======================  ===================  =============  ==========
strip      groups                  scan flip-flops      clock, chain   reset pair
=========  ======================  ===================  =============  ==========
west       ``w00`` to ``w16``      all 17               ``clk``, 8     ``w08``
east       ``e00`` to ``e16``      all 17               ``clk``, 8     ``e08``
north      ``n00`` to ``n31``      ``n00`` to ``n07``,  ``pclk``, 9    ``n04``
                                   over the APB units
channel    ``c00`` to ``c31``      none                 --             --
=========  ======================  ===================  =============  ==========

Release 1.3 computes release 1.1's function bit for bit and keeps every cycle
figure of this document and of the Interface document, the constraints and
the timing budgets. What changes is the length of the chains. Each tile chain
gains 8 flops, each of the cluster's chains 0 to 7 gains 64, chain 8 gains 34
and chain 9 gains 8 (Integration notes, section Release 1.3). The layouts are
new, and so are their netlists and views.

Parameters
----------

================  =====================================================
name              value
================  =====================================================
``NODES``         6, chosen from the first synthesis (accepted 6 to 10), a parameter of ``cst_tile``
branches          ``2 x NODES``
switches          4
sources           3, injected at nodes 1, 2 and 3
line ends         west at node 0, east at node ``NODES - 1``
step period       180 cycles of ``clk`` (200 ns at 900 MHz, 180 ns at 1 GHz)
================  =====================================================

Number formats
--------------

All values are two's complement integers. The physical scaling is a matter of
the configuration and is not seen by the hardware.

====================  ======  ==================================================
quantity              bits    format
====================  ======  ==================================================
state                 24      node voltages, currents, histories, sources
coefficient           18      R, T, Zth, switch resistances, gains
accumulator           48      exact sum of products
impedance (solver)    24      Q20.4: four fraction bits below the coefficient LSB
factor L              18      Q2.16
reciprocal mantissa   18      Q1.17, unsigned value in [0.5, 1)
====================  ======  ==================================================

The coefficient shift ``s`` (control word bits 4:0) sets the binary point of
the coefficients: a coefficient c stands for c x 2^-s. Values 20 to 31 are
treated as 19.

Rounding and saturation
-----------------------

``rnd(x, k)`` divides x by 2^k and rounds to nearest, ties away from zero::

   rnd(x, 0) = x
   rnd(x, k) = (x + 2^(k-1)) >> k          for x >= 0
   rnd(x, k) = -((-x + 2^(k-1)) >> k)      for x < 0

``sat24(x)`` clamps x to [-2^23, 2^23 - 1] and ``sat18(x)`` to [-2^17, 2^17 - 1].
Every clamp that changes a value sets the step's saturation flag. The write-back
of a lane is ``wb(x) = sat24(rnd(x, s))``. Every sum in this document is
formed exactly and rounded once, so the order of its terms does not matter.

Configuration words
-------------------

The coefficient store holds ``W = NODES(NODES+1)/2 + 7 NODES + 21`` words of 18
bits (84 at ``NODES`` = 6). In ring order, word 0 first:

=====  ==========================  ==================  ===============================
group  content                     words               order
=====  ==========================  ==================  ===============================
R      inverse conductance matrix  NODES(NODES+1)/2    upper triangle by rows:
                                                       R[0][0], R[0][1] .. R[0][N-1],
                                                       R[1][1], ..
T      Thevenin columns            4 NODES             by node, then switch:
                                                       T[0][0] .. T[0][3], T[1][0] ..
Zth    Thevenin block              10                  upper triangle by rows
Rsw    switch resistances          8                   Ron[0], Roff[0], Ron[1], ..
g      branch gains                2 NODES             g[0] .. g[2N-1]
y      line gains                  2                   y_west, y_east
B      branch words                NODES               word k: branches 2k and 2k+1
C      control word                1
=====  ==========================  ==================  ===============================

R and Zth are symmetric, so R[m][n] = R[n][m] is read from the stored upper
triangle. Branch gains are twice the branch conductance and line gains twice
the line admittance, both in coefficient units.

Branch word k holds branch 2k in bits 8:0 and branch 2k+1 in bits 17:9. Each
branch field is:

=====  ================================================================
bits   meaning
=====  ================================================================
3:0    node a (the history J leaves node a)
7:4    node b (the history J enters node b)
8      type: 0 inductive (sigma = +1), 1 capacitive (sigma = -1)
=====  ================================================================

A node code from 0 to ``NODES - 1`` names that node. Any other code is ground,
whose voltage reads as 0 and which receives no injection.

Control word:

=======  ===========================================================
bits     meaning
=======  ===========================================================
4:0      coefficient shift s
8:5      result select 0: node whose voltage goes in result channel 0
12:9     result select 1: node for channel 1
17:13    reserved, write 0
=======  ===========================================================

A select of ``NODES`` or more gives a channel value of 0.

Step operations
---------------

A step command (see the Interface document) starts a step. The inputs of a
step are the switch states ``sw[3:0]`` (1 = conducting), the source samples
``src[0..2]``, the line histories received from the west and east neighbors
(``hw`` and ``he``, the last word received on each side, 0 after reset or a
clear), and the branch histories ``J[k]`` as the previous step left them (0
after reset or a clear). N below stands for ``NODES``.

1. Injection. For every node n::

      i[n] = sat24( sum over k with b_k = n of J[k]
                  - sum over k with a_k = n of J[k]
                  + src[n-1]   (n = 1, 2, 3)
                  - hw         (n = 0)
                  - he         (n = N-1) )

   The node codes a_k and b_k are those of the configuration that the step
   reads, so a branch whose codes were changed by a reload between two steps
   injects its history at its new nodes in the first step after the reload.
   A branch with a_k = b_k injects nothing. Then the lanes form::

      e[w]  = wb( sum_n T[n][w] * i[n] )        w = 0..3
      v0[n] = wb( sum_m R[n][m] * i[m] )        n = 0..N-1

2. Impedance. In Q20.4, for 0 <= p <= q <= 3::

      z[p][q] = ( Zth[p][q] + (p == q ? (sw[p] ? Ron[p] : Roff[p]) : 0) ) << 4

3. Factor and solve (see Solver below) give the compensating currents
   ``ic[0..3]``.

4. Node voltages::

      v[n] = sat24( rnd( (v0[n] << s) - sum_w T[n][w] * ic[w], s ) )

5. Line histories out, then branch histories::

      h_west = sat24( rnd( -(y_west * v[0])   - (hw << s), s ) )
      h_east = sat24( rnd( -(y_east * v[N-1]) - (he << s), s ) )
      J'[k]  = sat24( rnd( sigma_k * (g[k] * v[a_k] - g[k] * v[b_k] + (J[k] << s)), s ) )

   ``h_west`` leaves on ``w_line_out`` and ``h_east`` on ``e_line_out``. The new
   histories J' replace J and feed the injection of the next step. A step in
   which a pivot faults makes no part of step 5 (section Pivot fault).

The result channels carry ``v[sel0]`` and ``v[sel1]``.

Sign conventions
~~~~~~~~~~~~~~~~

J is the current that leaves node a through the branch's companion source, so
it is subtracted at a and added at b. For the trapezoidal rule with step dt,
an inductor L has g = dt/L and sigma = +1, and a capacitor C has g = 4C/dt and
sigma = -1 (g is twice the companion conductance, which is already part of R).
A line end sends h, the current that leaves the line-end node into the line,
and the receiver subtracts it at its own line-end node. y is twice the line
admittance 1/Zc, whose conductance is part of R at both ends. dt is the time
step of the grade that runs the configuration, 200 ns in release 1.1 and
180 ns in the 1 GHz grade. The model checks these conventions in floating
point against the circuit solution of a series RL circuit, an RC circuit, a
floating inductor between two nodes and one line segment between two tiles,
at the time step of each grade.

Solver
------

Z is factored as L D L' by right-looking elimination on its upper triangle,
without pivot search, pivot by pivot for j = 0 to 3::

   d[j]               = z[j][j]
   (rm[j], p[j])      = recip(d[j])
   L[q][j]            = sat18( rnd( z[j][q] * rm[j], p[j] + 1 ) )               q > j
   z[q][r]            = sat24( rnd( (z[q][r] << 16) - L[q][j] * z[j][r], 16 ) ) j < q <= r

Every z on the right is the value before pivot j's update. The solve then
runs forward, through the diagonal and back::

   y[0]  = e[0]
   y[q]  = sat24( rnd( (e[q] << 16) - sum_{k<q} L[q][k] * y[k], 16 ) )         q = 1..3
   x[q]  = sat24( rnd( y[q] * rm[q] * 4, p[q] + 15 - s ) )                       q = 0..3
   ic[3] = x[3]
   ic[q] = sat24( rnd( (x[q] << 16) - sum_{k>q} L[k][q] * ic[k], 16 ) )        q = 2, 1, 0

The diagonal step divides by the pivot and applies the coefficient shift, since
``x = y * 2^s / (d / 16)``. Its shift is at least 0 for every s up to 19.

Pivot reciprocal
~~~~~~~~~~~~~~~~

``recip(d)`` returns a mantissa rm in Q1.17 and the position p of the
pivot's leading one, so that 1/d = (rm / 2^17) x 2^-p.

1. Fault. If d < 16 (a pivot below one coefficient LSB, zero or negative), the
   result is rm = 2^17 - 1 and p = 4, the largest reciprocal, the step's
   pivot-fault flag is set, and the step ends as section Pivot fault gives.
   The test is made on the leading-one position (p < 4, or the sign bit set)
   before any product is formed.
2. Normalise. p is the position of the leading one of d (4 to 22), and
   ``m = d << (22 - p)``, so that bit 22 of m is set and m / 2^22 lies in [1, 2).
3. Seed. ``k = m[21:14]``, the eight bits after the leading one, indexes a
   256-entry table::

      seed[k] = round(2^26 / (513 + 2k))

   which is the reciprocal of the interval's midpoint in Q1.17 (130816 for k = 0,
   65600 for k = 255). The division rounds half up; no entry is a tie.
4. Newton-Raphson step, with truncation written as an arithmetic shift::

      t  = m * seed[k]                      (Q2.39)
      f  = (2^40 - t) >> 17                 (Q2.22)
      y1 = (seed[k] * f + 2^21) >> 22       (Q1.17)
      rm = min(y1, 2^17 - 1)

The relative error of rm is below 2^-16 over the whole range (the model
measures 8.8e-6 over every mantissa). The clamp to 2^17 - 1 acts only on
pivots that are exact powers of two and is not a saturation, so it sets no
flag.

The review case of two parallel switches (every Zth entry 1018, Ron 1,
Roff 131071) needs 1/1019 to better than one part in a thousand to keep the
switch voltage's sign, and the reciprocal gives it to about one part in
100,000. The solve as a whole is less exact there: with switch 0 off and
another on, a factor of about 0.008 keeps only about nine significant bits in
Q2.16, and the switch voltage, a difference of two values about 1000 times
larger, differs from floating point by up to 23% while keeping its sign.

Clear and hold
--------------

Release 1.4 is the first change made on release 1.3, and it is made in metal
only. Its levels are ``cst_tile_eco2`` and ``cst_cluster_eco2``, whose cells
keep the names ``cst_tile`` and ``cst_cluster``. Every cell of release 1.3
keeps its master and its place, spare cells take the new logic where the
released gates cannot, and only the wires of the changed nets move, on M2 to
M4 and the cuts V1 to V3 (Integration notes, section Release 1.4). The clocks, modes,
ports, outline, pins, scan chains and timing budgets are release 1.3's. The
1 GHz grade carries no spares, so it stays release 1.1's function.

Until release 1.3 a host had three commands for a launched step: step, clear
and step, and hold. To take the simulated network out of service with its
histories at zero, it could only issue a clear and step and then holds. That
step injects the sources and line words of its own cycle, so the tile was
left with histories that were not zero, and the next run did not start from
rest. Command 3 was reserved: the cluster refused it with PSLVERR, and a tile
took it as a hold. In release 1.4 command 3 is clear and hold. In cycle 0 it
clears what a clear and step clears, and it is otherwise a hold (Interface,
section Clear and hold). The next step then starts from rest: with every tile
of the row given the same command, its result beats equal bit for bit those
of a clear and step in that step, apart from flag 5.

In the tile only the sequencer changes. Its ``clear`` register takes bit 0 of
the command, where it compared the command with 1, and its ``consume``
register is set for every accepted command but a plain hold (2), where it was
set for commands 0 and 1 only. The state registers clear the histories and
the received line words on ``consume`` with ``clear``, so the first cycle of a
clear and hold is exactly that of a clear and step: the histories and the
received line words are cleared, pending words are taken, and a word that
arrives in that cycle is kept, is pending and is not an overrun. The
sequencer's ``hold`` still blocks the history, voltage and line issues and
flags 0 and 1. The state registers must not take ``form`` in place of
``consume``, because a plain hold sets ``form`` too and would then end the
pending state of a word that waits through it, and with it the word's overrun
flag. In release 1.4 ``consume`` also cleared the branch injection sum, which
only the history write-backs rebuilt and a hold does not issue.

In the cluster, the APB slave's term that refused the value 3 is removed, and
the core registers' update of COMMAND at a launch clears bit 0 alone (1
becomes 0, 3 becomes 2). No register, port or clock is added at either level.

Release 1.5
-----------

Release 1.5 is release 1.4's function with two mends, laid out anew at
900 MHz with the spare cells of release 1.3. Its levels are ``cst_tile_r15``
and ``cst_cluster_r15``, whose cells keep the names ``cst_tile`` and
``cst_cluster``. It is a drop-in for release 1.4 in outline, pins and timing
budgets, but not in chain lengths (Integration notes, section Release 1.5).
The 1 GHz grade is laid out again with the same two mends and otherwise keeps
release 1.1's function, so it still refuses command 3. Releases 1.0 to 1.4
and the grade's first layout carry both defects.

The tile forms the injection of each step from the branch histories as they
stand and from the node codes that the store holds in that step (section Step
operations). Releases 1.0 to 1.4 kept an injection sum for each node instead,
built as each J' was written back with the branch word of that moment and
cleared by ``consume``. After a reload between steps that changed a branch's
node codes, the first step therefore injected the standing histories at the
old nodes.

In release 1.5 ``cst_state_regs`` forms the injection one node a cycle. The
injection register of node n is written at the end of cycle 1 + n (``form``
is cycle 1). Each of the 2 ``NODES`` branches gives J[k] when b_k = n and
a_k differs, -J[k] when a_k = n and b_k differs, and 0 otherwise. Each
negation is taken as the complement of J[k], and a count of the leaving
branches adds their ones, so that every term adds in one adder tree. The tree
adds the source sample of nodes 1 to 3, captured with the strobe, and
subtracts the west word held in cycle 1 at node 0 and the east word snapshot
taken in cycle 1 at node ``NODES - 1``. The sum is clamped to 24 bits as
before, and a clamp sets flag 0. A clear (commands 1 and 3, command 1 alone in the grade) zeroes the
branch and line terms. The coefficient store gives its ``NODES`` branch words
in parallel (``branch_words``) in place of the one word that the write-back
selected, and the history write-backs write the histories and nothing else.
After a pivot fault each lane still writes J back unchanged.

The schedule keeps every figure. The e phase first reads node n's injection
in cycle 2 + n, the cycle after it is written and the cycle in which release
1.4 first read it too, so no cycle is added. The line words still leave 72
cycles after the strobe beat and the result beat 93 cycles after it, a frame
hop is 2 cycles and a step 180. A configuration word at the W pins no later than the strobe beat is
in the store from cycle 1, so the whole step reads the new node codes. A word
that arrives later reaches a busy tile, and the step's results are not
specified, as before. The tile has 277 fewer registers than release 1.4, 4,669
against 4,946, and 24,206 cells against 24,663 at 900 MHz (the tile's
synthesis of release 1.5 and that of release 1.3, whose registers release 1.4
keeps).

In the cluster, no port may accept a transfer while the logic behind it is in
reset. Releases 1.0 to 1.4 took ``src_ready`` from ``u_port_reset``, a second
two-flop synchronizer of ``rst_n``, while the source capture
(``source_taken`` in ``u_frame_launch`` and the sample buffer) leaves reset on
``core_rst_n`` from ``u_core_reset``. The two first stages sample the same
asynchronous release each on its own, so ``src_ready`` could rise one edge
before the capture left reset, and a waiting beat was acknowledged and never
written. In release 1.5 and the grade, ``u_port_reset`` and ``u_dac_reset``
are one-flop stages (``cst_reset_stage``) that ``rst_n`` clears at once and
that load ``core_rst_n``. ``src_ready`` and the enable of ``dac_valid`` fall
as soon as ``rst_n`` falls and rise one cycle after the core logic leaves
reset (Interface, section Launch). Every other reset of the core domain
comes from ``core_rst_n``, the tiles' two reset registers included. The APB
side's ``u_core_alive`` is a ``pclk`` synchronizer of the same ``rst_n`` and
is unchanged (Design review, row R3).

Pivot fault
-----------

A step or a clear-and-step in which any of the four pivots faults still makes
steps 1 to 4 with the largest reciprocal, and its result channels carry the
node voltages v that these give. It then keeps the tile's state:

- no branch history is written, and every J keeps the value that it had at
  the start of the step, so the next step's injection is the same as this
  step's;
- neither ``h_west`` nor ``h_east`` is sent, and each neighbor uses its last
  received word again at its next step, as after a hold.

The clear of a clear-and-step takes effect at the start of the step, before
any fault is known, so after a faulted clear-and-step, J and both received line
words are 0. The node voltages are kept as computed and are those that a
following hold reports (see the Interface document, section Pivot faults).

This behaviour is new in release 1.1. Release 1.0 completed a faulted step
with the clamped reciprocal, wrote the histories J' and sent the line words
that followed from it. In a system run these saturated values fed every later
step of the tile and, through the line words, both neighbors, so one
configuration that left a node floating in one switch combination corrupted
the row for the rest of the run.

Flags
-----

Each step reports, in its result beat, the flags of the Interface document.
The saturation flag is set by any clamp in steps 1 to 5, the solver included.
The pivot-fault flag is set when any of the four pivots faults. A faulted step
completes on schedule, and its saturation flag counts only the clamps of steps
1 to 4 and the solver, because it makes no write-back of step 5. This is new
in release 1.1. In release 1.0 a faulted step also counted the clamps of its
line and branch histories. A hold sets neither flag, even when its solver
faults.

Schedule
--------

The tile runs one fixed schedule for every step, whatever its data, command
or configuration: the sequencer counts from the strobe, and the solver's
currents are ready in a fixed cycle. Cycle 0 is the cycle in which the strobe
beat is in the west input register (see the Interface document). An op issued
to a lane in cycle c reads its operands in cycle c + 2 and writes its result
in cycle c + 6. At ``NODES`` = 6:

==============  ======================================================================
cycle           event
==============  ======================================================================
0 to 11         e = T' i issued, one node a cycle, e[0] and e[1] first
1               the solver starts and forms z from the step's switch states
1 to 6          i[n] formed, node n in cycle 1 + n, from the histories and the node
                codes that the store holds
2, 14, 26, 38   the reciprocals of pivots 0 to 3 start, each ready five cycles later
12 to 29        v0 = R i issued
12, 13, 18, 19  e[0], e[1], e[2] and e[3] reach the solver
32, 35, 38      the forward substitution takes e[1], e[2] and e[3]
43              the pivot-fault bit is final
56              ic ready
56 to 68        v issued; the line histories in cycle 64, at the pins in cycle 71,
                unless a pivot faulted
73 to 84        branch histories J' issued, each J unchanged if a pivot faulted
91              result beat ready, at the pins in cycle 92 unless forwarded beats
                go first
==============  ======================================================================

Seen from the pins, the line words leave 72 cycles after the strobe beat is at
the W pins (``line_latency_cycles``), and the result beat 93 cycles after it,
or later by one cycle for each forwarded beat in its way. The e words reach
the solver at least 17 cycles before it needs them, so the solver never waits
for them. A hold runs the same schedule without writing state or sending line
words, so its beat leaves at the same time as a step's. A clear and hold runs
it too, after its clear in cycle 0.

A step in which a pivot faults runs the same schedule too, with the same
latencies. The solver's fault bit is cleared when the solver starts and is
final in cycle 43, when pivot 3's reciprocal is ready. The first op that it
changes is the line slot in cycle 64, whose valid it removes, as a hold does.
The history ops are still issued, with the voltage terms replaced by zero and
the history taken with a positive sign, so each lane writes back
rnd(J << s, s) = J and no clamp can occur. In releases 1.1 to 1.4 these
write-backs also rebuilt the branch injection sum of the next step, which is
why they could not be dropped. In the RTL of release 1.1 only the sequencer
differs from release 1.0. The fault bit was already one of its inputs, so no
register or port is added.

For other values of ``NODES``, the injection is formed in cycles 1 to
``NODES``, node n in cycle 1 + n, and the e phase first reads node n in cycle
2 + n. The e phase takes 2 ``NODES`` cycles, the v0 phase ``NODES`` x
ceil(``NODES`` / 2), the node voltages 4 ceil(``NODES`` / 2) + 1 and the branch
histories 2 ``NODES``. The node voltages start in cycle 56, or in cycle
2 ``NODES`` + ``NODES`` x ceil(``NODES`` / 2) + 4 if that is later; the
line histories are issued 8 cycles after that start, the branch histories
follow the node voltages after a gap of four cycles, and the result beat is
ready after a further gap of six cycles. The solver's schedule does not
depend on ``NODES``, so the fault bit is final in cycle 43 and known before
the line slot for every ``NODES``.
