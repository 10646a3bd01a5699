Interface
=========

This document gives what is seen at the ports and registers of ``cst_tile``
and ``cst_cluster``: port lists, frame and word formats, the register map,
the order of events that can meet on one resource, and the effect of each
reset. Cycle numbers count rising edges of ``clk``. "At the pin in cycle t"
means that the value is sampled by the edge that ends cycle t.

This document describes release 1.5. Its ports, frames and latencies are
those of release 1.0. Release 1.1 changed what a step in which a pivot faults
shows at the ports (section Pivot faults). Release 1.4 gives command 3 a
meaning, clear and hold, at the tile and in the cluster's COMMAND register
(section Clear and hold), and bounds the wait states of the first core access
after a transfer cut by a core reset (section Crossing and resets). Releases
1.2 and 1.3 change nothing at the ports. Release 1.5 makes the first step
after a reload inject the histories at the node codes of the new
configuration (section Configuration ring), and raises ``src_ready`` one
cycle later after a core reset (section Launch). The 1 GHz grade as laid out
again has both changes and keeps release 1.1's commands.

Tile
----

Ports
~~~~~

Every tile output is driven directly by a flip-flop and every input goes
straight to one.

====================  ===  =====  ==========================================
port                  dir  width  meaning
====================  ===  =====  ==========================================
``clk``               in   1      core clock (south edge)
``rst_n``             in   1      reset, active low, synchronous (south edge)
``scan_en``           in   1      scan shift enable (south edge)
``w_step_valid``      in   1      step frame beat from the west
``w_step_data``       in   96     step frame beat
``e_step_valid``      out  1      forwarded beat to the east
``e_step_data``       out  96
``w_res_valid``       in   1      result beat from the west
``w_res_data``        in   64
``e_res_valid``       out  1      result beat to the east
``e_res_data``        out  64
``w_cfg_valid``       in   1      configuration word from the west
``w_cfg_data``        in   18
``e_cfg_valid``       out  1      displaced configuration word to the east
``e_cfg_data``        out  18
``w_line_in_valid``   in   1      line history from the west neighbor
``w_line_in_data``    in   24
``e_line_out_valid``  out  1      line history to the east neighbor (h_east)
``e_line_out_data``   out  24
``w_line_out_valid``  out  1      line history to the west neighbor (h_west)
``w_line_out_data``   out  24
``e_line_in_valid``   in   1      line history from the east neighbor
``e_line_in_data``    in   24
``w_scan_in``         in   4      scan chain inputs
``e_scan_out``        out  4      scan chain outputs (tied low in the RTL)
====================  ===  =====  ==========================================

Step frame beat
~~~~~~~~~~~~~~~

======  =====================================================
bits    field
======  =====================================================
95      strobe
94:93   command: 0 step, 1 clear histories and step, 2 hold, 3 clear and hold
92:89   switch states sw[3:0], 1 = conducting
88      reserved, 0
87:64   source sample 0 (node 1)
63:40   source sample 1 (node 2)
39:16   source sample 2 (node 3)
15:0    step number
======  =====================================================

Result beat
~~~~~~~~~~~

======  =====================================================
bits    field
======  =====================================================
63:56   step number, low eight bits
55:48   flags
47:24   channel 0 value, v[sel0]
23:0    channel 1 value, v[sel1]
======  =====================================================

=====  ============================================================
flag   meaning
=====  ============================================================
0      saturation in this step
1      pivot fault in this step
2      strobe overrun: a strobe was dropped since the last beat
3      line-word overrun: a line word was replaced before use
4      the beat belongs to a hold command
5      the beat belongs to a command with a clear (1 or 3)
6, 7   0
=====  ============================================================

Flags 0 and 1 belong to the step of the beat and are never set in the beat
of a hold. Flags 2 and 3 are sticky. An event is reported in the next result
beat that the tile sends, and the flag is cleared when that beat is sent. An
event in the cycle in which the beat is sent goes into the following beat.

