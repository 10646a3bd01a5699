Reference model
===============

The reference model computes, bit for bit, what ``cst_tile`` and
``cst_cluster`` produce for a given configuration and input sequence. It
implements the arithmetic of the Kangravalley-CST specification and the frame,
flag and line-link behaviour of the Interface document. The testbenches compare
the design with the cases that the model writes into ``tests/cases/``. The
model needs Python 3.11 and NumPy, and nothing else.

This document describes the model of release 1.5. The released tree holds
release 1.0's model. The patch ``eco/eco1.patch`` changes it in the copy of
the tree that make writes to ``build/eco1/src``, where only the tile step
differs, in a step in which a pivot faults. The patch ``eco/eco2.patch``,
applied after it in ``build/eco2/src``, adds command 3, clear and hold. The
patch ``eco/r15.patch``, applied after both in ``build/r15/src``, gives the
branch injection a method of its own with the same results, and adds the
reload cases of both levels, in which a case may hold several configurations.
The 1 GHz grade's copy in ``build/grade_1ghz/src`` takes release 1.1's model
with the same change (``eco/grade_r15.patch``).

Organisation
------------

==============================  ==========================================================
file                            content
==============================  ==========================================================
``model/cst_model.py``          rounding and saturation, the pivot reciprocal, the
                                configuration words, the tile step and the cluster with
                                its line ring and DAC bursts
``model/networks.py``           test networks in floating point, their reduction to R, T,
                                Zth and gains, the choice of the coefficient shift, and
                                the source samples
``model/check_conventions.py``  circuit-theory checks of the sign conventions, and the
                                fixed-point tile against floating point
``model/gen_cases.py``          the testbench cases
==============================  ==========================================================

The tile step is written once. An arithmetic object supplies rounding,
saturation, shifts and the reciprocal. ``FixedArithmetic`` uses Python
integers of unlimited width, applies ``rnd``, ``sat24`` and ``sat18`` exactly
as the specification writes them, and records every clamp and every pivot of
the step. ``FloatArithmetic`` runs the same formulas in real numbers, without
rounding or clamps and with an exact reciprocal. ``NODES`` is a parameter of
the tile from 6 to 10. The cases use 6, set by the constant ``NODES`` in
``model/cst_model.py``.

A tile keeps its branch histories, node voltages, the last west and east line
words, a pending bit for each side and the two sticky flags. A received word
sets the pending bit, and a word that arrives while the bit is set raises
flag 3. A step, a clear-and-step and a clear and hold clear both pending
bits. A hold leaves them set, so a word that arrives after a hold and before
the next step raises flag 3. A clear-and-step sets the branch histories and
both line words to 0 before the step runs. A clear and hold (command 3, from
release 1.4) does the same clear and is then a hold, with flags 4 and 5 in
its beat. Bit 0 of the command is the clear and bit 1 the hold. A dropped
strobe raises flag 2. Flags 2 and 3 go into the next result beat and are then
cleared.

A step or clear-and-step in which a pivot faults returns as soon as the node
voltages are formed. Its result has ``sent`` false and no line words, the
branch histories keep their values, and its flags are flag 1, the saturation
flag of the clamps made up to then (injection, e, v0, the solver and the node
voltages) and the step's other flags. This is new in release 1.1. The model of
release 1.0 went on to the line and branch histories of a faulted step and
sent both words. The tile keeps its histories by writing each J back
unchanged (Specification, section Schedule), and the model simply keeps them,
so that write-back is checked by the results of the steps that follow a
fault. The model forms each step's injection from the histories and the node
codes of the configuration in use, as the tile of release 1.5 does.

The cluster holds sixteen tiles, tile t = 8 row + column. After each step every
line word that was sent is delivered to its receiver, to be used at the next
step. Inside a row, ``e_line_out`` of column c feeds ``w_line_in`` of column
c + 1, and ``w_line_out`` of column c + 1 feeds ``e_line_in`` of column c. The
west line outputs of the two column-0 tiles feed each other's west inputs, and
the east outputs of the two column-7 tiles feed each other's east inputs. Step
numbers start at 0 and count every launched step, holds included. A tile
that holds, or whose pivot faults, sends no word, and its neighbours use their
last word again.

Running
-------

============================================  ==================================================
command                                       result
============================================  ==================================================
``python3 model/gen_cases.py``                rewrites every file in ``tests/cases/``
``python3 model/gen_cases.py --check``        regenerates into a temporary folder and exits 1
                                              if ``tests/cases/`` differs, lacks a file or
                                              holds a file that is not generated
``python3 model/check_conventions.py``        one PASS or FAIL line for each check, then
                                              ``CONVENTIONS PASS`` or ``CONVENTIONS FAIL``;
                                              exits 1 on any failure, including a check that
                                              could not run
============================================  ==================================================

Importing ``model/cst_model.py`` asserts the rounding examples
rnd(-5, 1) = -3, rnd(-4, 1) = -2 and rnd(5, 1) = 3, and the seed entries
130816 and 65600. Generation takes a few seconds and the checks about two.
Every random choice comes from a seeded ``numpy.random.Generator``, so the
cases are the same on every run.

