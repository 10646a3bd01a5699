Verification
============

The reference model in ``model/`` implements the Specification and the
Interface documents bit for bit. Its generator writes the benches' cases into
``tests/cases/``, and the files there are generated: rebuild them with
``make cases``. The testbenches in ``tb/`` read the cases with ``$readmemh``,
drive the design and compare every output with them.

This document describes the benches of releases 1.1, 1.4 and 1.5 and of the
1 GHz grade. The released tree holds release 1.0's benches and cases, and the
patch ``eco/eco1.patch`` changes them in the copy that make writes to
``build/eco1/src``. The ECO's sign-off configurations run that copy from the
project's root, so each of their runs that reads a case passes
``+case_dir=build/eco1/src/tests/cases`` in place of the default
``tests/cases``. Release 1.3 runs release 1.1's benches.

Release 1.4 changes the benches, the model and the cases with the patch
``eco/eco2.patch``, which ``make eco2-source`` applies after
``eco/eco1.patch`` in the copy ``build/eco2/src``. Its sign-off
configurations, ``signoff/cst_tile_eco2.toml`` and
``signoff/cst_cluster_eco2.toml``, run that copy and pass
``+case_dir=build/eco2/src/tests/cases`` (section Release 1.4).

Release 1.5 changes them again with ``eco/r15.patch``, which ``make
r15-source`` applies after the two earlier patches in ``build/r15/src``. The
grade's copy in ``build/grade_1ghz/src`` takes the same change as
``eco/grade_r15.patch`` (section Release 1.5). Their sign-off configurations,
``signoff/cst_tile_r15.toml``, ``signoff/cst_cluster_r15.toml``,
``signoff/cst_tile_1ghz.toml`` and ``signoff/cst_cluster_1ghz.toml``, pass the
``+case_dir`` of their own copy.

Case files
----------

Every file holds one hexadecimal word a line, with no comments.

Tile case ``NAME``:

=========================  ======================================================
file                       content
=========================  ======================================================
``tile_NAME_meta.hex``     line 0: number of steps S; line 1: NODES; line 2: W;
                           line 3: number of configurations C (1 to 8)
``tile_NAME_cfg.hex``      C W words of 18 bits: each configuration in ring order
                           (the push order), configuration 0 first
``tile_NAME_in.hex``       S lines of 200 bits, one for each step
``tile_NAME_out.hex``      S lines of 116 bits, one for each step
=========================  ======================================================

A step's input line, from the most significant end:

=======  =====  ==========================================================
bits     hex    field
=======  =====  ==========================================================
199:104  24     the tile's strobe beat (strobe bit set)
103:100  1      bits 1:0 west words before the strobe (0 to 2), bits 3:2 east
99:96    1      bit 0: one extra strobe while busy; bits 3:1 the configuration
95:72    6      first west word
71:48    6      second west word
47:24    6      first east word
23:0     6      second east word
=======  =====  ==========================================================

The line words of step k are delivered after step k-1's result beat and before
step k's strobe. From release 1.4, when step k-1 is a clear and hold with the
same configuration, the first word of each side of step k comes instead in the
cycle after step k-1's strobe beat is at the pins, which is the cycle in which
the clear acts on the held words. When two words come on one side, the second
replaces the first and sets flag 3. An extra strobe is sent after the step's
strobe and before its result beat, so flag 2 appears in that step's beat. A
clear discards words that have not been used, without setting flag 3. For a
hold or a clear and hold step the two expected bits are 0 and both line fields
are 0.

A step whose configuration differs from the one in the store is preceded by a
load of its whole configuration, pushed while the tile is idle. The tile keeps its histories, node voltages, line words and
flags across the load.

A step's output line, from the most significant end:

=======  =====  ==========================================================
bits     hex    field
=======  =====  ==========================================================
115:112  1      bit 0: west line word expected, bit 1: east line word expected
111:88   6      h_west (w_line_out_data)
87:64    6      h_east (e_line_out_data)
63:0     16     the result beat
=======  =====  ==========================================================

The tile bench checks the fixed schedule of the Specification: the line
words at the pins exactly 72 cycles after the strobe beat is at the W pins,
and the result beat 93 cycles after it, or in the first cycle after that with
no forwarded beat. A line word or result beat in any other cycle is a
mismatch. ``+case`` takes one case or several separated by commas; each
further case starts with a reset and a load, since every case begins from
reset.

Cluster case ``NAME``:

============================  ======================================================
file                          content
============================  ======================================================
``cluster_NAME_meta.hex``     line 0: number of steps S; line 1: NODES; line 2: W;
                              line 3: number of configurations C (2 to 4), present
                              only from release 1.5 and only when C is above 1
``cluster_NAME_cfg.hex``      C times 16 W words: each configuration's row 0 in
                              push order, then its row 1, configuration 0 first
``cluster_NAME_in.hex``       S lines of 1220 bits, one for each step
``cluster_NAME_dac.hex``      33 S words of 32 bits, each step's burst in order
============================  ======================================================

A step's input line, from the most significant end: the command field (4
bits), ``gate_state`` (64 bits), then the three samples of tile 0 (72 bits, as
on ``src_data``), tile 1 and so on to tile 15. Bits 1:0 of the command field
are COMMAND's value for the step. From release 1.5, bits 3:2 give the step's
configuration, and a step whose configuration differs from the one before it
is preceded by a stop and a load of both rows (section Release 1.5). The
tiles keep their state across the load.

Tile bench runs
---------------

The tile bench runs once for each entry below. Release 1.1 adds the cases
faults and fault_flags to three runs, release 1.4 changes three entries
(section Release 1.4), and release 1.5 adds the case reload to two (section
Release 1.5). Every other entry is release 1.0's.

=======================================================  ==================================================
run                                                      checks
=======================================================  ==================================================
``+test=workload +case=workload``                        a strobe every 180 cycles, seven plain beats after
                                                         each and result beats from the west around each
                                                         result beat; prints ``line_latency_cycles`` and
                                                         ``frame_hop_cycles``
``+test=case +case=switches,parallel``                   each case with every strobe 2 to 6 cycles after
                                                         the previous step's outputs
``+test=case +case=pivots,reciprocal``                   the same
``+test=case +case=saturation,faults,fault_flags``       the same; faults and fault_flags are new in
                                                         release 1.1
``+test=case +case=floating,overrun,reload``             the same; reload is new in release 1.5
``+test=clear_and_hold +case=clear_and_hold``            new in release 1.4: the case with every dropped
                                                         strobe carrying command 3, then twice a core
                                                         reset inside its first clear and hold, each
                                                         followed by step 0 with its strobe and words in
                                                         the first cycle after the reset
``+test=case +case=shifts,clear_hold``                   as the other case runs; one run from release
                                                         1.4, where releases 1.0 to 1.3 and the 1 GHz
                                                         grade run ``+case=clear_hold`` and
                                                         ``+case=shifts`` apart
``+test=reset +case=workload,faults``                    for each case, its first six steps, a core reset
                                                         of several cycles in the next step that is not a
                                                         hold and one of a single cycle in the same step
                                                         again, each followed by step 0 with its strobe
                                                         and words in the first cycle after the reset,
                                                         then a reset inside a reload; faults is new in
                                                         release 1.1
``+test=frames``                                         the workload case with plain beats on both
                                                         frames, dropped strobes, early line words and
                                                         result beats all through each step