Step frames
~~~~~~~~~~~

A beat at the W pins in cycle t appears at the E pins in cycle t + 2, the
same in every instance. A valid beat with the strobe bit set is taken by the
tile and is not forwarded. The next valid beat that the tile forwards carries
the strobe bit set, and the others are forwarded unchanged. With eight beats
on consecutive cycles at column 0, tile c therefore takes beat c, at its W
pins in cycle 3c after beat 0 reaches column 0.

Cycle 0 of a step is the cycle in which the strobe beat is in the tile's west
input register, one cycle after it is at the pins. The command of the beat
decides the step:

- step: the operations of the Specification, with the histories as they
  stand. If a pivot faults, the step writes no history and sends no line
  word (section Pivot faults);
- clear histories and step: J and both received line histories are set to 0
  first, so the step injects no branch or line history, then the step runs.
  The clear takes effect whether or not a pivot of the step faults;
- hold: no state, history or received line word changes and no line word is
  sent. A result beat is still sent with the current node voltages and flag 4;
- clear and hold: the clear of a clear-and-step in cycle 0, and otherwise a
  hold. The result beat carries flags 4 and 5 (section Clear and hold).

A strobe that reaches the input register while the tile is busy is dropped.
It is still consumed and the strobe still moves to the next forwarded beat,
so the tiles to the east are not disturbed, and flag 2 is set. The tile is
busy from cycle 0 until its result beat has been sent, at most 150 cycles.

Clear and hold
~~~~~~~~~~~~~~

Command 3 takes a tile out of service with its histories at zero, for example
when a breaker opens on the whole subnetwork or when the host reloads
coefficients between two runs. In cycle 0 it clears what a clear-and-step
clears: every branch history J and both received line words are set to 0,
and no received word stays pending. From then on it is a hold. No node
voltage or other state changes, no line word is sent on either link, and the
result beat leaves in the cycle of any step's beat with the node voltages as
they stand, flags 4 and 5 set and flags 0 and 1 clear.

A line word that arrives in cycle 0 of a clear and hold is kept and is
pending for the next step, as for a clear-and-step, and sets no overrun flag.
A command-3 strobe that is dropped because the tile is busy clears nothing
and sets flag 2, as any dropped strobe does. The step after a clear and hold
starts from zero histories and, when every tile of the row was given the same
command, from zero line words: its beats equal, bit for bit, those of a
clear-and-step in that step, apart from flag 5. Command 3 is new in release
1.4. Before it, a tile took command 3 as a hold.

Line links
~~~~~~~~~~

Each step that is not a hold sends ``h_west`` on ``w_line_out`` and
``h_east`` on ``e_line_out``, both valid for one cycle and in the same cycle.
The latency from the strobe beat at the W pins to that cycle is
``line_latency_cycles``, at most 160. A step in which a pivot faults sends no
word on either link, as a hold does. This is new in release 1.1. Release 1.0
sent both words of a faulted step, computed from the clamped reciprocal.

A received word is held until the tile's next step snapshot. A word that is
at the pins no later than the strobe beat is used by that step. A word that
arrives later is used by the next step. If a second word arrives before the
first has been used, it replaces the first and flag 3 is set. If no word
arrives between two steps, the previous word is used again.

Pivot faults
~~~~~~~~~~~~

A step or a clear-and-step in which any pivot faults (Specification, section
Pivot fault) keeps the tile's state and reports the fault. It runs on the
schedule of every step, and its result beat and the beats of the row leave
in the same cycles as for a step without a fault. At the ports:

==========================  ======================================  ======================================
item                        release 1.1                             release 1.0
==========================  ======================================  ======================================
result beat                 the step's node voltages, flag 1 set    the same
flag 0                      clamps of steps 1 to 4 and the solver   every clamp of the step
line words                  none on either link                     both, from the clamped reciprocal
branch histories            every J kept                            J' written, from the clamped
                                                                    reciprocal
