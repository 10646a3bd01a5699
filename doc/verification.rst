Verification
============

The reference model in ``model/`` implements the Specification and the
Interface documents bit for bit. Its generator writes the benches' cases into
``tests/cases/``, and the files there are generated: rebuild them with
``make cases``. The testbenches in ``tb/`` read the cases with ``$readmemh``,
drive the design and compare every output with them.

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

Cluster bench runs
------------------

The cluster bench runs once for each entry below, with the core clock period
given by ``+period_ns``. Every run checks its own outputs and ends with
``BENCH PASS`` or ``BENCH FAIL``.

=====================================  ================================================================
run                                    checks
=====================================  ================================================================
``+test=workload``                     the workload case, every DAC word against the model
``+test=core_reset +pclk_ns=2.3``      core resets swept over a configuration push and over the first
                                       APB cycles after ``rst_n`` rises, starts refused until both rows
                                       are loaded again, and a one-cycle reset at a burst's header
``+test=stop_config +pclk_ns=3.1``     a stop that cancels a pending start, a start while running, and
                                       configuration writes refused until STATUS shows stopped
``+test=reset_reads``                  reads cut by core resets, accesses refused at once through a long
                                       core reset, and a start in it that has no effect
``+test=apb_reset +pclk_ns=2.7``       pushes and reads cut by APB resets, an access waiting across
                                       ``presetn``, and steps that go on through APB resets
``+test=start_recheck +pclk_ns=1.9``   a load refused while a start is pending, and starts refused once
                                       a push has passed a full row
``+test=dac_cut +pclk_ns=2.3``         saturation and pivot-fault flags in the headers, FLAGS cleared by
                                       writing ones, and a core reset inside a burst
``+test=sources +pclk_ns=2.1``         source beats at the last edge that reaches a step and the first
                                       that misses it, the beat in the first cycle after ``rst_n``
                                       rises, and beats through a core reset
``+test=readback +pclk_ns=1.7``        CFG_RB0 and CFG_RB1 over a second pass of a row and past a full
                                       row
``+test=errors +pclk_ns=2.3``          ID, the reset values, every PSLVERR case, COMMAND's clear, hold
                                       and step, FLAGS, and a run across the wrap of the beats' step
                                       byte with a STATUS read ending near each boundary
``+test=stress +pclk_ns=1.3 +seed=1``  random accesses against random core and APB resets, each outcome
                                       checked against every register state that the earlier outcomes
                                       allow; then APB reset pulses inside one pclk cycle, just after a
                                       core read is taken, each followed at once by a read of COMMAND
``+test=stress +pclk_ns=4.7 +seed=2``  the same with another seed and APB clock
=====================================  ================================================================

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

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic at each
level; the cluster's draw leaves out the tile, which is mutated at its own
level. One control mutant of the tile survives, the load enable of the
reciprocal's seed register (``rtl/cst_pivot_recip.sv``, ``stage[0]``) held
at 1. It is equivalent: the seed is a function of ``fraction`` alone, which
changes only with ``start``, and the solver's schedule starts the reciprocals
12 cycles apart while each takes five, so a seed loaded in every cycle equals
the one loaded in stage 0 whenever it is read.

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