``+test=config +case=clear_hold``                        a reload read back through the store, a
                                                         configuration word while busy, and a reload with
                                                         other result selects
``+test=frames +case=overrun,faults,reload``             as ``+test=frames``; faults is new in release
                                                         1.1 and reload in release 1.5
``+test=frames +case=shifts,reciprocal,clear_and_hold``  as ``+test=frames``; clear_and_hold is new in
                                                         release 1.4
=======================================================  ==================================================

In the faults case the reset run's step is the faulted step 6. Its reset of
several cycles falls after the fault is final and before the line slot, and
its one-cycle reset after the line slot and before the result beat, so both
cut a step whose fault is already final.

Cluster bench runs
------------------

The cluster bench runs once for each entry below, with the core clock period
given by ``+period_ns``. Every run checks its own outputs and ends with
``BENCH PASS`` or ``BENCH FAIL``. Release 1.4 adds tests to the workload,
errors and stress runs (section Release 1.4). Release 1.5 adds a case to the
stop_config run and a test to the sources run, and every run checks
``src_ready`` after each core reset one cycle later than before (section
Release 1.5).

====================================================  ============================================================
run                                                   checks
====================================================  ============================================================
``+test=workload +case=workload,faults,clear_hold``   the workload case, then the faults case and the clear_hold
                                                      case, every DAC word against the model and FLAGS before
                                                      every step; prints ``step_cycles``. With
                                                      ``+reset_case=clear_hold`` the clear_hold case is first cut
                                                      by an APB reset and a core reset and then run again whole.
                                                      The case clear_hold and the resets are new in release 1.4
``+test=core_reset +pclk_ns=2.3``                     core resets swept over a configuration push and over the
                                                      first APB cycles after ``rst_n`` rises, starts refused
                                                      until both rows are loaded again, and a one-cycle reset at
                                                      a burst's header
``+test=stop_config +pclk_ns=3.1 +case=reload``       a stop that cancels a pending start, a start while running,
                                                      and configuration writes refused until STATUS shows stopped;
                                                      from release 1.5 then the case reload, stopped, loaded
                                                      again with other branch words and started
``+test=reset_reads``                                 reads cut by core resets, accesses refused at once through
                                                      a long core reset, and a start in it that has no effect
``+test=apb_reset +pclk_ns=2.7``                      pushes and reads cut by APB resets, an access waiting
                                                      across ``presetn``, and steps that go on through APB resets
``+test=start_recheck +pclk_ns=1.9``                  a load refused while a start is pending, and starts refused
                                                      once a push has passed a full row
``+test=dac_cut +pclk_ns=2.3``                        saturation and pivot-fault flags in the headers, FLAGS
                                                      cleared by writing ones, and a core reset inside a burst
``+test=sources +pclk_ns=2.1``                        source beats at the last edge that reaches a step and the
                                                      first that misses it, the beat in the first cycle after
                                                      ``rst_n`` rises, and beats through a core reset; from
                                                      release 1.5 also a beat waiting across a core reset, which
                                                      is released one edge late only in a build with
                                                      ``LATE_CORE_RELEASE``, outside the sign-off
``+test=readback +pclk_ns=1.7``                       CFG_RB0 and CFG_RB1 over a second pass of a row and past a
                                                      full row
``+test=errors +pclk_ns=2.3``                         ID, the reset values, every PSLVERR case, COMMAND's clear,
                                                      hold and step, FLAGS, and a run across the wrap of the
                                                      beats' step byte with a STATUS read ending near each
                                                      boundary; from release 1.4 also COMMAND written with 3, and
                                                      3 written around a launch edge
``+test=stress +pclk_ns=1.3 +seed=1``                 random accesses against random core and APB resets, each
                                                      outcome checked against every register state that the
                                                      earlier outcomes allow; then APB reset pulses inside one
                                                      ``pclk`` cycle, just after a core read is taken, each
                                                      followed at once by a read of COMMAND; from release 1.4
                                                      then 60 core accesses after cuts, each against the bound of
                                                      the Interface document
``+test=stress +pclk_ns=4.7 +seed=2``                 the same with another seed and APB clock
====================================================  ============================================================

The runs that read a case (workload, core_reset and, from release 1.5,
stop_config) also pass ``+case_dir``.
In release 1.0 the workload run had the workload case alone and did not read
FLAGS. The dac_cut run starts with a configuration in which every pivot
faults, and in release 1.0 it expected row 0 to write back its branch history
all the same. In release 1.1 that history stays 0.

The workload run takes ``+case`` as the tile bench does. Each case after the
first starts with a core reset of four cycles and a load of both rows, since
the model starts every case from reset. Before each step the run reads FLAGS
and compares it with the OR of the header flags of the case's bursts since
FLAGS was last cleared, and it clears FLAGS after steps 4 and 17. The run
prints ``FIGURE step_cycles``, the largest interval between the headers of
consecutive steps over both cases, which sign-off records as
``bench_step_cycles``. Sign-off also takes the cluster's workload power from
this run's activity. Most of the run's simulated time is taken by the two
loads at a ``pclk`` period of 10 ns.

The 1 GHz grade runs these benches with ``+period_ns=1``, with the two
changes of section The 1 GHz grade's bench and the tests of release 1.5.

The faults case (Reference model, section Cases) has tile 7 fault in every
third step while the other tiles run, and is new in release 1.1. Tile 7 ends
row 0, so tile 6 receives its words over the row link and tile 15 over the
east join. Because every DAC word is compared with the model, the run checks
that:

- a faulted step's beat carries flag 1 and the node voltages of that step,
  and its header carries flag 1;
- tiles 6 and 15 use tile 7's last word again in the step after each fault;
- tile 7 starts the step after a fault from the histories it had before the
  fault;
- the holds in steps 9 and 18 report the voltages of the faulted steps 8 and
  17 with flag 1 clear, in the beat and in the header;
- tile 7 starts step 21 from histories of 0 after its faulted clear-and-step
  in step 20, and tiles 6 and 15 take 0 as its word there, because the clear
  discarded its last word and the fault sent none.

The FLAGS reads check that flag 1 stays set from a fault until FLAGS is
cleared.

The STATUS reads of the errors run check when a read is taken. The read data
is held from the acknowledge's rise, and the acknowledge crosses two flops on
``pclk`` before PREADY rises, so a read may not show a step launched within
the last two ``pclk`` periods before PREADY, and it shows every step launched
before its setup.

The APB reset pulses of the stress runs follow reads whose setups are swept
over one ``clk`` period. With ``pclk`` at 1.3 ns the core answers some of the
cut reads after the APB side has left its reset, and only the tag keeps that
answer from being taken for the read of COMMAND that waits across the pulse.
With ``pclk`` at 1.7 ns or slower the sweep found no cut read answered that
late.

The 1 GHz grade's bench
-----------------------

At 1 GHz with ``pclk`` at 10 ns a step holds 18 ``pclk`` periods, and two
runs of release 1.1's cluster bench make more core-register accesses in one
step than it holds (Interface document, section APB registers): they fail on
their own boundary checks, ``APB writes of step 18 crossed the next
boundary`` and ``stop and refused writes crossed a boundary``. The tile
bench and release 1.1's cluster bench stay as they are. The grade's cluster
bench is release 1.1's with ``tb/grade_1ghz.patch`` applied after the ECO's
patch, in a copy of its own (``make grade-source``) that the grade's design
descriptions read. Every run, case, plusarg and check stays; two runs make
some accesses at another time:

- workload, FLAGS clear. Moved: the clear comes after the FLAGS read of its
  step, as before, where the step's APB time still holds the read, the clear
  and the step's COMMAND or stop write, counting six ``pclk`` periods an
  access; otherwise it comes after the read of the first later step that
  holds them. At 1 GHz the clear of step 18 of the faults case is made in
  step 20, and the clear of step 5 stays where it was. Meaning kept: FLAGS
  is still read before every step against the OR of every header since the
  last clear, and the clear still comes after a read and before the burst
  of the step in which it is made, so the count starts from that step. Only
  the step of the clear moves. The run fails if a clear finds no step with
  room, or is still waiting when the next one falls due.
- stop_config, the stop, the four refused configuration writes and the
  three reads. Moved: they begin at the first ``pclk`` edge at phase 3 or
  later of their step, in place of phase 10 to 14. Meaning kept: the stop is
  still taken after its step's boundary edge, so it takes effect at the next
  boundary, and the reads that must see the stop pending still end before
  that boundary, which the run checks as before.

The schedule follows the step time, so the patched bench passes at
``+period_ns=1.111`` too, where the clear of step 18 stays in step 18. The
workload run takes ``+flags_clear``, the steps after whose read FLAGS is
cleared (5 and 18 unless given), so that the schedule's own checks can be
seen to fail: at 1 GHz, ``+flags_clear=5,23`` ends with ``FLAGS clear of
step 23 found no step with APB time for it`` (the last step also carries the
stop) and ``+flags_clear=18,19`` with ``FLAGS clear of step 18 still waits
at step 19``, each with ``BENCH FAIL``.

The grade's copy then takes ``eco/grade_r15.patch``, which brings release
1.5's mends and tests to the grade's RTL and to both of its benches (section
Release 1.5).

Figures
-------

The figures of release 1.1 come from the function checks of the ECO's
sign-off configurations, ``signoff run signoff/cst_tile_eco1.toml --only
lock,design,bench,coverage,mutants`` and the same command on
``signoff/cst_cluster_eco1.toml``.

=============================  ===================  ======================
figure                         tile                 cluster
=============================  ===================  ======================
bench runs, run time           12, 0.33 s           12, 25.8 s
line-word latency, frame hop   72 cycles, 2 cycles  --
``step_cycles``                --                   180
lines covered                  99.9%                99.1% (1263 of 1275)
branches covered               98.5%                97.0% (526 of 542)
mutants caught, all modules    30 of 30             27 of 30
mutants caught, control        19 of 20             17 of 20
=============================  ===================  ======================

The cluster's workload run simulates 222 us and takes 8.3 s of the 25.8 s.
In both of its cases every DAC header comes at most 121 cycles after its step
boundary.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level; the cluster's draw leaves out the tile, which is mutated at its
own level. In release 1.1 the draw is made on the patched RTL, and the benches
leave the same survivors as in release 1.0. One control mutant of the tile
survives, the load enable of the reciprocal's seed register
(``rtl/cst_pivot_recip.sv``, ``stage[0]``) held at 1. It is equivalent: the
seed is a function of ``fraction`` alone, which changes only with ``start``,
and the solver's schedule starts the reciprocals 12 cycles apart while each
takes five, so a seed loaded in every cycle equals the one loaded in stage 0
whenever it is read.

Six mutants of the cluster's draw survive the cluster bench. Four are
equivalent:

=============================  ====================================================
mutant                         why no port can see it
=============================  ====================================================
a tile's scan input at 0       the tile's RTL reads no scan input; the chains are
                               stitched in layout and shifted by the scan check
``withdrawn`` kept in ACCESS   it is read only in PUSH, and a request seen low in
                               ACCESS is still low there, since ``req`` stays low
                               for at least three ``pclk`` periods
the packer loads when busy     both beat counts reach eight only while the packer
                               is idle: steps are 180 cycles apart and a burst
                               holds it busy for 34
no reject mark in the release  once the APB side has seen the core alive for a
                               cycle, the only acknowledge the core can give the
                               request still up is the marked one
=============================  ====================================================

The other two release a cut request one ``pclk`` cycle after the core is seen
alive without waiting for the marked acknowledge, or wait for an inverted mark,
which the held acknowledge gives within a few cycles. The tag keeps the late
acknowledge out either way, so only the number of wait states of the next
access to a core register changes, and the Interface document does not bound
that number. This is a weakness of the specification rather than of the bench:
a bound on those wait states would let a test catch both. Release 1.4 adds
that bound, and the stress run at 1.3 ns, which holds its test, catches both
(section Mutants of release 1.4).

The 1 GHz grade's cluster draw, made on the grade's copy of the sources with
the grade's bench before release 1.5's mends, leaves five survivors, 27 of 30
caught and 18 of 20 control mutants: a tile's scan input at 0, ``withdrawn``
kept in ACCESS, the packer loading when busy and no reject mark in the
release, which are equivalent as above, and the release of a cut request
without waiting for the marked acknowledge (``cst_apb_slave.sv``,
``release_cut``), the weakness above. None is in the accesses that the grade's
bench moves. The grade's bench adds no test for them: the first four cannot be
seen at a port, and the fifth changes only a wait-state count that the
Interface document leaves open.

Probes of the new tests
-----------------------

Each test of release 1.1 was seen to fail on RTL with one part of the change
undone or altered. The tile bench ran all its runs on each such RTL of the
tile but the last, and the cluster bench its workload and dac_cut runs on
each. Runs are named below by their cases.

==============================================  ==========================================================
RTL                                             runs that fail
==============================================  ==========================================================
line slot kept in a faulted step                tile: pivots,reciprocal, saturation,faults,fault_flags,
                                                reset with workload,faults, frames with overrun,faults;
                                                cluster: workload
voltage terms kept in a faulted history phase   tile: pivots,reciprocal, saturation,faults,fault_flags,
                                                frames with overrun,faults; cluster: workload, dac_cut
negation kept in a faulted history phase        tile: as above; cluster: workload
no history write-back in a faulted step         tile: as above; cluster: workload
release 1.0's sequencer                         tile: as for the line slot; cluster: workload, dac_cut
line slot kept, only line outputs gated         tile: saturation,faults,fault_flags, where fault_flags
                                                finds flag 0 set in a faulted step
FLAGS replaced by each header                   cluster: workload
fault register without its reset                none of the tile's reset run and the cluster's two runs
==============================================  ==========================================================

In the cluster, the faults case fails at step 3, the first step after tile 7's
first fault. With the line slot kept, tile 6 takes the faulted step's word,
and with the history phase altered, tile 7's own voltages are wrong. The
dac_cut run fails only where the voltage terms reach the history of row 0 in
its faulting configuration. The FLAGS probe fails at the first FLAGS read
after a good step has followed a fault, where the register has lost flag 1.

RTL with the line outputs alone gated passes the cluster bench. Its line slot
still runs in a faulted step, and a clamp there sets flag 0. Only the tile
case fault_flags makes such a clamp.

The fault register's missing reset is not caught, and no port can show it.
The solver's start clears the register in cycle 1 of every step, and the
register is first used by the line slot in cycle 64.