clear of a clear-and-step   applied at the step's start             the same
==========================  ======================================  ======================================

Because no word is sent, each neighbor uses the word that it last received
from the faulted tile again at its next step (section Line links), and no
line-word overrun follows from the missing word. A step without a fault that
follows starts from the histories with which the faulted step started, after
its clear if it had one, and from the words last received by the tile.

A hold reports the node voltages of the last step that computed them, so a
hold after a faulted step reports that step's voltages with flag 1 clear.
The fault stays visible in three places: the faulted step's own result beat
(and the pivot-fault bit of the tile's two result words in the DAC burst),
the header of that step's DAC burst, and the cluster's sticky FLAGS register
until it is cleared.

Result frames
~~~~~~~~~~~~~

A result beat at the W pins in cycle t appears at the E pins in cycle t + 2.
Forwarded beats have priority. The tile's own beat is sent in the first cycle
at or after it is ready in which no forwarded beat leaves. Because a tile's
own beat is ready 3 cycles later than its west neighbor's, and beats hop in
2, the beats of a row leave its east end in column order on consecutive
cycles.

Configuration ring
~~~~~~~~~~~~~~~~~~

A word at the W pins in cycle t shifts the whole store by one slot, and the
word displaced from the last slot appears at the E pins in cycle t + 2. After
a tile has received W words, ring-order word k is in the slot that the W-th
push after it would displace last, so the first word pushed into a row ends
in column 7 and the row's push order is column 7's words in ring order, then
column 6's, down to column 0's. Pushing a row again returns its previous
contents at column 7's E pins, in push order.

A word that is at the W pins no later than a strobe beat is in the store from
cycle 1 of that step, before the step reads any coefficient, so the step reads
every coefficient and node code from the store as it stands after the word.
The injection of the first step after a reload therefore puts each standing
history J at the nodes that the new branch words name. Releases 1.0 to 1.4
injected it at the nodes that the branch words named when J was written, so
the first step after a reload that changed a branch's node codes differs from
the Specification, unless its command clears the histories.

A configuration word that arrives while the tile is busy shifts the store at
once. The step in progress then reads a mixture of old and new coefficients
and its results are not specified, but it completes on schedule. The cluster
never does this.

Reset
~~~~~

``rst_n`` goes straight to a register, and the tile's logic is reset
synchronously from it. While ``rst_n`` is low at the pins, nothing is
accepted. A beat, word or strobe at the pins in the first cycle in which
``rst_n`` is high is accepted. Reset clears every valid, the sequencer, the
flags, the branch histories, the received line words and the node voltages.
The coefficient store keeps its contents. All outputs are invalid from the
second cycle in which ``rst_n`` is low at the pins until the tile has new
data.

Cluster
-------

Ports
~~~~~

==================  ===  =====  =====  =============================================
port                dir  width  edge   meaning
==================  ===  =====  =====  =============================================
``pclk``            in   1      north  APB clock, 100 MHz
``presetn``         in   1      north  APB reset, active low, asynchronous assert
``apb_psel``        in   1      north
``apb_penable``     in   1      north  not read, see below
``apb_pwrite``      in   1      north
``apb_paddr``       in   12     north  byte address, bits 1:0 ignored
``apb_pwdata``      in   32     north  bits 31:18 not read
``apb_prdata``      out  32     north
``apb_pready``      out  1      north
``apb_pslverr``     out  1      north
``clk``             in   1      west   core clock, 900 MHz
``rst_n``           in   1      west   core reset, active low, asynchronous assert
``scan_en``         in   1      west
``scan_in``         in   10     west   3:0 row 0 tiles, 7:4 row 1 tiles, 8 core, 9 APB
``gate_state``      in   64     west   bits 4t+3:4t are tile t's switch states
``src_valid``       in   1      west
``src_ready``       out  1      west   low while the core is in reset
``src_tile``        in   4      west   tile t = 8 x row + column
``src_data``        in   72     west   71:48 sample 0, 47:24 sample 1, 23:0 sample 2
``dac_valid``       out  1      east
``dac_data``        out  32     east
``scan_out``        out  10     east   as scan_in
==================  ===  =====  =====  =============================================

Tile t = 8 x row + column is instance ``u_tile_r{row}_c{column}``. Row 0 is the
south row.

APB registers
~~~~~~~~~~~~~

APB3 with wait states. The slave takes a transfer in its setup cycle, when it
sees ``apb_psel``, and holds ``apb_pready`` low until it has the answer, so it
has no use for ``apb_penable``. No writable register is wider than 18 bits.
Every access to an unmapped address and every write to a read-only register
ends with PSLVERR and has no effect. Reads of write-only registers return 0.
Bits that a register does not name are ignored on a write and read as 0.
Registers marked core live in the ``clk`` domain and are reached through the
crossing.

=======  ================  ======  ======  ==========================================
offset   name              access  domain  content
=======  ================  ======  ======  ==========================================
0x000    ID                RO      APB     0x43535400 + NODES
0x004    CTRL              RW      core    write: bit 0 start, bit 1 stop; read: bit 0 start pending, bit 1 stop pending
0x008    STATUS            RO      core    see below
0x00C    COMMAND           RW      core    bits 1:0 command of launched steps: 0 step, 1 clear and step (once), 2 hold, 3 clear and hold (once, then 2)
0x010    CFG_BEGIN         WO      core    bit 0 row 0, bit 1 row 1: begin a load
0x014    CFG_PUSH0         WO      core    bits 17:0 pushed into row 0
0x018    CFG_PUSH1         WO      core    bits 17:0 pushed into row 1
0x01C    CFG_PUSH_BOTH     WO      core    bits 17:0 pushed into both rows
0x020    CFG_COUNT         RO      core    15:0 row 0 count, 31:16 row 1 count, saturating
0x024    CFG_RB0           RO      core    17:0 the word that left row 0 at the last push
0x028    CFG_RB1           RO      core    17:0 the same for row 1
0x02C    FLAGS             RW1C    core    7:0 OR of the flags of every DAC header since cleared, each from the cycle after the header is at the DAC pins
=======  ================  ======  ======  ==========================================

Accesses to APB-side registers take no wait state. With ``pclk`` at 100 MHz,
or at any period of at least four ``clk`` periods, an access to a core
register takes three wait states, four when it follows another core access
at once, and a configuration push five. At shorter periods an access to a
core register follows steps 1 to 5 of section First access after a cut, with
the handshake idle. A push that is refused because the timer is not stopped
takes the wait states of any core access. Unmapped addresses and writes to
read-only registers are refused on the APB side at once, also while the core
is in reset. Reads of write-only registers go through the crossing and
return 0.

A transfer lasts its setup cycle, its access cycle and its wait states, so two
``pclk`` periods for an APB-side register. With ``pclk`` at 100 MHz, or at any
period of at least four ``clk`` periods, it lasts five for a core register,
six for a core access that follows another at once, and seven for a
configuration push (eight when it follows another core access at once). A host
that makes n core accesses one after the other, none of them a push, is then
busy for 6n - 1 ``pclk`` periods from its first setup. A step is 180 cycles:
200 ns at 900 MHz and 180 ns at 1 GHz (Specification, section Speed grades).
With ``pclk`` at 10 ns, the accesses that belong to one step, such as a FLAGS
read, a FLAGS clear or the COMMAND of the next step, fit between a launch and
the next boundary as follows, where d is the time from the launch to the
host's first setup:

=========  ========  ==============  =====================  =====================  ==============
grade      step      ``pclk``        1 access               2 accesses             3 accesses
                     periods         (5 periods)            (11 periods)           (17 periods)
=========  ========  ==============  =====================  =====================  ==============
900 MHz    200 ns    20              d up to 150 ns         d up to 90 ns          d up to 30 ns
1 GHz      180 ns    18              d up to 130 ns         d up to 70 ns          d up to 10 ns
=========  ========  ==============  =====================  =====================  ==============

Four core accesses (23 periods) fit in neither grade's step. A host paced by
the step sets up at a ``pclk`` edge after it learns of the launch, so d is up
to one ``pclk`` period more than its own delay: at 1 GHz it can count on two
core accesses a step, and on three only if its first setup is at the first
``pclk`` edge after the launch. A host that reads FLAGS, clears it and
changes COMMAND in every step needs three. At 1 GHz it must either set up
its first access within 10 ns of the launch, or run ``pclk`` faster (with a
delay of three ``clk`` cycles and one ``pclk`` period, three accesses fit
with ``pclk`` at 9.8 ns or less; the crossing allows any ``pclk`` period down
to the ``clk`` period), or spread the accesses over two steps: clear FLAGS in
a step in which COMMAND does not change, or read FLAGS every other step,
since it holds the OR of every header since it was cleared.

Writes to CTRL follow these rules. A write with neither bit set does nothing,
and one with both bits set is a stop. A stop while stopped does nothing, and a
stop that cancels a pending start leaves no stop pending. A start while a
start is pending or while running has no effect and no error. A start or stop
performed at a boundary edge takes effect at the next boundary. A COMMAND
write performed at a launch edge is used from the next launch.

COMMAND applies a clear to one launched step. At the launch that carries it,
bit 0 is cleared and bit 1 is kept, so 1 becomes 0 and 3 becomes 2: a clear
and hold leaves the cluster holding, and the host writes 0 or 1 to restart.
Release 1.4 accepts the value 3, and the DAC headers and FLAGS carry flags 4
and 5 as the tiles send them. Releases 1.0 to 1.3 and the 1 GHz grade refuse a
COMMAND write of 3 on the APB side at once, with PSLVERR, no wait state and no
effect.

STATUS:

=====  ==============================================================
bit    meaning
=====  ==============================================================
0      running
1      stopped: not running and no start pending
2      row 0 loaded
3      row 1 loaded
4      start pending
5      stop pending
31:16  step number of the last launched step
=====  ==============================================================

Configuration
~~~~~~~~~~~~~

A row holds ``8 W`` words (672 at ``NODES`` = 6). CFG_BEGIN sets the row's
count to 0. Each push adds 1 to the count, including pushes beyond 8 W, and
the row is loaded exactly while its count equals 8 W. A core reset sets both
counts and both CFG_RB registers to 0. CFG_BEGIN (with any value) and the
pushes are refused with PSLVERR unless the timer is stopped (STATUS bit 1), as
the core sees it when it performs the write. A push completes on APB only
after the displaced word has left column 7 and is held in CFG_RB, so a read of
CFG_RB after the push returns it.

Step timer
~~~~~~~~~~

The timer has a phase counter that runs from the end of the core reset and
wraps every 180 cycles. Let E0 be the first rising edge of ``clk`` at which
``rst_n`` is high at the pin. The step boundaries are the edges E0 + 2 + 180k,
for k = 0, 1, 2 and so on. While running, the timer launches one step at every
boundary.

- A start write with both rows loaded sets start pending. At the next
  boundary the start takes effect and that boundary launches the first step,
  if both rows are still loaded. Otherwise the start is dropped. A start
  write while a row is not loaded ends with PSLVERR. A start while running
  has no effect.
- A stop write sets stop pending, or cancels a pending start. At the next
  boundary the timer stops and launches nothing. STATUS bit 1 shows when it
  has stopped, and a host polls it before it configures.
- The step number starts at 0 after a core reset and counts the launched
  steps.

Launch
~~~~~~

At a boundary edge E_B the cluster samples ``gate_state`` and sends each row
eight beats on consecutive cycles, column 0's beat first with the strobe set,
carrying the command in COMMAND (a clear is applied to one step, and
COMMAND then loses bit 0), tile t's four gate states, its three source
samples and the step number.

A source beat is taken when ``src_valid`` and ``src_ready`` are both high. It
writes the sample buffer entry of tile ``src_tile``. A beat taken at edge E
is carried by tile (r, c)'s frame beat of the step launched at E_B when
E <= E_B + c. One taken later goes to the next step. Entries keep their value
until they are written again, and a core reset sets them to 0.
``src_ready`` falls as soon as ``rst_n`` falls and rises after edge E0 + 2,
one cycle after the core logic leaves reset, so the first beat can be taken
at E0 + 3. In releases 1.0 to 1.4 and the 1 GHz grade's first layout it rises
after E0 + 1, first beat at E0 + 2, from a synchronizer of its own that can
release one edge before the source capture and lose that beat.

Beat c of both rows is at column 0's pins in the cycle that ends at edge
E_B + 3 + c, so tile (r, c) takes its strobe beat into its input register at
E_B + 3 + 3c. The header of the step's DAC burst is at the DAC pins in cycle
E_B + 121.

DAC stream
~~~~~~~~~~

Each launched step gives one burst of 33 words on consecutive cycles of
``dac_valid``, with ``dac_valid`` low for at least one cycle before the burst.
The first word after a low ``dac_valid`` is always a header.

==========  ======  =================================================
word        bits    field
==========  ======  =================================================
header      31:16   step number
            15:8    0
            7:0     OR of the result flags of all sixteen tiles
result      31:28   tile t
            27      channel
            26      overrun: flag 2 or flag 3 of the tile
            25      pivot fault
            24      saturation
            23:0    channel value
==========  ======  =================================================

The header's step number is that of the launched step. The 32 result words follow in the order tile 0 channel 0, tile 0 channel 1,
tile 1 channel 0, and so on to tile 15. The burst starts once all sixteen
beats of the step have arrived. A core reset ends a burst, since
``dac_valid`` falls as soon as ``rst_n`` falls.

Line ring
~~~~~~~~~

The row ends are joined in the strips through one register each: the west
line output of one row's column 0 drives the west line input of the other
row's column 0, and likewise at column 7. The sixteen tiles form one ring of
line segments.

Crossing and resets
~~~~~~~~~~~~~~~~~~~

Accesses to core registers cross by a four-phase request and acknowledge
handshake with two-flop synchronizers, and the request's address, data and
direction are held while the request is up. The request also carries a tag
that alternates from one request to the next. The acknowledge returns the tag
with the read data and the error bit, held while it is up, and a mark on the
error acknowledge given from reset (below). The APB side takes an acknowledge
as a transfer's answer only if it has the transfer's tag. The crossing needs a
``pclk`` period no shorter than the ``clk`` period (10 ns against 1.111 ns),
because the APB side waits one ``pclk`` cycle for a stale acknowledge to leave
its synchronizer. ``pclk`` may stop between transfers. Each reset acts on its
own domain alone.

- While the APB side sees the core in reset, every access to a core register
  ends at once with PSLVERR. A transfer that is waiting for the core when the
  core reset begins also ends with PSLVERR, within three ``pclk`` edges of
  ``rst_n`` falling.
- A transfer is cut when its request is up as the core reset begins. One that
  is still waiting for the handshake to go idle has raised no request, so it
  ends with PSLVERR and delays no later access.
- A request that is still up when the core leaves reset is answered with a
  marked error acknowledge and does nothing, so a transfer cut by a core reset
  is never performed later. The request of a cut transfer stays up until that
  acknowledge has crossed, which the APB side accepts only once it has seen
  the core out of reset for a cycle. The next access to a core register waits
  until the handshake is idle again, for the wait states of section First
  access after a cut.
- A core reset stops the timer, clears both counts, the loaded bits, COMMAND,
  FLAGS, the sample buffer and the packer, and resets every tile.
- An APB reset during a transfer leaves the core to finish its half of the
  handshake and return to idle. The write may or may not have been performed.
- ``apb_pready`` is low while the APB side is in reset. After it, an access
  that is already waiting with PSEL and PENABLE high is served normally once
  the handshake is idle, and not before the fourth ``pclk`` edge after
  ``presetn`` rises.

First access after a cut
~~~~~~~~~~~~~~~~~~~~~~~~

A transfer cut by a core reset (section Crossing and resets) delays the
first core access after that reset, because the cut request is answered from
reset and its acknowledge must fall again before a new request can rise. Let P0 be the first rising edge of
``pclk`` at which ``rst_n`` is high at the pin (E0 is the same edge of
``clk``, section Step timer). The APB side sees the core alive from P0 + 2, so
a core access whose setup cycle ends at P0 + 1 or earlier ends at once with
PSLVERR, and one whose setup cycle ends at P0 + 2 or later is served.

With ``pclk`` at 100 MHz, and at any ``pclk`` period of at least four ``clk``
periods (4.444 ns at 900 MHz), the handshake is idle again at P0 + 6 whatever
the phase of the two clocks. The access whose setup cycle ends at P0 + 2 then
has exactly 7 wait states and lasts 9 ``pclk`` periods. One whose setup cycle
ends k cycles later has 7 - k wait states, and never fewer than the 3 of any
core access.

At shorter ``pclk`` periods the count depends on the phase of the two clocks.
It follows from these edges, for a core reset that holds ``rst_n`` low for at
least two ``pclk`` periods:

1. The core gives the marked error acknowledge at ``clk`` edge E0 + 2.
2. The cut request falls at ``pclk`` edge X, the later of P0 + 3 and the
   second ``pclk`` edge after the first one that follows E0 + 2.
3. The core drops the acknowledge at its third edge after X.
4. The handshake is idle at I, the second ``pclk`` edge after the first one
   that follows that ``clk`` edge.
5. An access whose setup cycle ends at S, at or after P0 + 2, is taken at the
   later of S and I. The core answers it at its fourth edge after that, and
   ``apb_pready`` is high from the second ``pclk`` edge after the first one
   that follows. The wait states are the ``pclk`` edges from S to that edge.

Steps 1 to 5 describe every access but a configuration push, which is taken at
the same edge and then lasts as a push does. After a shorter reset the request
can be released earlier, never later. Where an edge of one clock falls within a
synchronizer's setup window of the other, the count of either neighbouring
phase can occur. Over all phases, the access whose setup cycle ends at P0 + 2
has these counts:

=====================================  ===============  ===========
``pclk`` period, in ``clk`` periods     I                wait states
=====================================  ===============  ===========
4 or more (100 MHz included)           P0 + 6           7
3 to 4                                 P0 + 6           7 or 8
2 to 3                                 P0 + 6 to 8      8 to 10
1.5 to 2                               P0 + 7 or 8      9 to 11
1 to 1.5                               P0 + 7 to 10     10 to 14
=====================================  ===============  ===========

The ranges are those of steps 1 to 5 over a grid of both clocks' phases.
This bound is new in release 1.4. The logic is release 1.0's, and earlier
releases left the count open.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================================  ==========================================
case                                                   outcome
=====================================================  ==========================================
source beat against the launch of the same tile        E <= E_B + c: this step, else the next
configuration write against a stop                     refused until STATUS shows stopped
start against a load begun before the boundary         start dropped at the boundary
line word against the receiver's snapshot              at the pins with the strobe or earlier: used now
result insertion against a forwarded beat              forwarded beat first
strobe while busy                                      dropped, flag 2 in the next beat
configuration word at a tile mid-step                  shifted at once, that step's results unspecified
APB access while the core is in reset                  PSLVERR at once
request up when the core leaves reset                  error acknowledge, no effect
APB access in the first cycle after presetn rises      served once the handshake is idle
source beat in the first cycle after rst_n rises       not taken, src_ready is low
FLAGS clear performed in a DAC header's cycle          that header's flags stay set
=====================================================  ==========================================