Convention checks
-----------------

The first checks run the floating-point tile on small six-node networks and
compare it with the circuit solution. Unused nodes have 1 ohm to ground and
carry the spare switches. Each check that builds a network runs at the time
step of each grade, 200 ns (release 1.1) and 180 ns (the 1 GHz grade), on the
same circuits with coefficients computed for that step (the step is a
parameter of ``model/networks.py``, whose default of 200 ns the cases use). One
more case runs the series RL check every 180 ns on coefficients computed for
200 ns, and the script requires that check to fail: it reads 4.2% against its
2% limit, where the 9 us and 10 us step responses alone part by up to 3.9%.

==================================  =================================================  ==================
check                               reference                                          limit
==================================  =================================================  ==================
series RL                           10 V, 10 ohm, time constant 10 us: the             2% of the final
                                    inductor current and voltage                       value
series RC                           the same with a capacitor                          2%
floating inductor                   400 V and 200 V nodes, each behind 1 ohm, with     2%, and the output
                                    an inductor between them: current and both         node must rise
                                    node voltages
switch and inductor                 a switch closed for 100 steps, then opened:        2%
                                    both exponentials
line segment                        source tile and load tile joined by one line of    1e-9 of the source
                                    one-step delay: the lattice-diagram voltages at
                                    both ends
inductor companion sign             one node with G = 1 from the companion alone       inductor current
                                    and 1 A injected                                   1 A in every step
compensation                        the converter network against a direct nodal       1e-9 relative
                                    solution with the switch resistances in G
series RL on the wrong step         the series RL check on 200 ns coefficients run     the check must fail,
                                    every 180 ns, once                                 by 3% to 5%
pivot reciprocal                    every mantissa from 2^22 to 2^23 - 1               error below 2^-16
clear and hold                      each clear and hold of case clear_and_hold that    equal bit for bit,
                                    is followed by a step, against a twin that holds   flag 5 aside
                                    and then clears and steps there
clear and hold on release 1.3       the same comparison on a tile that takes command   the check must fail
                                    3 as a hold
fixed against floating point        the converter network for 60 steps, both on the    64 LSB, no flag
                                    same quantised coefficients
parallel switches                   every Zth entry 1018, Ron 1, Roff 131071, all      sign kept where
                                    sixteen patterns and five source values            the voltage is two
                                                                                       LSB or more
==================================  =================================================  ==================

The trapezoidal rule averages the samples on either side of a switching
instant, so the switch check takes the switch as acting half a step before
its first open sample. With the companion sign reversed, the companion check
gives node voltages of 1, 3, 9 and 27.

Test networks
-------------

Branch gains are twice the trapezoidal companion conductance: dt/L for an
inductor and 4C/dt for a capacitor. Line gains are 2/Zc. The companion
conductances, the line conductances at nodes 0 and ``NODES - 1`` and the
conductances of the source resistances at nodes 1 to 3 are part of G. The
source samples are the Norton currents of the source voltages. One state LSB
is 2^-10 V for a voltage and 2^-10 A for a current. The coefficient shift is
the largest value up to 19 at which every coefficient, Roff included, fits 18
bits after rounding.

The converter network has two inverter legs on a 400 V DC link (switches 0 and
1 on one leg, 2 and 3 on the other), LC filters toward two source nodes and a
line end at each side. The random networks have a resistor to ground at every
node, a few resistors between nodes, 2 ``NODES`` inductive or capacitive
branches, of which a share float between two nodes, and four switches between
two nodes or a node and ground.

Cases
-----

The formats are those of the Verification document, section Case files. The
meta files use eight hex digits a line. The line words listed for a step are
delivered after the previous step's result beat and before the step's strobe,
so an overrun that they cause appears in that step's beat. An extra strobe
arrives while the step is busy and before its result beat.

==============  =====  =================================================================
case            steps  content
==============  =====  =================================================================
workload        60     converter network, a new switch pattern and new source samples
                       each step, and one west and one east word each step from two
                       neighbour tiles that close a ring of three; all three tiles
                       hold in steps 17, 18, 41 and 53 and clear in steps 29 and 42,
                       so no words come after a hold; extra strobes in steps 9, 18
                       and 36
switches        60     random network, each of the sixteen switch patterns three times,
                       then twelve steps in which a line word of -2^23 drives the
                       injection at node 0, then at node ``NODES - 1``, just past the
                       top, and the histories this leaves take a full-scale source at
                       nodes 1, 2 and 3 past the top too; both line-end nodes are
                       selected and R there is below one, so the clamped values show
pivots          60     Zth and Rsw written directly so that the last pivot takes the
                       values 1, 2, 4, 8, 15, 16, 17, 0 and -1 with the first three
                       pivots above 16; the fault flag is set exactly in the steps whose
                       last pivot is below 16, and no step saturates; the first twelve
                       faulting steps are each followed by a hold with the same
                       switches, whose pivot faults again but whose beat has no flag;
                       from release 1.1 a faulting step expects no line word and keeps
                       its histories
parallel        32     four switches across one node, every Zth entry 1018, Ron 1,
                       Roff 131071; each pattern twice with a new source sample