Release 1.4
-----------

Release 1.4 gives command 3 a meaning, clear and hold (Interface document,
section Clear and hold), and bounds the wait states of the first core access
after a transfer cut by a core reset (Interface document, section First access
after a cut). The tile bench tests the first, and the cluster bench both.

The released benches are locked. Releases 1.0 to 1.3 must sign off on their
benches and cases as before, so release 1.4 changes the benches, the model and
the cases only through ``eco/eco2.patch``, and its runs are those of the
patched copy in ``build/eco2/src``, as listed in ``designs/cst_tile_eco2.json``
and ``designs/cst_cluster_eco2.json``. The sign-off allows a bench twelve runs
at most, and release 1.1's lists already hold twelve at both levels. The new
tests therefore go into runs whose subject they share. In the tile, the runs of
the cases shifts and clear_hold are merged into one, which frees the entry
for the new run clear_and_hold, and the case clear_and_hold is appended to the
last frames run. In the cluster, the workload run gains a case and
``+reset_case``, and the errors and stress runs gain tests under their
released plusargs. A case appended to a run leaves the stimulus of the cases
before it as it was.

Two cases are new, the tile case clear_and_hold (32 steps) and the cluster case
clear_hold (16 steps), both described in the Reference model document, section
Cases. The generator appends them to its lists, so every earlier case keeps
its seed. Of the released case files only ``tile_clear_hold_out.hex``
changes. Its step 14, the only command 3 among the released cases, carries
flags 4 and 5 (0x30, where release 1.3 gave 0x10) with the same values, and
its step 15 starts from zero histories and line words. On release 1.4's model,
``python3 model/gen_cases.py --check`` ends with CASES PASS for 68 files and
``python3 model/check_conventions.py`` with CONVENTIONS PASS for 21 checks.

Tile tests
~~~~~~~~~~

The run ``+test=clear_and_hold +case=clear_and_hold`` powers the tile up,
loads the case's single configuration with gaps between the pushes and runs
all 32 steps with strobes 2 to 6 cycles after the previous step's outputs.
Every output is compared bit for bit with the model's, and each of the four
strobes that the case drops while the tile is busy (steps 6, 13, 22 and 25)
carries command 3. The case has a clear and hold in these places:

- after steps with histories and held words, with words pending at the clear
  (step 3), and after a faulted step (step 19);
- with both words of the next step arriving in its clear cycle (steps 7, 23
  and 25), and with two words a side pending before it, which set flag 3 in
  its own beat (step 23);
- twice in a row (steps 13 and 14), after a plain hold (step 29), and followed
  by a clear and step (step 26);
- with its own strobe dropped while a clear and hold is busy (steps 13 and
  25).

A plain hold with words pending through it (step 10) and the overrun of the
second word after it (step 11) check that a plain hold keeps its pending words
as released. Each clear and hold followed by a step without words (steps 3,
14, 19 and 29) is checked by the generator against a twin with a hold there
and a clear and step in the next step. The outputs of both are equal, flag 5
aside, or the case is not written.

The bench sends the first word of each side of the step after a clear and hold
in the cycle after the clear and hold's strobe is at the pins, which is the
cycle in which the clear acts on the held words, and a second word in the
usual window before the next strobe. The workload, case, reset, config and
clear_and_hold tests do so. Among the released cases only clear_hold has a
command 3, and its step 15 has no words, so the stimulus of the released runs
is unchanged.

No line word may leave in a clear and hold. The bench's line-link check runs
in every cycle and expects ``w_line_out_valid`` and ``e_line_out_valid`` low
throughout a step whose expected bits are 0, as in every hold and clear and
hold.

After the whole case the run resets the core twice in the middle of the first
clear and hold (step 3), 12 to 87 cycles after its strobe, with a dropped
command-3 strobe two cycles after that strobe and two east words pending.
The first reset holds ``rst_n`` low for 2 to 5 cycles and the second for one.
After each, step 0 is run again with its strobe and words in the first cycle
with ``rst_n`` high, and the run goes on through step 8, the step after the
second clear and hold, against the model.

The case also runs in ``+test=frames +case=shifts,reciprocal,clear_and_hold``,
where the early line words of the next step are sent during a clear and hold
as they are during a step or a clear and step.

Cluster tests
~~~~~~~~~~~~~

=============================================  ========================================================
test                                           run
=============================================  ========================================================
COMMAND written with 3                         ``+test=errors +pclk_ns=2.3``
3 written around a launch edge                 ``+test=errors +pclk_ns=2.3``
case clear_hold against the model              ``+test=workload``
an APB reset and a core reset in the case      ``+test=workload`` with ``+reset_case=clear_hold``
first core access after a cut                  ``+test=stress`` with ``+pclk_ns=1.3`` and ``+pclk_ns=4.7``
=============================================  ========================================================

COMMAND written with 3 ends without PSLVERR and reads 3. After one launch it
reads 2, the burst of that step carries header flags 0x30 and the next burst
0x10, and FLAGS reads 0x30 and, after a clear, 0x10. Bits 31:2 of a write are
dropped, so 0xFFFFFFFE reads 2 and 7 reads 3.

For the launch edge, COMMAND holds 1 and 3 is written so that the core
performs the write one cycle before a launch edge, at the edge and one cycle
after it, each twice. Written before the edge, 3 is taken by that launch and
COMMAND then reads 2. Written at the edge or after it, the launch takes the 1,
COMMAND still reads 3, and the next launch takes the 3. The headers of every
burst are checked against the command that each launch must take.

The workload run compares every DAC word of the case clear_hold, and FLAGS
before every step, with the model, as for its other cases. With
``+reset_case=clear_hold`` the case is first run with two resets, each alone
in its domain:

- before the burst of step 9 an APB reset cuts a FLAGS read, and the FLAGS
  read set up in the first cycle after ``presetn`` rises must return the
  model's value;
- before the burst of step 11, the second clear and hold, a core reset of 40
  ``clk`` periods cuts a FLAGS read. A read set up in the first cycle after
  ``rst_n`` rises must end with PSLVERR and no wait state, and the next read
  must return 0 after the wait states of the Interface's bound, which are
  checked unless two clock edges fall within 2 ps of each other.

Both rows are then loaded again and the case runs from the start against the
model.

In both stress runs, after the released sweeps, 60 cuts follow. Each cuts a
read of CFG_COUNT or a write of COMMAND with a core reset that falls 0.2 to
1.5 ``pclk`` periods after the request rises and holds ``rst_n`` low for 2 to
4 ``pclk`` periods, and every seventh reset is 40 ``clk`` periods longer.
Every reset is moved off the clock edges. The next access reads FLAGS or
COMMAND, set up from P0 + 1, from P0 + 3 or from P0 + 7, or after a read in
the first cycle that must end with PSLVERR. The bench records the edges of
both clocks, computes each access's wait states by steps 1 to 5 of the
Interface document, section First access after a cut, and requires that exact
count. An access near two edges within 2 ps of each other, whose order the
simulator chooses, is skipped. The run fails if it skips more than a quarter
of the accesses or checks none.

The bench also has a test ``+test=cut_bound [+trials=N]``, the same sweep
alone, which is used for measurement and is not one of the sign-off runs.

Checks changed by the new rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 changes these released checks, each of which expected release
1.3's treatment of command 3:

