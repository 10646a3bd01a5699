Verification
============

The reference model in ``model/`` implements the Specification and the
Interface documents bit for bit. Its generator writes the benches' cases into
``tests/cases/``, and the files there are generated: rebuild them with
``make cases``. The testbenches in ``tb/`` read the cases with ``$readmemh``,
drive the design and compare every output with them.

This document describes the benches of release 1.1. The released tree holds
release 1.0's benches and cases, and the patch in ``eco/`` changes them in the
copy that make writes to ``build/eco1/src``. The ECO's sign-off configurations
run that copy from the project's root, so each of their runs that reads a case
passes ``+case_dir=build/eco1/src/tests/cases`` in place of the default
``tests/cases``.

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

The line words of step k are delivered after step k-1's result beat and
before step k's strobe. When two words come on one side, the second replaces
the first and sets flag 3. An extra strobe is sent after the step's strobe
and before its result beat, so flag 2 appears in that step's beat. A clear
discards words that have not been used, without setting flag 3. For a hold
step the two expected bits are 0 and both line fields are 0.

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
``cluster_NAME_meta.hex``     line 0: number of steps S; line 1: NODES; line 2: W
``cluster_NAME_cfg.hex``      16 W words: row 0's push order, then row 1's
``cluster_NAME_in.hex``       S lines of 1220 bits, one for each step
``cluster_NAME_dac.hex``      33 S words of 32 bits, each step's burst in order
============================  ======================================================

A step's input line, from the most significant end: the command (4 bits,
COMMAND's value for the step), ``gate_state`` (64 bits), then the three
samples of tile 0 (72 bits, as on ``src_data``), tile 1 and so on to tile 15.

Tile bench runs
---------------

The tile bench runs once for each entry below. Release 1.1 adds the cases
faults and fault_flags to three runs; every other entry is release 1.0's.

==================================================  ==================================================
run                                                 checks
==================================================  ==================================================
``+test=workload +case=workload``                   a strobe every 180 cycles, seven plain beats after
                                                    each and result beats from the west around each
                                                    result beat; prints ``line_latency_cycles`` and
                                                    ``frame_hop_cycles``
``+test=case +case=switches,parallel``              each case with every strobe 2 to 6 cycles after
                                                    the previous step's outputs
``+test=case +case=pivots,reciprocal``              the same
``+test=case +case=saturation,faults,fault_flags``  the same; faults and fault_flags are new in
                                                    release 1.1
``+test=case +case=floating,overrun``               the same
``+test=case +case=clear_hold``                     the same
``+test=case +case=shifts``                         the same
``+test=reset +case=workload,faults``               for each case, its first six steps, a core reset
                                                    of several cycles in the next step that is not a
                                                    hold and one of a single cycle in the same step
                                                    again, each followed by step 0 with its strobe
                                                    and words in the first cycle after the reset,
                                                    then a reset inside a reload; faults is new in
                                                    release 1.1
``+test=frames``                                    the workload case with plain beats on both
                                                    frames, dropped strobes, early line words and
                                                    result beats all through each step
``+test=config +case=clear_hold``                   a reload read back through the store, a
                                                    configuration word while busy, and a reload with
                                                    other result selects
``+test=frames +case=overrun,faults``               as ``+test=frames``; faults is new in release 1.1
``+test=frames +case=shifts,reciprocal``            as ``+test=frames``
==================================================  ==================================================

In the faults case the reset run's step is the faulted step 6. Its reset of
several cycles falls after the fault is final and before the line slot, and
its one-cycle reset after the line slot and before the result beat, so both
cut a step whose fault is already final.

Cluster bench runs
------------------

The cluster bench runs once for each entry below, with the core clock period
given by ``+period_ns``. Every run checks its own outputs and ends with
``BENCH PASS`` or ``BENCH FAIL``.

========================================  ================================================================
run                                       checks
========================================  ================================================================
``+test=workload +case=workload,faults``  the workload case, then the faults case, every DAC word
                                          against the model and FLAGS before every step; prints
                                          ``step_cycles``
``+test=core_reset +pclk_ns=2.3``         core resets swept over a configuration push and over the first
                                          APB cycles after ``rst_n`` rises, starts refused until both rows
                                          are loaded again, and a one-cycle reset at a burst's header
``+test=stop_config +pclk_ns=3.1``        a stop that cancels a pending start, a start while running, and
                                          configuration writes refused until STATUS shows stopped
``+test=reset_reads``                     reads cut by core resets, accesses refused at once through a long
                                          core reset, and a start in it that has no effect
``+test=apb_reset +pclk_ns=2.7``          pushes and reads cut by APB resets, an access waiting across
                                          ``presetn``, and steps that go on through APB resets
``+test=start_recheck +pclk_ns=1.9``      a load refused while a start is pending, and starts refused once
                                          a push has passed a full row
``+test=dac_cut +pclk_ns=2.3``            saturation and pivot-fault flags in the headers, FLAGS cleared by
                                          writing ones, and a core reset inside a burst
``+test=sources +pclk_ns=2.1``            source beats at the last edge that reaches a step and the first
                                          that misses it, the beat in the first cycle after ``rst_n``
                                          rises, and beats through a core reset
``+test=readback +pclk_ns=1.7``           CFG_RB0 and CFG_RB1 over a second pass of a row and past a full
                                          row
``+test=errors +pclk_ns=2.3``             ID, the reset values, every PSLVERR case, COMMAND's clear, hold
                                          and step, FLAGS, and a run across the wrap of the beats' step
                                          byte with a STATUS read ending near each boundary
``+test=stress +pclk_ns=1.3 +seed=1``     random accesses against random core and APB resets, each outcome
                                          checked against every register state that the earlier outcomes
                                          allow; then APB reset pulses inside one pclk cycle, just after a
                                          core read is taken, each followed at once by a read of COMMAND
``+test=stress +pclk_ns=4.7 +seed=2``     the same with another seed and APB clock
========================================  ================================================================

The runs that read a case, workload and core_reset, also pass ``+case_dir``.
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
changes of section The 1 GHz grade's bench.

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
a bound on those wait states would let a test catch both.

The 1 GHz grade's cluster draw, made on the grade's copy of the sources
with the grade's bench, leaves five survivors, 27 of 30 caught and 18 of 20
control mutants: a tile's scan input at 0, ``withdrawn`` kept in ACCESS,
the packer loading when busy and no reject mark in the release, which are
equivalent as above, and the release of a cut request without waiting for
the marked acknowledge (``cst_apb_slave.sv``, ``release_cut``), the
weakness above. None is in the accesses that the grade's bench moves. The
grade's bench adds no test for them: the first four cannot be seen at a
port, and the fifth changes only a wait-state count that the Interface
document leaves open.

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