saturation      47     configuration with large gains and a Zth whose first pivot is two
                       LSB when switch 0 conducts; the inputs are chosen so that every
                       clamp (injection, e, v0, L, elimination, forward, diagonal, back,
                       node voltage, both line histories, branch histories) occurs, and
                       most steps have no clamp; each saturating step is followed by
                       a hold whose inputs, taken as a step, would clamp
                       before the node voltages, and whose beat has no flag
floating        40     every branch between two nodes except three: one with both codes
                       ground (9 and 12), one to node code 8 and one from code 15;
                       both branch types
clear_hold      32     clear and hold commands between steps, command 3 in step 14 (a
                       hold until release 1.3, a clear and hold from release 1.4), two
                       holds followed by a clear, and line words left unused by a hold
overrun         24     two words on the west, the east and both sides, extra strobes,
                       and words that meet an unused word across a hold
shifts          60     one random network under six configurations, ten steps each,
                       with the shift field 0, 19, 20, 23, 24 and 31 and result selects
                       that include ``NODES``, 9, 12 and 15; the gains follow the shift
                       (0 at shift 0) and the source and line words scale with it;
                       each configuration starts with a clear and has a hold and an
                       extra strobe
reciprocal      48     eight configurations with a diagonal Zth, so that each pivot is
                       Zth[j][j] plus Ron[j] or Roff[j]; the 64 pivots give
                       mantissas of exactly 1, just above 1 and just below 2, seed
                       indexes in each group of eight, pivot positions 4 to 21, and
                       mantissas
                       whose products carry into the low bits of the reciprocal's
                       multiplier; the sources are sized so that each x lies between
                       2^20 and 2^21.5, and each ic shows in one output
faults          40     random network in which switch 3 is a spare between two ground
                       codes with an on-resistance of 0, so that pivot 3 is 0 and
                       faults in exactly the steps in which switch 3 conducts; faulted
                       steps 6, 9, 10, 12, 24, 27, 29, 35, 37 and 38, a faulted
                       clear-and-step in step 15, a faulted step whose injection
                       clamps in step 19 and one with an extra strobe and two west
                       words in step 22; a hold after the faulted step 12 and two
                       after the faulted step 29; a west word before each odd step
                       and an east word before every third, none before a hold, both
                       before the faulted step 24 and none before step 25; new in
                       release 1.1
fault_flags     16     the spare switch of the faults case in a network with the
                       large gains of the saturation case; the faulted steps 5, 7, 8
                       and 11 clamp nothing before the node voltages, and their
                       write-backs, had they been made, would have clamped both line
                       histories and a branch history between them; step 13 is a
                       good step whose only clamps are in its write-backs; the other
                       steps and the clear-and-steps in steps 4, 6, 10 and 12 have
                       small inputs, and step 9 is a hold; new in release 1.1
clear_and_hold  32     random network with the spare switch of the faults case; clear
                       and hold after steps with histories and pending words (step 3),
                       with words arriving in its clear cycle (7, 23, 25), after a
                       faulted step (19), twice in a row (13, 14), with its strobe
                       dropped while busy (13, 25), and after a plain hold (29); a
                       plain hold with words pending through it (10); new in release
                       1.4
==============  =====  =================================================================

==============  =====  =================================================================
cluster case    steps  content
==============  =====  =================================================================
workload        10     a different random network in every tile, line impedances that
                       agree on each of the sixteen ring segments, new gate states and
                       source samples each step, command 0
short           3      other networks; step, hold, then clear-and-step
faults          24     networks of the workload's kind, with the spare switch of the
                       tile case faults in tile 7; its switch 3 conducts in every
                       third step from step 2 and in the holds, so it faults in steps
                       2, 5, 8 and so on to 23 while the other tiles run; every tile
                       holds in steps 9 and 18, each after a faulted step, and clears
                       in step 20, a faulted clear-and-step of tile 7; new in
                       release 1.1
clear_hold      16     networks of the workload's kind; clear and hold in steps 6 and
                       11, a plain hold in step 7 (COMMAND reads 2 after the launch of
                       3), restarts in steps 8 and 12; new in release 1.4
==============  =====  =================================================================

The files in ``tests/cases/`` are written by ``model/gen_cases.py`` and are
not edited by hand. The generator checks the pivots, saturation and reciprocal
cases as it writes them and stops with an error if a required pivot or clamp
is missing. It also checks the cases of release 1.1. In the tile case faults,
flag 1 must be set and no line word sent in exactly the faulted steps, flag 0
only in step 19, and the step after the first fault must start from branch
histories of both kinds. In fault_flags, the faulted steps must have no clamp
while their write-backs would have clamped all three kinds between them. In
the cluster case faults, flag 1 must be set in exactly tile 7's faulted steps,
and every tile must send its line words in exactly the steps that are neither
a hold nor one of its faults. For release 1.4, every clear and hold of the
tile case clear_and_hold must leave J, both words and both pending bits at 0,
and each that is followed by a step, and each of the cluster case clear_hold,
must equal its twin (a hold, then a clear-and-step) with flag 5 masked.