=================================================  ==============================================================
check                                              release 1.4
=================================================  ==============================================================
tile case clear_hold, steps 14 and 15              step 14 carries flags 4 and 5, and step 15 starts from zero
                                                   histories and line words, where release 1.3 held at step 14
tile bench, kind of a beat                         command 3 is a clear and hold, where it was a hold. It is timed
                                                   as a hold (a result beat, no line words), the next step's
                                                   first words come in its clear cycle, the frames test sends
                                                   early words during it, and the config test does not resume
                                                   at one
cluster errors run, COMMAND written with 3         accepted and read back, where it ended with PSLVERR and
                                                   COMMAND kept 2
cluster local accesses, an access refused at once  a write to CFG_RB1, which is read-only, where it was a write of
                                                   7 to COMMAND
cluster stress model                               every COMMAND value is written, where 3 in bits 1:0 was
                                                   refused
cluster crafted launches                           bit 0 of COMMAND falls at every launch, and a COMMAND write
                                                   performed at the same edge wins, where only 1 returned to 0
cluster crafted header flags                       flag 4 is COMMAND bit 1 and flag 5 bit 0, where flag 5 was set
                                                   for 1 alone
=================================================  ==============================================================

Figures of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

The figures of release 1.4 come from two runs made on the working copy of
``eco/eco2.patch``, each after ``make eco2-source``: ``signoff run
signoff/cst_tile_eco2.toml -j 3 --only lock,design,bench,coverage,mutants
--out build/signoff/vt_tile``, finished at 18:02 UTC, and the same command on
``signoff/cst_cluster_eco2.toml`` with ``--out build/signoff/vc_cluster``,
started at 18:21 UTC. Both end with SIGNOFF PARTIAL, as ``--only`` gives, with
all five checks passing.

=============================  =========================  ==========================
figure                         tile, ``vt_tile``          cluster, ``vc_cluster``
=============================  =========================  ==========================
lock, design                   2 of 2, 14 of 14           2 of 2, 14 of 14
bench items                    15 of 15                   16 of 16
bench runs, run time           12, 0.319 s                12, 20.3 s
line-word latency, frame hop   72 cycles, 2 cycles        --
``step_cycles``                --                         180
lines covered                  99.9% (949 of 950)         99.1% (1263 of 1275)
branches covered               98.5% (383 of 389)         97.0% (526 of 542)
mutants caught, all modules    30 of 30 (3 equivalent)    28 of 30 (1 equivalent)
mutants caught, control        19 of 20 (1 equivalent)    18 of 20
bench, coverage, mutants time  80 s, 81 s, 205 s          150 s, 152 s, 322 s
=============================  =========================  ==========================

The mutant counts leave out the mutants that the sign-off proved equivalent,
given in parentheses. The run time is the simulator's CPU time summed over the
twelve runs. The runs that release 1.4 changes give, in the same two run
folders:

=====================================================  ==============================  =========  ========
run                                                    result                          simulated  CPU time
=====================================================  ==============================  =========  ========
tile ``clear_and_hold``                                52 steps, 269 outputs           6 us       0.014 s
tile ``case`` with shifts,clear_hold                   92 steps, 1051 outputs          11 us      0.035 s
tile ``frames`` with shifts,reciprocal,clear_and_hold  112 steps, 12161 outputs        15 us      0.053 s
cluster ``workload``                                   62 bursts, 0 words wrong        443 us     8.36 s
cluster ``errors`` at 2.3 ns                           285 bursts, 0 words wrong       85 us      2.35 s
cluster ``stress`` at 1.3 ns                           4187 accesses, 59 of 60 cuts    36 us      0.65 s
cluster ``stress`` at 4.7 ns                           1756 accesses, 59 of 60 cuts    66 us      1.81 s
=====================================================  ==============================  =========  ========

Every tile run compares its outputs with 0 mismatches, and every cluster run
ends with 0 errors. The workload run simulates 443 us, where release 1.1's
simulated 222 us, because the case clear_hold is added and is loaded and run
twice, each load at a ``pclk`` period of 10 ns. In its three cases every DAC
header comes at most 121 cycles after its step boundary. In the errors run the
writes of 3 around a launch hit each of the three cycles twice in 11 steps.
The four tile runs that carry the overrun and fault cases, whose files and
plusargs are unchanged, compare 437, 687, 6522 and 618 outputs with 0
mismatches.

The cuts of the stress runs, each checked against the bound:

=========  ===============  ===========================  ======================  ============================
``pclk``   cuts checked     first served access, waits   handshake idle at       Interface, waits and idle
=========  ===============  ===========================  ======================  ============================
1.3 ns     59 of 60         12 to 14                     P0 + 8 to 10            10 to 14, P0 + 7 to 10
4.7 ns     59 of 60         7                            P0 + 6                  7, P0 + 6
=========  ===============  ===========================  ======================  ============================

One cut in each run was skipped for edges within 2 ps. Runs of
``+test=cut_bound +trials=400``, made outside the sign-off with ``clk`` at
1.111 ns, checked 393 to 400 accesses at each of 15 ``pclk`` periods, with 0
errors and 0 to 7 skipped at each. The first served access waited:

============  ==============================  ====================================
``pclk`` ns   first served access, waits      Interface document, waits
============  ==============================  ====================================
1.12          13 to 14                        10 to 14
1.3           12 to 14                        10 to 14
1.5           10 to 12                        10 to 14
1.7           10 to 11                        9 to 11
1.9           9 to 11                         9 to 11
2.1           9 to 11                         9 to 11
2.3           8 to 10                         8 to 10
2.7           8 to 10                         8 to 10
3.1           8 to 9                          8 to 10
3.5           7 to 8                          7 or 8
4.0           7 to 8                          7 or 8
4.7           7                               7
6.0           7                               7
10            7                               7
20            7                               7
============  ==============================  ====================================

Every count lies within the Interface document's range for its period.

