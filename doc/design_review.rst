Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was worked through it later. Each row gives the failing
case as it was found, its severity, the fix or the reason for none, and the
bench run, model check or flow run that covers it. Bench runs are named by
their ``+test`` plusarg. Rows 12 to 15 come from the second set of cases;
row 12 changed the reciprocal, and that change was worked through the same
cases again. Rows 16 to 18 were found by the cluster's layout runs, which the
runs records give. Rows E1 to E5 come from the review of release 1.1's change
(Specification, section Pivot fault), in which cases were worked by reading
through the change and through the ECO that builds its layout. Rows G1 to G4
come from the review of the 1 GHz grade's plan, also by reading. Rows S1 to
S5 come from the review of release 1.3's plan, by reading too. Rows M1 to M4
come from the review of release 1.4's plan (Specification, section Clear and
hold), by reading. Rows R1 to R3 belong to release 1.5 (Specification,
section Release 1.5): R1 and R2 are the two defects that it mends in every
earlier release and in the 1 GHz grade's first layout, and R3 stands open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - Branches could only be tied to ground, so a filter inductor between a
       switch node at 400 V and an output node at 200 V saw 400 V and the
       output node never received its current.
     - serious
     - Each branch has configured end nodes a and b, either of which can be
       ground, and its update uses v_a - v_b.
     - Model convention check of a floating inductor against the circuit
       solution; tile run ``case floating``.
   * - 2
     - With the histories added to the injection, one node with an inductor
       companion (G = 1, R = 1, 1 A) gave 1, 3, 9, 27 V. A bit-exact bench
       could not see it, since the model used the same formulas.
     - serious
     - J and h are currents that leave their node and are subtracted there.
     - Floating-point model checks of RL, RC and a line segment against
       circuit theory, run in CI; the wrong sign is shown to fail them.
   * - 3
     - A core reset one cycle after the acknowledge of a configuration push
       pushed the word twice, or pushed it and had it retried after PSLVERR,
       leaving columns 5 to 7 one word off with nothing reported.
     - serious
     - Per-row word count and loaded bit, cleared by a core reset. The timer
       cannot start unless both rows are loaded. A request still up when
       the core leaves reset gets an error acknowledge. Every core access
       ends with PSLVERR while the core is in reset.
     - Cluster run ``core_reset``: a core reset at each handshake phase and
       during the ring ripple, a one-cycle reset after the acknowledge, and
       an access in the first cycle after the reset.
   * - 4
     - A pivot of 100 LSB overflowed an 18-bit fixed-point reciprocal and
       came out negative with no flag.
     - serious
     - The reciprocal is a mantissa and exponent (see row 12), so a positive
       pivot at or above one coefficient LSB never overflows. A pivot below
       that, zero or negative gives the largest reciprocal and sets the
       pivot-fault flag, decided from the leading-one position.
     - Tile run ``case pivots`` with pivots of 1, 2, 4, 8, 15, 16 and 17
       Q20.4 LSBs, zero and negative.
   * - 5
     - Hold across abutted tile pins at the fast corner: about -48 ps once
       52 ps of neighbor skew is allowed, while the tile's own check saw
       +150 ps because its minimum input delay was 390 ps.
     - serious
     - W and E inputs carry a -50 ps minimum input delay against the mean
       clock arrival, the port registers sit on one balanced branch, and
       hold repair inside the tile pays for it.
     - Tile hold at the fast corner in sign-off (+9.7 ps, the run of
       runs/tile_defined.rst); the cluster's flat timing at the fast corner
       (``make flat-timing``) gives at least +109 ps at the 14 joints and
       +52 ps at the 4 row ends.
   * - 6
     - The DAC output budget of 555 ps, timed from the clock pin, left
       -223 ps after 595 ps of insertion.
     - not a fault
     - Port budgets count from the mean clock arrival at the registers, as
       the sign-off times them. The integration notes state this.
     - Cluster sign-off timing on the DAC ports in mode func (the run of
       runs/cluster_signoff.rst).
   * - 7
     - The solver rows of the first schedule could not be met: a reciprocal
       of about nine cycles and the dependent l and d put ic near cycle 83.
     - minor
     - The schedule is derived from the dependency chain.
     - Tile run ``workload`` prints ``line_latency_cycles``.
   * - 8
     - A DAC word of tile, channel and value left three bits for eight flags
       and the step number.
     - minor
     - A header word per step carries the step number and the ORed flags;
       each result word carries three summary flags.
     - Cluster run ``workload`` checks every header and word.
   * - 9
     - A configuration write 50 ns after a stop was refused, because the stop
       takes effect at the next boundary.
     - minor
     - STATUS shows when the timer has stopped, and the host polls it.
     - Cluster run ``stop_config``.
   * - 10
     - A read during a long core reset held PREADY low for the whole reset,
       and a start written during the reset ran after it.
     - minor
     - Covered by the fix of row 3.
     - Cluster run ``reset_reads``.
   * - 11
     - 4,800 scan flops and a datapath of about 7 sites a cell need about
       56 x 113 um at 60%, not 53 x 106 um.
     - minor
     - The outline is sized from the first synthesis.
     - First synthesis and floorplan records under runs/.
   * - 12
     - Two parallel switches (every Zth entry 1018, Ron 1, Roff 131071):
       with one switch on, an 18-bit fixed-point reciprocal of 1019 came out
       as 1/1016, and the switch voltage took the wrong sign, so the switch
       generated energy. A 64-entry seed with one Newton step also left only
       about 14 bits.
     - serious
     - The reciprocal is an 18-bit mantissa with the leading-one position as
       exponent, seeded from a 256-entry table by eight bits, with one
       Newton step; the divide by the pivot applies the exponent as a shift.
       Impedances in the solver carry four fraction bits.
     - Model check of the fixed-point solve against floating point on this
       case; tile run ``case pivots``.
   * - 13
     - An APB reset cut the last push of a load, the core completed it and
       set the loaded bit, and the host's repeated push moved every
       coefficient by one place; a start written before a new load began
       could also take effect on a partial load.
     - serious
     - A row is loaded only while its count equals its word count, extra
       pushes counted; CFG_BEGIN zeroes the count; the start is checked
       again at the boundary and dropped if a row is not loaded.
     - Cluster run ``start_recheck``.
   * - 14
     - A core reset cut a DAC burst after word 12, and a streamer outside
       that reset, counting words, took the next header for a sample.
     - serious
     - The 33 words of a burst leave on consecutive cycles, with
       ``dac_valid`` low at least one cycle before each header.
     - Cluster run ``dac_cut`` with a monitor that is not reset.
   * - 15
     - A source beat in the first cycle after ``rst_n`` rose was ignored by
       logic still held by the synchronizer, and the APB port had the same
       gap after ``presetn``.
     - serious
     - ``src_ready`` stays low until the core logic is out of reset.
       ``apb_pready`` is low during the APB reset, and an access already
       waiting is served once the handshake is idle.
     - Cluster runs ``sources`` and ``apb_reset``.
   * - 16
     - The strips' clock branches left the trunk at the root and were padded
       with RVT buffers to the tiles' registers, 290 ps behind the tiles'
       pins. RVT pads speed up more from SS to FF than the tiles' trees, and
       the branches shared only the root, so the derates fell on about 900
       ps of unshared tree: tile outputs into the strips missed hold by up to
       207 ps at SS before repair, and the skew over all registers was
       106 ps.
     - serious
     - Each strip hangs from the trunk at the column tap nearest to it and
       is padded with LVT buffers near its own tap; the north strip, whose
       feed from a column was already late, from the root.
     - Cluster clock tree report (39 ps of skew at SS) and the cluster's
       sign-off ``clocks`` and ``slack``.
   * - 17
     - A channel of 16 rows (4.34 um) overflowed in global routing at its
       east mouth, where every net between the east strip, the channel's
       repeaters and the clock feed turns.
     - minor
     - 28 rows (7.56 um), under the 10 um limit.
     - Cluster global route, 0 overflow.
   * - 18
     - The cluster's ``scan_out`` ports come from lockup latches that open
       on the falling edge, so in func the path had 132 ps from that edge
       against the 390 ps budget, and missed by 28 ps.
     - minor
     - ``scan_out`` is timed in shift, where the chains are read, and not in
       func, where ``scan_en`` is held low.
     - The cluster's sign-off ``slack`` in both modes.
   * - E1
     - A faulted step whose history write-backs are simply suppressed keeps
       J, but the branch injection, cleared in cycle 0 and rebuilt as each J'
       is written, stays empty, so the next step runs with no branch
       injection.
     - serious
     - A faulted step runs the history phase with the voltage terms forced
       to zero and the history taken with a positive sign, so each lane
       writes J back exactly and the injection is rebuilt.
     - Release 1.1's tile run ``case saturation,faults,fault_flags``: case
       ``faults`` has a good step after a fault with a capacitive and an
       inductive history nonzero, bit-exact against the model.
   * - E2
     - An incremental detailed route of the patched tile also rewires
       neighboring nets and the clock trunks, so the tile's clock latencies
       move, while the cluster's frozen tree was balanced on release 1.0's
       latencies (+12.7 ps of hold at FF in the cluster and +19.0 ps at the row ends
       in release 1.0's final sign-off run). A bound on rerouted nets set
       from the patch fails as well.
     - serious
     - Only the changed nets are routed, with every other net held as
       special wiring, and their wiring is spliced into the patched
       database. The tile's clock latency to every port register and every
       arc of its views must stay within 1 ps of release 1.0's, and the
       rerouted-net bound comes from a first run of this method.
     - ``signoff/cst_tile_eco1.toml`` with its ``[frozen]`` table and
       ``nets_rerouted`` goal; ``make eco-tile-checks`` (views and port
       registers' latency against release 1.0's);
       ``signoff/cst_cluster_eco1.toml``; flat timing and clock figures in
       ``make own-checks-eco``.
   * - E3
     - Copying the changed cones into the routed tile sweeps released gates,
       which the frozen check's placement keep reports as removed. At the
       cluster, a start identical to the final DEF cannot be compared, so
       the frozen check fails.
     - minor
     - Swept gates are listed under ``except`` with their reason, and each
       level's ``[frozen]`` table starts from its released routed database
       (the .odb).
     - The ``frozen`` check of ``signoff/cst_tile_eco1.toml`` and
       ``signoff/cst_cluster_eco1.toml``.
   * - E4
     - Step k faults and saturates v, and step k + 1 is a hold, whose beat
       carries step k's voltages with flag 1 clear.
     - minor
     - The Interface document states it (section Pivot faults). The fault
       stays visible in step k's beat, the header of its burst and the
       sticky FLAGS register.
     - Release 1.1's cluster run ``workload +case=workload,faults``: holds
       after faulted steps, with the beat, the burst header and FLAGS
       against the model.
   * - E5
     - The floorplan check holds utilization to 60% within three points on
       the placed DEF, but the routed tile is at 64% before the ECO adds a
       cell (Tile floorplan, section Outline), so the check cannot pass on
       the ECO layout.
     - minor
     - The items that an ECO keeps (pins, layers, outline, chains) run on
       the ECO's routed layout, and utilization is quoted as release 1.0's
       placed figure, which the ECO changes only by its added cells.
     - ``make eco-check-floorplan`` on the ECO's routed layout.
   * - G1
     - Hold repair at global route padded all 141 gate-state and source
       inputs with three hold cells each on one layout, its reference
       register for the port budgets chosen before parasitics existed. The
       worst input read +19.1 ps on that layout and +121.6 ps on the
       released one at 900 MHz, so -92.0 ps and +10.5 ps at 1 GHz.
     - serious
     - The grade's cluster flow reads its constraints again once parasitics
       are estimated or extracted, so that the reference register is the
       one that sign-off takes, and its hold repair keeps 20 ps of setup.
       The port inputs' setup, hold and hold cells are reported from global
       route on.
     - Cluster 1 GHz runs (``cluster_1ghz.rst``): at global route +42.9 ps
       of setup and +9.7 ps of hold with 234 hold cells on 97 inputs, at
       most 3 on one; at sign-off +50.4 ps of setup at ``gate_state[47]``
       and +3.4 ps of hold at ``src_data[65]``.
   * - G2
     - ``e_scan_out`` leaves a lockup latch that opens on the falling edge,
       and was timed in func against 390 ps from the rising edge: +0.3 ps
       in the flow at 900 MHz, about -55 ps at 1 GHz.
     - serious
     - The grade's tile constraints count the scan outputs' func budget from
       the falling edge, with the reason written beside them. The joint to
       the neighbour's scan flop stays in the cluster's flat timing.
     - Tile 1 GHz sign-off passes ``slack``; the scan outputs' func setup is
       +400.0 ps at SS; flat timing of the 1 GHz cluster gives the scan
       joints 214.4 ps of setup at SS (``tile_1ghz.rst``,
       ``cluster_1ghz.rst``).
   * - G3
     - The cluster's insertion at SS was 589.6 ps against 595 ps, with the
       tiles' latest registers about 266 ps behind their clock pins. A
       grade tile 14 ps later than release 1.1's puts the cluster at about
       603.6 ps.
     - moderate
     - The grade's tile, timed alone, keeps its latest register at SS within
       291 ps (286.0 ps and the cluster's 5.4 ps), which its clock figures
       check. Its tree is built from LVT buffers.
     - Tile clock figures of the 1 GHz tile: 244.5 ps at SS against 291 ps,
       56.7 ps of skew. Cluster clock figures of the 1 GHz cluster: 545.3 ps
       at SS against 595 ps, 66.1 ps of skew.
   * - G4
     - A 180 ns step on coefficients computed for 200 ns: a series RL case
       with a time constant of 50 steps reads 63.2% at 9 us where the
       circuit is at 59.3%, against the model check's 2%. The plan also
       called the step rate 10% higher, where it is 11.1%.
     - serious
     - The grade's time step is 180 ns. The host computes every coefficient
       for it and splits networks at lines of one 180 ns step
       (Specification, section Speed grades; Integration notes, section The
       1 GHz grade).
     - The model's convention checks run at 200 ns and at 180 ns, and the
       series RL check is required to fail on 200 ns coefficients run every
       180 ns (4.2% against 2%).
   * - S1
     - On a grid of 4 x 8 groups (pitch 14.256 x 14.31 um) a site midway
       between four groups is 14.3 um from each, against a rule of 10 um.
       Meeting 10 um needs 45 to 66 groups of 1.66 um2, up to +1.7 points on
       a placed utilization of 61.5 to 61.8%, over the check's 63%.
     - serious
     - 4 x 8 groups, with the rule stated as 15 um. The 32 groups are
       budgeted at 32 x 1.66 = 53 um2, about 62.3% placed, and the check
       expects 32 groups.
     - The floorplan check on the placed and routed spare tile (group count,
       largest distance 14.283 um, placed utilization 62.4%), in the run
       record Tile of release 1.3.
   * - S2
     - The cluster's tree step files a ``clk`` sink by its strip group and
       sends every other sink to the north branch, which it feeds from the
       root. Fixed spares in no group would join that branch, and spares in
       the channel would pull its buffer about 300 um from its sinks, about
       +100 ps, against 5.4 ps of insertion room.
     - serious
     - The spares are inserted in the placement stage, before the chains are
       stitched, and each is added to its strip's group. The channel and the
       north strip beyond the APB units get gates only.
     - Cluster clock figures on the spare cluster (insertion <= 595 ps, skew
       <= 100 ps, tiles included), and the north branch's sink count against
       release 1.1's (169 and 169): 531.2 ps and 69.1 ps at SS, in the run
       record Cluster of release 1.3.
   * - S3
     - The floorplan check on a routed layout holds utilization on the given
       DEF (64 to 65% routed, outside 57 to 63%) and does not follow chains
       through routing's hold buffers, so a failure on release 1.1's routed
       layout proves nothing about spares.
     - moderate
     - The spare items on routed layouts run as the ECO's run does, with
       utilization quoted from the placed layout and chains followed through
       buffers.
     - The floorplan check on release 1.1's routed tile and cluster (fails on
       12 and 23 spare items alone, every other item ok) and on release 1.3's
       (passes), ``make spare-check-probes``.
   * - S4
     - Spare flip-flops change the scan chains, so release 1.3 is not a
       drop-in for scan. 32 a tile add 8 to each tile chain and 64 to each of
       the cluster's chains 0 to 7, and an odd count on a chain of
       inverted-output scan flops would flip its polarity.
     - moderate
     - Release 1.3 is a drop-in in layout, pins and timing. Its chain lengths
       are in the integration notes and the manifest, and each chain gains an
       even number of spares.
     - Scan shift check on both spare levels; the floorplan check's even count
       per chain (a bad copy with 7 on chain 0 fails it); integration notes
       and the hand-off manifest of release 1.3.
   * - S5
     - The APB side (chain 9, ``pclk``) has no spare flip-flop, and none has
       an asynchronous reset, while the project's own change of the DAC
       port's reset synchronizer needed two such flops.
     - moderate
     - Scan spares on ``pclk`` on the APB chain (8), and a pair of
       asynchronous-reset flops in each strip, kept off the chains.
     - The spare map and the floorplan check (kinds per strip); scan shift of
       chain 9 (72 flops), ``make scan-shift-cluster`` on release 1.3.
   * - M1
     - Qualifying the state registers' clears by ``form`` breaks clear and
       hold and the plain hold. Step k-1 writes J' and rebuilds the branch
       injection sum, and step k is command 3. The histories clear, but the
       sum is cleared only by ``consume`` and a hold issues no write-back, so
       step k+1 (command 0) injects the old histories while every J is 0.
       Clearing the sum on ``form`` instead makes every plain hold lose its
       injection, and ``!form`` in the pending term drops the overrun flag of
       a word pending through a hold.
     - serious
     - The state registers stay as released. In the sequencer ``clear``
       takes command bit 0 and ``consume`` is set for every accepted command
       but 2, so the first cycle of command 3 is a clear and step's while
       ``hold`` blocks the issues and flags 0 and 1.
     - Tile run ``clear_and_hold``: case clear_and_hold bit-exact against
       the model, each clear and hold followed by a step equal to a hold and
       a clear and step there, flag 5 aside, also checked by the model's
       convention checks; the overrun and fault runs unchanged; cluster run
       ``workload`` with case clear_hold (Verification, section Release
       1.4). Release 1.3's ``consume`` fails the tile run at step 4.
   * - M2
     - The spare gates, ties and tie nets carry dont_touch, which refuses to
       connect or disconnect their pins, so the first edit of a spare's
       input stops the change, and the dont_touch check then flags every used
       spare.
     - moderate
     - The change lifts dont_touch from the used spares and the tie nets it
       edits, makes the edits and sets it again on the unused spares. The
       dont_touch check and the floorplan check's spare items take the
       change's list of used spares.
     - ECO runs at both levels (Tile and Cluster ECO 2 on release 1.3's routed layout); the dont_touch
       and floorplan checks with ``--used`` on the ECO layouts, each failing
       on the tile's list without ``spare_g26_or2``, ``make
       eco2-spare-probes`` (Checks, section ECO 2).
   * - M3
     - Spares chosen by distance alone can have no pin access under the held
       wires. Release 1.3 was routed over its spares and those wires stay in
       the held-net session. Release 1.1's new gate in the sequencer's rows
       met eight M2 violations for that reason and was cleared only by moving
       it, which a metal-only change cannot do.
     - moderate
     - Each candidate spare's pins are tested against the held M2 wires and
       V1 and V2 cuts before timing, and the next group is taken when the
       test fails.
     - The spare choice report of each ECO run (``1_change_spares.rpt``);
       router DRC 0 after the held-net route at both levels. The test
       refused no candidate here, and refused ``spare_g26_or2`` on a bad
       copy with another net's M2 over its row (Tile ECO 2, section Spare
       choice).
   * - M4
     - Two of the planned tests cannot fail on release 1.3's RTL: a dropped
       command-3 strobe already clears nothing and sets flag 2, and the first
       core access after a cut exercises the unchanged APB slave.
     - minor
     - Both are exempt from failing on release 1.3 and are shown failing on
       a probe instead: a sequencer that loads ``clear`` on the raw strobe,
       and the ``release_cut`` mutant.
     - The raw-strobe probe fails tile run ``clear_and_hold`` at step 6, and
       the ``release_cut`` mutant fails cluster runs ``stress`` at ``pclk``
       periods from 1.12 to 3.1 ns (Verification, section Release 1.4).
   * - R1
     - A step leaves a nonzero history x on branch 0, whose node codes are
       a = 0 and b = 1. A reload between steps changes b to 2 and nothing
       else, and the next step is a plain step (command 0). Releases 1.0 to
       1.4 built the injection as a sum per node when each J' was written
       back, with the branch word of that moment, so that step injects x at
       node 1 where the Specification and the model inject it at node 2. Its
       node voltages, and through them every later history, differ from the
       model's with no flag. A clear in that step (command 1 or 3) avoids
       it.
     - serious
     - The injection is formed at every step from the standing histories and
       the node codes in the store, one node a cycle in cycles 1 to
       ``NODES``, each ready the cycle before the e phase first reads it, so
       the schedule keeps every figure. The sums and their update path are
       removed, 277 registers of the tile.
     - The tile bench's case ``reload`` and the cluster bench's case
       ``reload`` (run ``stop_config``).
   * - R2
     - In releases 1.0 to 1.4, ``rst_n`` rises at the pin just before edge
       E0. ``u_port_reset``, a synchronizer of its own, takes the release at
       E0, while
       ``u_core_reset``, sampling the same release apart, takes it at
       E0 + 1. ``src_ready`` is high after E0 + 1 but ``core_rst_n`` only
       after E0 + 2. A beat waiting with ``src_valid`` high is taken at
       E0 + 2, when ``source_taken`` in ``u_frame_launch`` is still held in
       reset, so the source sees its beat acknowledged and the sample buffer
       never writes it. Row 15's fix left this case.
     - serious
     - ``u_port_reset`` and ``u_dac_reset`` are one-flop stages
       (``cst_reset_stage``) that ``rst_n`` clears at once and that load
       ``core_rst_n``, so ``src_ready`` and the DAC enable rise one cycle
       after the core logic leaves reset, however the core's synchronizer
       resolves the release. When it takes the release at E0, ``src_ready``
       rises after E0 + 2 and the first beat is taken at E0 + 3. The sign-off
       configuration's reset crossing names the stages. Every other reset
       of the core domain already came from ``core_rst_n``.
     - Every cluster run's check of ``src_ready`` after a reset, and the
       late core release (``make r15-late-release``,
       ``make grade-late-release``), which the sign-off's benches cannot run.
   * - R3
     - ``u_core_alive``, the APB side's ``pclk`` synchronizer of the same
       ``rst_n``, samples the release apart from ``u_core_reset``. With
       ``pclk`` at the ``clk`` period and the two resolving a release near
       their edges in opposite ways, a new request raised at P0 + 2 would be
       answered as a cut transfer, with PSLVERR, if it reached the core in
       its first cycle out of reset. The transfer would never be performed
       and never be lost silently. By edge count it reaches the core in that
       cycle only if the release reaches ``u_core_reset`` more than one
       ``clk`` period after ``u_core_alive``, which the ``rst_n`` bound of
       one period from the pin does not allow, so the case rests on that
       bound.
     - minor
     - None, open: deriving the APB side's view of the core from the core's
       own reset would change the published timing of the first access after
       a core reset (Interface, section First access after a cut).
     - Not covered. Found by reasoning, and no run provokes it.

Of the serious findings, two have been seen to fail without their fix. The
convention checks fail with the histories added to the injection (row 2), and
the cluster run ``core_reset`` failed on the first crossing, which released a
request cut by a core reset before the core had answered it (row 3); the
crossing now tags its requests. For rows 1, 4, 5 and 12 to 15 the covering
runs pass on the design, but no run has yet been made on a design without the
fix. Rows E1 to E5 were found by reading. E1 and E2 were seen to fail
without their fix: the tile run with the history write-backs suppressed
fails case ``faults`` at the step after a fault (Verification, probes), and
the first held-net routing, which rerouted the released nets whose pins
changed, moved an arc of the tile's views by 3.25 ps and failed the view
comparison (Tile ECO 1 on release 1.0's routed layout). The frozen checks of
E3 first failed on an exception that matched no change and on a start
database that the sign-off could not read; E5's kept items pass on the ECO
layout and fail on a pin moved to M3 and on a cut chain.

G1 to G4 were found by reading; none has been seen to fail on the grade
without its fix. G4's check is seen to fail on the wrong step, as the row
says. The grade's runs brought one more case that the review did not
foresee: two runs of the locked cluster bench (``workload`` and
``stop_config``) issue a step's APB writes within its 180 cycles, which at
1 GHz with ``pclk`` at 10 ns leave 18 ``pclk`` periods, and the writes of
step 18 of the workload cross the next boundary. The same run passes with
``pclk`` at 9.5 ns and at 900 MHz. The host of a 1 GHz part has 10% less APB
time for each step, which the Integration notes state; the two runs stand
open in the grade's pending list.

S1 to S5 were found by reading. S1 was seen to fail on the first spare tile,
whose east groups slid off their grid points past the tap cells. The floorplan
check measured 15.174 um there and failed, and the placement was changed to
keep each row's share centred on its point, stepping over the taps. S3's check
fails on release 1.1's routed layouts on the spare items alone, and the routed
spare tile brought one more case under it. Hold repair ran chain 0 through a
functional inverter and a clock inverter (``CKINVDCx20``), which the check's
walk of a routed layout did not follow, and now does. S4's even count fails on
a bad copy with 7 spares on chain 0. S2 and S5 have not been seen to fail
without their fix.

M1 to M4 were found by reading. M1's fix was seen to matter: release 1.3's
``consume`` with the new ``clear`` (command 3 not consuming) fails the tile
run ``clear_and_hold`` at the step after a clear and hold, and ``consume``
set in a plain hold fails 10 of the tile's 12 runs. M2's failure was not
provoked on purpose, since the change lifts dont_touch before its first
edit, but the checks fail on a list with a used spare left out. M3's test
refused no real candidate, since the nearest spare OR2 of the tile had free
access, and the cluster used no spare. M4's two tests fail on their probes.

R1 and R2 were seen to fail without their fix. On release 1.4's RTL and on
the grade's first RTL the tile's reload runs fail at the first step after a
reload, the cluster's reload run fails every result word of the four bursts
after the restart, every cluster run fails the ``src_ready`` check, and the
late core release loses the beat for tile 11 (Verification, section Release
1.5; ``make r15-late-release-probe``). R3 stays open without a fix.