The tile's twelve runs, the new ones included, also pass on the synthesized
and routed netlists of the tile's ECO layout, in the sign-off's gate-level
check of ``build/signoff/pt_tile`` (24 of 24 items, run record Tile ECO 2 on
release 1.3's routed layout). The cluster's runs have not been run on a
netlist of release 1.4.

Probes of release 1.4's tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new test was run on release 1.3's RTL and on RTL with one part of the
change undone or altered, with release 1.4's benches and cases. The benches
were built outside the sign-off with its options, the tile with
``+period_ns=1.111``. Every run was made on each RTL, and every run not listed
passed, except where the table says otherwise. Runs are named by their test
and cases, and messages are given without their cycle or time.

Tile:

============================================  ================================  ==========================================
RTL                                           runs that fail (mismatches)       first failing message
============================================  ================================  ==========================================
release 1.3's                                 clear_and_hold (126), case        ``step 3 flags: got 00010000 expected
                                              shifts,clear_hold (5), config     00110000`` in clear_and_hold, ``step 3
                                              clear_hold (1), frames            flags: got 00010100 expected 00110100`` in
                                              shifts,reciprocal,clear_and_hold  frames, and ``step 14 flags: got 00010000
                                              (86)                              expected 00110000`` in the other two
``clear`` loaded on the raw strobe            clear_and_hold (4), and           ``step 6 flags: got 00101100 expected
                                              saturation,faults,fault_flags,    00001100``, the dropped command-3 strobe
                                              floating,overrun,                 of step 6, and elsewhere dropped strobes
                                              shifts,clear_hold and the three   with bit 0 set, such as ``step 22 flags:
                                              frames runs                       got 00101110 expected 00001110``
the held words' clear ahead of a new word     clear_and_hold (36), frames       ``step 8 h_west: got 000d4c expected
                                              shifts,reciprocal,clear_and_hold  00fc17``, the word of step 7's clear cycle
                                              (14)                              lost
release 1.3's ``clear`` (``command == 1``)    clear_and_hold, case              ``step 3 flags: got 00010000 expected
                                              shifts,clear_hold, config         00110000``
                                              clear_hold, frames
                                              shifts,reciprocal,clear_and_hold
release 1.3's ``consume`` (``!command[1]``)   clear_and_hold, case              ``step 4 h_west: got 01342c expected
                                              shifts,clear_hold, frames         000062``
                                              shifts,reciprocal,clear_and_hold
``consume`` in a plain hold too               10 of 12, all but                 ``step 11 h_west: got fef6c7 expected
                                              switches,parallel and reset       fec97b`` in clear_and_hold
============================================  ================================  ==========================================

With every mismatch shown, the 126 mismatches of the run clear_and_hold on
release 1.3's RTL fall in the whole case (86, steps 3 to 31) and in each of
the two restarts after the resets (20 each, steps 3 to 8). The reset part of
the run therefore fails on release 1.3 only through the clear and holds that
it replays. The probe with the held words' clear first shows that the bench's
early word comes in exactly the clear's cycle.

Cluster, with the runs named by their test and ``pclk`` period:

============================================  ============================  ============================================
RTL                                           runs that fail                first failing message
============================================  ============================  ============================================
release 1.3's                                 workload, errors 2.3, stress  ``write of 00000003 to COMMAND: PSLVERR 1,
                                              1.3, stress 4.7               expected 0`` in workload and errors, then
                                                                            ``DAC step 6 word 0: 00060000, expected
                                                                            00060030`` in workload (508 errors), and
                                                                            ``write of 59cab0b3 to COMMAND refused with
                                                                            the core out of reset`` in stress 1.3, of
                                                                            00000003 in stress 4.7
release 1.3's, release 1.4's APB slave        workload, errors 2.3          ``COMMAND reads 00000003, expected
                                                                            00000002`` in errors, ``DAC step 6 word 0:
                                                                            00060010, expected 00060030`` in workload
release 1.4's, release 1.3's core registers   workload, errors 2.3          ``COMMAND reads 00000003, expected
                                                                            00000002`` in errors, ``DAC step 7 word 0:
                                                                            00070030, expected 00070010`` in both passes
                                                                            of clear_hold in workload
release 1.4's, release 1.3's tile sequencer   workload, errors 2.3          ``DAC step 5 word 0: 00050010, expected
                                                                            00050030`` in errors, ``DAC step 6 word 0:
                                                                            00060010, expected 00060030`` in workload
release 1.4's, write loses to the launch      errors 2.3, the only run      ``COMMAND reads 00000000, expected
                                              made                          00000003`` in the launch-edge test
the ``release_cut`` mutant                    stress 1.3                    ``read of FLAGS set up 2.264 ns after rst_n
                                                                            rose from a cut: 12 wait states, the bound
                                                                            gives 13 (idle at P0 + 9)``
release 1.3's, ``+test=cut_bound`` alone      none, at 1.3, 2.3 and 10 ns   --
============================================  ============================  ============================================

Every new test fails on release 1.3's RTL, where the refused write of 3 comes
first in each run and the clear_hold words fail after it. The finer checks
were seen to fail on their own probes: COMMAND reading 2 after a launch on
release 1.3's core registers, flags 4 and 5 and the comparison with the model
on release 1.3's sequencer, and the write at a launch edge on the copy that
gives the launch priority. The bound passes on release 1.3's RTL, whose release
of a cut request is release 1.4's, and fails only on ``release_cut``.

Two tests cannot fail on release 1.3's RTL, because release 1.3 already
behaves there as the new rule says (Design review, row M4), and each was seen
to fail on a probe instead. A command-3 strobe dropped while the tile is busy
clears nothing and sets flag 2 in release 1.3 as well. The run clear_and_hold
fails on the sequencer that loads ``clear`` on the raw strobe, at the dropped
strobe of step 6 (table above). The first core access after a cut describes
the APB slave's unchanged release of a cut request, and the stress run at 1.3
ns fails on the ``release_cut`` mutant, in the sign-off's draw and on its own
copy (section The cut release).

On the model, the convention check that runs the twin comparison on a tile
taking command 3 as a hold fails as it must, with 4 of 4 clear and holds
differing from their twins, the first from step 4 on. With the model itself
taking 3 as a hold, the generator stops with ``clear_and_hold case step 3
leaves state behind`` and ``cluster clear_hold case differs from its twin in
steps [8, 9, 10, 11, 12, 13, 14, 15]``.

The cut release
~~~~~~~~~~~~~~~

The mutant ``release_cut`` holds the term ``answer && ack_reject &&
core_alive`` of ``cst_apb_slave.sv`` at 1, so that a cut request is released
as soon as the core is seen settled, at P0 + 3, without waiting for the
marked acknowledge. It survived releases 1.1 to 1.3, since it changes only
the wait states of the next core access (section Mutants). In release 1.4 it
is mutant 14 of the cluster's draw and is caught by ``+test=stress
+pclk_ns=1.3`` in ``vc_cluster``.

The correct release falls at the later of P0 + 3 and the second ``pclk`` edge
after the first one that follows ``clk`` edge E0 + 2 (Interface document,
section First access after a cut, step 2). With ``pclk`` at three ``clk``
periods or more the marked acknowledge has crossed by P0 + 3 at every phase,
so both release at P0 + 3 and no port can tell the mutant from the design.
At 100 MHz it is equivalent at the ports. Only a ``pclk`` period under three
``clk`` periods shows it, as fewer wait states than the bound gives.
``+test=cut_bound +trials=400`` on the mutant fails at each period from 1.12
to 3.1 ns, with 399, 305, 209, 184, 91, 100, 53, 14 and 4 errors at 1.12,
1.3, 1.5, 1.7, 1.9, 2.1, 2.3, 2.7 and 3.1 ns, and finds none at 3.5 ns and
above. At 2.3 ns the mutant gives 7 wait states, below the range of 8 to 10.
The stress run at 1.3 ns is the sign-off run that catches it, and the stress
run at 4.7 ns cannot.

Mutants of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Both draws are made on release 1.4's RTL in ``build/eco2/src``. The cluster's
moves slightly from release 1.3's because of the edited lines, so its mutant
numbers differ.

The tile's draw (``vt_tile``) places no mutant on the new lines of
``cst_sequencer.sv``. The one on the use of ``clear`` in the state registers,
mutant 32 (``clear`` inverted in ``clear ? '0 : west_held``), is caught by
``+test=config +case=clear_hold``. The three hand mutants of the new ``clear``
and ``consume`` lines are caught, as the tile table of section Probes of
release 1.4's tests shows. The one survivor is mutant 103, the load enable of
the reciprocal's seed register held at 1, which is release 1.1's equivalent
survivor (section Mutants).

The cluster's draw (``vc_cluster``) catches every mutant on the changed lines
and on the cut release:

====  ===================================================  ===================================
#     mutant                                               caught by
====  ===================================================  ===================================
2     ``read_only`` inverted in ``local_error``            ``+test=reset_reads``
24    COMMAND's reset value                                ``+test=reset_reads``
93    COMMAND's write condition held at 0                  ``+test=stress +pclk_ns=1.3``
14    ``release_cut``                                      ``+test=stress +pclk_ns=1.3``
94    ``ack_reject`` inverted                              ``+test=stress +pclk_ns=1.3``
====  ===================================================  ===================================

Mutant 94 is the second weakness of section Mutants, a release that waits for
an inverted mark, which survived release 1.3's draw. Four mutants survive,
none in the logic that release 1.4 changes, and all four are the equivalent
ones of section Mutants: a tile's scan input at 0 (6), ``withdrawn`` kept in
ACCESS (30), the packer loading when busy (92) and no reject mark in the
release (105). No port can show them, so they get no new test.

Open points
~~~~~~~~~~~

- The reset parts of the new runs were not seen to fail on their own. On
  release 1.3's RTL the tile's restarts fail only through the clear and holds
  that they replay, and no fault was found that only they catch. On every
  cluster probe the APB and core resets of the workload run come after the
  case has already failed.
- The bound is tested only for resets that hold ``rst_n`` low for at least two
  ``pclk`` periods, and never with a configuration push as the first access.
  Both rest on the reasoning of the Interface document alone.
- The bound is exact in simulation only where the edges of the two clocks are
  more than 2 ps apart. Near a coincidence either neighbouring count can occur
  in silicon.
- ``release_cut`` is caught only with ``pclk`` under three ``clk`` periods. At
  100 MHz it is equivalent at the ports.
- The case clear_hold now runs after the case shifts in one run, so its random
  draws, such as the strobe spacing, follow those of shifts and differ from
  release 1.3's run of it alone.
- The cluster's runs of release 1.4 have not been run on a netlist, and the
  whole sign-off of ``cst_cluster_eco2`` has not been run.

Release 1.5
-----------

Release 1.5 mends two defects of every earlier release (Specification,
section Release 1.5). The tile forms each step's branch injection from the
standing histories and the node codes in the store, so the first step after a
reload of changed branch words injects every history at its new nodes. The
cluster raises ``src_ready`` one cycle after the core logic leaves reset, so
no source beat is taken while the capture is still in reset. The tile bench
tests the first mend, and the cluster bench both. The 1 GHz grade takes the
same mends and the same tests.

Release 1.5's benches, model and cases are those of ``eco/r15.patch``, which
``make r15-source`` applies after ``eco/eco1.patch`` and ``eco/eco2.patch`` in
``build/r15/src``. The grade's copy, ``build/grade_1ghz/src``, takes the same
change as ``eco/grade_r15.patch`` after ``eco/eco1.patch`` and
``tb/grade_1ghz.patch``, on release 1.1's benches and model. The runs are
listed in ``designs/cst_tile_r15.json`` and ``designs/cst_cluster_r15.json``,
and for the grade in ``designs/cst_tile_1ghz.json`` and
``designs/cst_cluster_1ghz.json``. Every bench keeps twelve runs, so the new
tests go into runs whose subject they share:

=======  ===============================================  ==================================================
bench    run                                              added in release 1.5
=======  ===============================================  ==================================================
tile     ``+test=case +case=floating,overrun,reload``     the case reload
tile     ``+test=frames +case=overrun,faults,reload``     the case reload
cluster  ``+test=stop_config +pclk_ns=3.1 +case=reload``  the case reload, after the released tests
cluster  ``+test=sources +pclk_ns=2.1``                   a beat across a late core release, built only
                                                          with ``LATE_CORE_RELEASE`` and not part of the
                                                          sign-off
cluster  every run                                        ``src_ready`` low up to E0 + 2 and first high at
                                                          E0 + 3 after every core reset
=======  ===============================================  ==================================================

Both copies add the same entries, with the grade's core clock at 1 ns. The
cluster's case runs in stop_config with ``pclk`` at 3.1 ns rather than in the
workload run, because two loads of both rows at that run's ``pclk`` period of
10 ns would cost about 8 s of CPU time.

Reload cases
~~~~~~~~~~~~

The generator appends a case reload to the tile's list and to the cluster's,
so every earlier case keeps its seed and its files. The cluster case format
gains configurations for it (section Case files). Meta line 3 gives their
number, and bits 3:2 of each step's command field the step's configuration.

The tile case reload has 23 steps over three configurations, each built from
a real network:

=========  =============  ==================================================================
steps      configuration  reload before the first step
=========  =============  ==================================================================
0 to 5     0              --
6 to 10    1              branch 0, an inductor from node 2 to ground, moves to run from
                          node 3 to ground
11 to 16   2              every branch moves, and step 11 is a hold
17 to 22   0              back to the first configuration
=========  =============  ==================================================================

Step 20 is a hold too, and every other step a plain step. The generator stops
unless every branch history is nonzero at each reload.

The cluster case reload has 8 steps on the ring's networks. Steps 0 to 3 run
configuration A. Steps 4 to 7 run configuration B, whose words are A's but for
the six branch words of each tile. In B every branch takes another node a,
and a branch between two nodes also another node b. R, T and Zth stay those
of A, so after the reload the tiles' networks are not physical. The model and
the RTL still compute every step bit for bit from the same words. The grade's
case saturates in tile 3 at its last step, whose header carries flags 0x01,
and the RTL matches it bit for bit. The generator stops unless every tile has
a nonzero branch history at the reload.

The generator refuses to write a reload case unless a copy of the tile that
keeps its injection sum from before a reload, as releases 1.0 to 1.4 did,
gives outputs different from the model's after every reload. For the tile
case the copy is compared in the first step after each reload that is not a
hold, and for the cluster case in the two result words of every tile in the
first burst after the reload. The refusal was seen in copies of the
generator. With the first reload leaving branch 0 at node 2, it stops with
``reload case: a held injection sum goes unseen after the reloads at steps
[6]``. With B equal to A, it stops with ``cluster reload case: tiles [0, 1,
2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15] show no held injection
sum``.

On release 1.5's copy ``python3 model/gen_cases.py --check`` ends with
``CASES PASS: 76 files current`` and ``python3 model/check_conventions.py``
with CONVENTIONS PASS. On the grade's copy the case check ends with ``CASES
PASS: 68 files current``. In both copies the eight files of the reload cases
are new, and no other case file changes.

Tile tests
~~~~~~~~~~

The tile bench loads a step's configuration before the step whenever it
differs from the one in the store, pushing the whole configuration while the
tile is idle (section Case files). The configuration is in the store before
the next strobe beat, so that step reads the new node codes from cycle 1
(Interface document, section Configuration ring). Every output is compared
bit for bit with the model's. A mismatch in the first step after a reload is
reported with ``in the first step after a reload``, and each run's closing
line gives the number of reloads, 3 for the case reload. In ``+test=frames``
the case runs with plain beats on both frames, dropped strobes, early line
words and result beats all through each step, as the other cases of that run.

Cluster tests
~~~~~~~~~~~~~

After its released tests, the run ``+test=stop_config +pclk_ns=3.1
+case=reload`` takes each case of ``+case`` in turn. It resets the core for
four cycles, loads both rows with the case's first configuration and runs the
case with every DAC word compared with the model and FLAGS read before every
step. Before each step whose configuration differs from the one before it,
the bench reloads as a host must (Interface document, section
Configuration):

1. write a stop in the last step of the old configuration and wait for its
   burst;
2. read STATUS until bit 1 shows the timer stopped;
3. write CFG_BEGIN with 3 and push both rows, a word equal in both rows with
   one push to both;
4. check both counts and STATUS, and write a start.

The tiles keep their state through the stop and the load. The run fails if a
case has no reload.

The bench's monitor of the source port checks after every rise of ``rst_n``,
in every run, that ``src_ready`` is low up to edge E0 + 2 and first high at
E0 + 3 (Interface document, section Launch). The benches of earlier releases
required it low up to E0 + 1 and high at E0 + 2.

The late core release
~~~~~~~~~~~~~~~~~~~~~

The core's reset synchronizer, ``u_core_reset``, can resolve the rise of
``rst_n`` one edge late, and the core logic then stays in reset up to E0 + 2.
In release 1.5 ``src_ready`` follows it one cycle behind, where in release 1.4
it rose from a synchronizer of its own and could take a beat that the capture,
still in reset, never wrote (Design review, row R2).

At the end of the sources test, the bench holds ``src_valid`` high with a
beat for tile 11 across a core reset of four cycles. Built with
``LATE_CORE_RELEASE``, it forces the first stage of ``u_core_reset`` low over
the first edge with ``rst_n`` high, so the core logic leaves reset one edge
late, and it moves its ``src_ready`` check by the same edge. ``src_ready``
must then stay low while the core logic is in reset and one cycle more. Once
``src_ready`` has taken the beat, the bench loads the crafted configuration
and runs one step, and the beat must be in that step's frame, checked with
every DAC word against the model.

This test is not part of the sign-off and does not run on netlists. The
sign-off's bench runs cannot set ``LATE_CORE_RELEASE``: its design check
refuses a bench that reaches inside ``dut``, and its netlist runs have no
instance ``u_core_reset``. Its sources runs print ``sources: the core reset is
released with src_ready's synchronizer, since the bench was built without
LATE_CORE_RELEASE`` and run the rest of the test, in which the beat still
waits across a core reset released at the usual edge and must reach the
frame.

The project runs the test on RTL in the simulator with ``make
r15-late-release`` on release 1.5's copy and ``make grade-late-release`` on
the grade's, with ``pclk`` at 2.1 ns and the core clock at 1.111 ns and at
1 ns. ``make r15-late-release-probe`` builds the same test on release 1.4's
RTL in ``build/eco2/src``, where it must fail with the beat missing from the
frame. The probe fails if the test passes there, or fails without the message
of the missing beat. The three targets run in CI and among the project's own
checks of release 1.5 and of the grade.

Runs on the released RTL
~~~~~~~~~~~~~~~~~~~~~~~~

The new tests were run with release 1.5's benches and cases on release 1.4's
RTL, and with the grade's on the grade's first RTL, which is release 1.1's.
Every run with a new test fails there:

=====================  ================================================  ================================================
run                    release 1.4's RTL                                 the grade's first RTL
=====================  ================================================  ================================================
tile case reload       64 mismatches, first ``step 6 h_west: got         64 mismatches, first ``step 6 h_west: got
                       015809 expected 013b15, in the first step after   025a39 expected 026209, in the first step after
                       a reload``                                        a reload``
tile frames reload     64 mismatches                                     64 mismatches
cluster reload         ``DAC step 4 word 1: 00ffb4f3, expected           ``DAC step 4 word 1: 00ffe003, expected
                       00ff83bd``, 128 words wrong                       000064da``, 129 words wrong
every cluster run      ``src_ready high at E0 + 2``                      ``src_ready high at E0 + 2``
cluster late release   ``the beat for tile 11 that src_ready took at     --
                       E0 + 2, with the core logic in reset up to
                       E0 + 2, is not in the frame of step 0``
=====================  ================================================  ================================================

The tile runs are ``+test=case +case=floating,overrun,reload`` and
``+test=frames +case=overrun,faults,reload``, the cluster's reload run is
``+test=stop_config +pclk_ns=3.1 +case=reload``, and the late-release run is
the sources test built with ``LATE_CORE_RELEASE``. Messages are given without
their cycle or time.

The tile runs fail from the first step after the first reload, step 6. In the
cluster run on release 1.4's RTL the 128 wrong words are every result word of
the four bursts after the restart. On the grade's first RTL the header of the
last step is wrong as well, without the saturation flag (``DAC step 7 word 0:
00070000, expected 00070001``), and FLAGS reads 0 where 1 is expected. The
late-release run on release 1.4's RTL is ``make r15-late-release-probe``. It
takes the beat at E0 + 2, while the core logic is in reset, and tile 11's two
words in the burst of step 0 differ from the model's. No make target runs the
late-release test on the grade's first RTL, and no such run is recorded here.

On release 1.5's RTL every one of these runs passes. The tile's two runs with
the case reload compare 898 and 9184 outputs with 0 mismatches, and their
counts follow the run's random seed. With seed 1 the same runs compare 872
and 9193. The cluster's reload run ends with 0 errors. In ``make
r15-late-release`` and ``make grade-late-release`` the beat is taken at
E0 + 4, with the core logic in reset up to E0 + 2, and is in the frame.

Mutants of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

The tile's draw on release 1.5's RTL leaves one new survivor, in the
injection clamp of ``cst_state_regs.sv``: bit 20 of ``injection_sum``
inverted in ``injection_sum > STATE_MAX``. It is equivalent by reasoning.
The sum is signed and 31 bits wide, and STATE_MAX is 2^23 - 1. A value at or
below the limit is either negative or has no bit set from bit 23 up, and a
value above it has a bit set from bit 23 up. Inverting bit 20 changes neither
the sign nor any bit from 23 up, so it never moves a value across the limit,
and no port can tell the mutant from the design.

The control draw of release 1.5's sign-off (``signoff run
signoff/cst_tile_r15.toml``, and the grade's with the same RTL) leaves
mutant 103, release 1.1's equivalent survivor, and mutant 110, bit 1 of
``count - 1'b1`` inverted in the wait after the voltage phase of
``cst_sequencer.sv``, which the draw on release 1.4's RTL did not pick. It is
equivalent too: the wait starts at ``LANE_DEPENDENCY`` - 1 = 4 and only its
arrival at zero is read, and the mutant counts 4, 1, 2, 3, 0 where the design
counts 4, 3, 2, 1, 0, so the history phase starts in the same cycle. The tile
kills 29 of 30 mutants of the whole draw and 18 of 20 of the control draw in
both tile sign-offs, release 1.5's and the grade's.

Open points
~~~~~~~~~~~

- The late core release is tested only on RTL with a forced synchronizer
  stage, outside the sign-off. The sign-off's runs and every netlist run
  check the beat across a core reset only at the usual release.
- The late-release test has not been seen to fail on the grade's first RTL.
- The cluster's reload moves only branch words, so its networks after the
  reload are not physical. A reload of a whole real network is tested only
  in the tile case.
- Row R3 of the Design review stays open, and no run provokes it.
