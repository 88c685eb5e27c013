Terrapin-LAR specification
==========================

Terrapin-LAR is the Interlaken Look-Aside command dispatcher and response
reorder block of the search coprocessor. It takes search commands from two
host ports (A and B), checks and splits their bursts, gives each command a tag
and sends it to one of eight search engines. Results come back out of order on
eight result ports, are written into four reorder banks by tag, and are
returned to each host port in channel order.

The block is built flat in ASAP7 at 1.125 GHz, about 48,000 cells and eight
``fakeram_256x64`` macros, on an L-shaped outline. The top module and the
only sign-off level is ``terrapin_lar``. The words, fields, ports and registers
that you see from outside are defined in the interface specification
(interface.rst). This document gives the structure, the sizes and the reasons
for them, the floorplan and the clocking.

Data flow
---------

Each host port arrives as a source-synchronous RX lane (64-bit word, three
control bits, valid) with its own forwarded clock, and leaves on a TX lane
clocked by a forwarded copy of ``core_clk``. Each port carries eight
channels, so the block serves 16 global channels (port A is 0 to 7, port B is
8 to 15).

.. list-table::
   :header-rows: 1
   :widths: 18 14 8 60

   * - Unit
     - Clock
     - Per
     - Function
   * - ``lane_capture``
     - rx
     - port
     - 68 capture flops (64 data, 3 control, valid) placed at the lane's pins
   * - ``lane_fifo``
     - rx to core
     - port
     - 8 x 67 bit asynchronous FIFO with Gray pointers, two-flop synchronizers
       and a flush from either side
   * - ``burst_parser``
     - core
     - port
     - word decode, CRC-24 check, split of bursts into commands, credit and
       flow-control fields of RX control words
   * - ``command_queue``
     - core
     - port
     - 32 entries of 164 bits (key, profile, engine, tag, committed bit),
       any entry may leave
   * - ``tag_allocator``
     - core
     - port
     - one tag ring per channel, channel states, credits, RESYNC
   * - ``engine_crossbar``
     - core
     - block
     - one slot per port at each engine, round-robin between the ports
   * - ``result_crossbar``
     - core
     - block
     - result input registers and 32 write queues (one per result port and
       bank) of ``WQ_DEPTH`` entries of 136 bits
   * - ``reorder_bank``
     - core
     - bank (4)
     - bank controller and two ``sram_256x64`` wrappers, one 128-bit row per
       tag, one access per cycle, reads before writes
   * - ``tag_scoreboard``
     - core
     - block
     - two bits per tag (free, issued, done) for 1,024 tags
   * - ``retire_arbiter``
     - core
     - port
     - one-cycle retire loop over eight channels, bank read requests
   * - ``tx_framer``
     - core
     - port
     - TX bursts of one channel's responses, CRC-24, credit and flow-control
       fields, TX output flops
   * - ``ring_node``
     - ring
     - block
     - byte-wide register-ring node and its handshake into the core-domain
       configuration registers

A command moves ahead of its burst's CRC. As soon as it is parsed it takes a
tag from its channel's ring, enters the command queue and moves into its
engine's slot for that port. The control word that closes the burst either
commits every uncommitted command of the port at once (``eng_valid`` then
shows the committed slots) or discards them, which rewinds the channel's tail
and frees their tags. This keeps the engine out of the CRC's critical path and
is what makes the latency budget below reachable.

The tag space is 1,024 tags in four banks of 256. ``tag[1:0]`` selects the
bank and ``tag[9:2]`` the row, so consecutive tags of one ring rotate over
the banks and a channel's results spread evenly over them. After a core
reset channel *g* owns tags 64\ *g* to 64\ *g* + 63 and is enabled, so the
block runs without any ring programming.

Retire loop
~~~~~~~~~~~

Each port has its own retire loop, closed in one cycle so that a channel can
retire back to back. In that cycle the framer slot must be free, each of the
eight channels is tested for a ready head and a nonzero response credit, one
is granted round-robin with burst hold, and its head advances within the ring
while its response credit is spent. The 1,024-entry
scoreboard is never read inside the loop. Instead each channel keeps a
head-ready bit. It is set when a bank write's tag equals the channel's head.
After an advance it is loaded with the scoreboard's done state of the new
head OR a bank-write match on the new head in the read cycle or the refresh
cycle. The scoreboard's done write is never later than the cycle in which
that match is seen, so a result that lands in the cycle after a retire is
never lost. A response takes two TX cycles, which leaves a cycle for the
refresh.

After a grant the bank read takes about three cycles, because the request,
the SRAM's 218 ps read and the returning data each travel up to 150 um. Both
ports can ask one bank in the same cycle, and one of them then waits a cycle.
The framer has a small queue to absorb it.

Rates and sizes
---------------

The RX lanes run at up to 937.5 MHz + 200 ppm against a 1.125 GHz core,
which is 0.8335 words per core cycle. The full-rate workload is
back-to-back bursts of eight two-word commands (a header and one key word)
on both ports. A burst is then 16 words plus the control word that closes it
and opens the next, so each port delivers

   8/17 x 0.8335 = 0.392 commands per core cycle,

and the block must retire 0.784 responses per cycle to keep up. The target
of the specification is 0.78 (``bench_responses_per_kcycle`` at least 780).

TX burst length
~~~~~~~~~~~~~~~

A response is two TX words, and every TX burst costs one control word, so a
port needs 0.392 x (2 + 1/*b*) TX words per cycle, where *b* is the mean
number of responses per TX burst. The TX lane carries one word per cycle, so
*b* must be at least 1/(1/0.392 - 2) = 1.82. The retire arbiter therefore
holds a channel while its head is ready, up to eight responses
(``MAX_TX_BURST``). At full rate the response words take 0.784 of the lane
and control words, idle ones included, take the remaining 0.216.

Reorder banks and write queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four single-port banks see 0.784 writes and 0.784 reads per cycle in all,
which is 0.392 accesses per bank per cycle, or 39% of their cycles. Reads go
first, so writes still find at least 60% of a bank's cycles.

Up to eight results can arrive in one cycle, and the write queues absorb them.
Each of the 32 write queues (result port *r*, bank *k*) receives on average
0.784/32 = 0.025 results per cycle. Three entries (``WQ_DEPTH`` = 3) hold a
result port's run of results to one bank while that bank is busy with reads
and with the other seven ports' writes. A port whose write queue is full
holds ``res_ready`` low, which slows the engine but loses nothing. Each step
of ``WQ_DEPTH`` moves 32 x 136 = 4,352 flip-flops and their read multiplexers,
so the depth is set within 2 to 4 after the first synthesis to bring the
block nearest 48,000 cells, and the full-rate run confirms the throughput.

Command credits
~~~~~~~~~~~~~~~

A command credit is a free tag of the channel's ring. Credits in both
directions are exchanged as running totals per channel, modulo 256 and
compared as signed 8-bit differences, so the next good control word repairs
any control word or burst that was lost. The host reports the commands it has
sent on a channel, and the block returns a credit limit equal to that count
plus the channel's free tags, raised by one for every tag freed later. The
window that the host sees is never more than 127, so rings larger than 127
tags are credited 127 at a time.

One channel's fields fit in a control word, so TX control words rotate over
the eight channels, one step per control word. At full rate control words
take 0.216 of the lane, so every channel's credit limit is sent every
8/0.216 = 37 cycles on average. Control words are never more than 17 cycles
apart (a burst of eight responses), so the rotation takes at most 136 cycles.

The full-rate workload rotates its bursts over the eight channels of a port,
so a channel receives a burst of eight commands every 8 x 17/0.8335 = 163
cycles. With 64 tags a channel, the host stalls only if 56 commands (seven
bursts, 1,142 cycles) are still waiting for their credit when the next burst
is due. The credit loop is the RX path (8 cycles), the engine's latency
including the wait for older results of the channel, the bank write and
retire (16 cycles), the rotation (at most 136 cycles), and the host's own
turnaround from the TX pins back to a credit it can use. The block's share
is therefore at most 160 cycles, and 64 tags keep the full-rate workload free
of credit stalls whenever the engine latency and the host's turnaround
together stay below 960 cycles (853 ns). The testbench's engines and host
must stay inside this in the full-rate run.

Response credits
~~~~~~~~~~~~~~~~

The host grants responses as a running total per channel, and the retire loop
spends one per response. Each RX control word reports one channel, and at
full rate a control word arrives once per 17 RX words, so a channel's grant
is refreshed every 163 cycles. In that time the channel retires eight
responses on average, and up to eight in one TX burst. A host whose
turnaround is within 448 cycles (see the QUIET time) must keep its grant at
least 8 + 8 x (163 + 8 + 8 + 448)/163 = 39 responses ahead of the responses
that the block reports sent. A grant window of 64, the ring size, never
limits the retire and is recommended.

The block reports its own running total of responses sent for each channel,
both in the rotating fields and in the control word that opens each TX burst.
The host grants against that total, not against what it received, so
responses lost on the TX link never use up the grant, and it learns exactly
which responses it lost.

XOFF and the command queue
~~~~~~~~~~~~~~~~~~~~~~~~~~

An engine can hold ``eng_ready`` low for any length of time, and the commands
behind it then stay in the command queue. The tag allocator never waits, and
the queue never backpressures the lane. Instead the block sets the port's
XOFF bit in its TX control words when the queue holds ``XOFF_ON`` = 8 entries
or more, and clears it when it holds fewer than ``XOFF_OFF`` = 4. The host
opens no new burst while XOFF stands, but it may finish the burst in
progress. ``CQ_DEPTH`` must cover everything that can still arrive after
the queue reaches ``XOFF_ON`` with no engine taking anything.

Take cycle 0 as the core edge on which a queue write brings the occupancy to
``XOFF_ON``.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step
     - Core cycles
     - Cycle reached
   * - xoff register, framer finishes the response in progress (up to two
       words), control word built and at the TX pins
     - 8
     - 8
   * - that control word lost on the link, the next one follows after at most
       one response
     - 3
     - 11
   * - host reaction, from a control word with xoff set at its pins to
       holding back its next burst
     - 16
     - 27
   * - words already sent reach the queue (2 RX + 5 core)
     - 8
     - 35

Words that the host sent from 8 cycles before cycle 0 until cycle 27 can
still land in the queue. That is 35 cycles, or 29.2 RX words, which hold at
most 15 two-word commands even without counting their control words. The
burst in progress at cycle 27 may have just opened and adds up to eight more.
The queue therefore peaks at 8 + 15 + 8 = 31 entries, and ``CQ_DEPTH`` = 32
leaves one entry spare. Two conditions follow for the design. The framer
must put the first control word with xoff set on the TX pins within 8 cycles
of cycle 0, and while XOFF stands it sends a control word after every
response, which is what bounds a lost control word to 3 cycles.

If more than one control word is lost, a command can still find the queue
full. Its whole burst is then discarded and its tags rewound, and the port
recovers through RESYNC like any other discard, so a corrupted link never
overflows the queue or hangs a channel.

In the full-rate workload every burst addresses eight distinct engines and
the engines hold ``eng_ready`` high. The slot that a command needs was then
last used by the previous burst's command to the same engine, which left at
that burst's commit, before the first word of the new burst arrived. Each
command passes through the queue in one cycle, the occupancy stays at 1 or
below, and XOFF is never raised. When a burst repeats an engine, the repeats
wait in the queue until the first command to that engine has been committed
and taken, so a burst of eight commands to one engine can hold seven. Such
traffic can raise XOFF, which is what it is for.

``XOFF_OFF`` = 4 gives hysteresis, so that XOFF does not toggle with every command that leaves. After XOFF clears, the host
resumes within 32 cycles, while the four remaining entries keep the engines
busy for part of that time. The cost is a short gap after a stall, never
after full-rate traffic.

The queue sends, each cycle, its oldest command whose engine slot for the
port is free. A command that waits for a busy engine therefore never holds
back a later command to a free engine, and commands of one port to one
engine stay in order.

Credit reset and QUIET time
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a channel starts afresh (after a core reset, after an enable, and at the
end of RESYNC) both sides must restart its running totals at the same point.
The block first holds the channel QUIET for ``QUIET_CYCLES`` = 512 core
cycles (455 ns) with its credit-reset flag low, ignoring the channel's
echoes, commands and grants. Then it raises the flag and waits for the
host's echo. The QUIET time must exceed the longest link round trip, so that
every echo still on the way from an earlier flag has arrived and been ignored
before the new flag is raised.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part of the round trip
     - Core cycles
   * - framer to TX pins
     - 6
   * - wait for the next control word (a burst of eight responses)
     - 17
   * - one control word lost on the link
     - 17
   * - host: from a TX control word at the block's pins to the first RX
       control word at the block's RX pins that reflects it
     - 448
   * - RX pins to the parser
     - 8
   * - total
     - 496

The host's share of 448 cycles (398 ns) is an obligation of the integration,
and 512 cycles leave 16 cycles of margin.

Latency
-------

The specification's latency limit is 2 RX cycles plus 9 core cycles
(2 x 1066.4 + 9 x 888.9 = 10,133 ps), from the RX clock edge that captures a
burst's closing control word at the pins to the ``core_clk`` edge that
presents a command of that burst at its engine port. It holds for every
command whose engine slot is free.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - capture flop, then FIFO write and Gray write pointer
     - 2 RX
   * - clock phase and the wire to the first synchronizer stage
     - up to 1 core
   * - two synchronizer stages
     - 2 core
   * - FIFO read register
     - 1 core
   * - parser: decode, CRC compare, commit
     - 1 core
   * - committed bits set in the engine slots, ``eng_valid`` register
     - 1 core
   * - total
     - 2 RX + 6 core (7,466 ps)

Three core cycles (2,667 ps) are spare. They cover a synchronizer sample
that resolves one cycle late, which the crossing adds at worst (Sending data
from slow clock domain to fast, accepted answer), and the last command of a
burst, which may still be in the command queue when the commit arrives and
then reaches its slot a cycle later. The testbench measures every command of
bursts to distinct engines after idle, and of bursts with repeated engines
(0, 0, 1 to 6), for which every command but the second one to engine 0 must
meet the limit. The least slack is reported as
``bench_dispatch_latency_slack_ps``.

Errors and recovery
-------------------

A response carries no command identity, so the host matches responses to
commands by their order within a channel. Every recovery rule below keeps
that order intact. On each channel the commands that the block accepted
since its last restart are always a prefix of those the host sent.

A burst is discarded as a whole when any of its words is wrong. This covers a
CRC that fails in the closing control word or in the control word that opened it, a
format error, more than eight commands, or a command that finds the command
queue full. A burst opened by a control word with a bad CRC is always
discarded, because its channel field cannot be trusted. After a lane flush
no burst is accepted until a control word has passed its CRC. The exact list
is in the interface specification.

After a discard, or a command dropped because its channel has no free tag,
the port enters RESYNC. It accepts no further command on any of its
channels, returns the results of the commands it had already accepted, and
once no channel of the port holds a tag, restarts every enabled channel of
the port through QUIET and the credit-reset flag. The host resends every
command that was not answered. Discarding only the one burst would not be
enough, because the host cannot tell which later commands the block accepted.

Protocol model
~~~~~~~~~~~~~~

The ordering and credit rules of the link are model-checked before the retire
RTL, in a Murphi model of the messages (``make model``). It holds one port
with two channels, rings of two tags, running totals modulo 8, bursts of up
to two commands, a command queue of two entries with XOFF at two, and lanes
that hold three RX words and two TX words in flight. Every word can be lost or
corrupted, and the model has core and RX resets and the ring master's
disable and enable. The model's host numbers every command and checks that
each response answers the command in its position on the channel, so a
result matched to the wrong command or returned twice is an error. The model
also checks that the ring count matches the tags, that a READY channel's
credit limit never exceeds its ring, and that each channel keeps returning
results.

Each recovery rule of this section can be switched off in the model, and the
model must then fail, which shows that the rule is needed. The rules are the
CRC check of the opening control word, RESYNC after a discard and after an RX
reset, the responses-sent totals, the discard of a burst that finds the queue
full, the QUIET time and the drain of a disabled channel. Writing the model
settled two points that the specification now states. A disabled channel
frees its finished tags without sending their responses, so it drains without
grants. The host restarts its counts only on a rising credit-reset flag.

The model leaves out the second port, the ring handshake and the retire
pipeline. It reduces a CRC to a good or bad mark on each word, and the QUIET
timer to its purpose. A channel leaves QUIET only once every word sent before
has arrived and the host has seen the flag clear.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a ``reset_sync``. All other flops use a synchronous reset
from that output, because the kit's scan flops have none. Every valid and
ready output (``eng_valid``, ``res_ready``, ``txa_valid``, ``txb_valid``,
``ring_out_valid``) is cleared as soon as its domain's reset asserts, so no
transfer completes on the edge after it. Any one reset can be asserted alone
at any time.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Cleared
     - Kept
   * - ``rxa_rst_n`` or ``rxb_rst_n``
     - the lane's capture flops and FIFO (flushed from both sides), the open
       burst of that port, which is discarded and counted, then RESYNC of the
       port. RX words that arrive during the flush are dropped.
     - committed commands, tags, credits, configuration, the TX lane and the
       other port
   * - ``core_rst_n``
     - every tag, queue, slot, credit, counter and configuration register
       (to its default), both lane FIFOs (flushed from both sides), a pending
       ring handshake. Every channel then enters QUIET.
     - the ring node's own state, the RX capture flops
   * - ``ring_rst_n``
     - the ring node and the frame in flight (``ring_out_valid`` low), the
       ring side of the handshake
     - configuration registers, all traffic

A lane flush holds each half of the FIFO while its own reset or the other
side's synchronized flush request stands, and releases it only after it has
seen the other half held. The Gray pointers therefore move only while
neither side reads them, and no stale entry is ever read again. An RX reset
always puts the port into RESYNC, even when no burst was open, because
commands that the host sent during the reset are lost without a trace.

The engines are reset by ``core_rst_n`` together with the block and drop
their work, so no result from before a core reset can meet a reissued tag.
A result whose tag is not in the issued state is dropped at the bank write
and counted.

While the core is in reset, or while a handshake is pending, the ring node
passes frames addressed to it on marked not done, so the ring master
retries. A core reset cancels a pending handshake. A ring reset never
applies a write twice and never applies a write that was not launched.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 56

   * - Clock
     - func
     - shift
     - Source and tree
   * - ``core_clk``
     - 888.9 ps
     - 10 ns
     - chip PLL, west edge. Trunk east on M6 and north-south on M7 to a root
       near the L's centroid, insertion at most 350 ps, skew at most 80 ps,
       SRAM clock pins on the register tree
   * - ``rxa_clk``, ``rxb_clk``
     - 1066.4 ps
     - 10 ns
     - forwarded by each PCS, asynchronous, 937.5 MHz + 200 ppm. One small
       tree per lane at its pins, insertion at most 120 ps
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - asynchronous, 100 MHz, small tree at the west edge
   * - ``txa_clk``, ``txb_clk``
     - generated
     - generated
     - copies of ``core_clk`` forwarded on the output port through a
       ``clock_forward`` cell that shares one leaf with the lane's TX flops

All timing is at SS (0.63 V, 100 C) with 5% OCV, and hold also closes at FF.
Clock uncertainty is 3% of each period for setup (26.7 ps for the core and
the TX clocks, 32 ps for the RX clocks, 300 ps for the ring) and 8 ps for
hold.

The two modes are ``func`` and ``shift``. In ``shift`` every clock pin runs
at 10 ns and clocks only its own domain's chains, ``scan_en`` is 1 and the
resets are held inactive.

Port budgets
~~~~~~~~~~~~

The engine outputs have an output delay of 445 ps and the result inputs (and
``eng_ready``) an input delay of 355 ps. These budgets count from the mean
clock arrival at the block's registers, because the chip's tree aligns the
engines' clock with it. Only a launch flop's offset from that mean counts,
not the insertion. The ring ports have 40% of the ring period (4 ns) both
ways.

The RX lanes are center-aligned. Data is valid from 300 ps before to 300 ps
after each rising edge at the pins, which gives input delays of 300 ps
minimum and 766.4 ps maximum against the lane's clock pin. Within a lane the
data-minus-clock arrival at the 68 capture flops spans at most 50 ps. The TX
lanes are edge-aligned. Every TX signal switches within 50 ps of its
forwarded clock edge at the pins into 5 fF, at SS and FF, which is checked
on one edge against the generated clock.

Crossings
~~~~~~~~~

Every crossing keeps a bound, and no false path or clock group removes one.
Each is held by ``set_max_delay`` with the clock latency ignored, paired with
a hold-only false path, which is the form that the sign-off command
prescribes for an asynchronous crossing (set_max_delay for CDC path). The
bound is one ``core_clk`` period (0.8889 ns), the specification's longest
maximum delay.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Crossing
     - Direction
     - Why one core period is enough
   * - lane FIFO entries to the read register
     - rx to core
     - an entry is read at least two core cycles after its pointer reaches
       the first synchronizer stage
   * - Gray write pointer
     - rx to core
     - skew between pointer bits stays below one sample period, so at most one
       bit is ever in doubt
   * - Gray read pointer
     - core to rx
     - as above, and the RX period is longer
   * - flush request and flush status, each side
     - both
     - single bits through ``sync_bit``
   * - ring request toggle and write data
     - ring to core
     - the data is held stable from the toggle until the acknowledge returns
   * - ring acknowledge toggle and read data
     - core to ring
     - as above, against a 10 ns clock
   * - core reset status
     - core to ring
     - single bit through ``sync_bit``

The reset inputs are asynchronous to everything but are timed into their
``reset_sync`` as ordinary inputs of their own domain.

Floorplan
---------

The outline is a square of side *S* with its south-west quarter notched out
for the two PCS macros. The standard cells take about 12,000 um\ :sup:`2`
after scan and repair (about 48,000 cells, half of them flip-flops) and the
eight macros 8 x 16.72 x 42.0 = 5,618 um\ :sup:`2`. At the specification's
utilization of 53%, the core needs (12,000 + 5,618)/0.53 = 33,240
um\ :sup:`2`, three quarters of *S*\ :sup:`2`, so *S* is about 211 um. *S* is
set from the first synthesis's area and then joins the limits.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Side
   * - ``rxa_*``, ``txa_*``
     - the notch's south-facing edge, in its last 35 um before the inner
       corner
   * - ``rxb_*``, ``txb_*``
     - the notch's west-facing edge, in its last 35 um before the inner corner
   * - ``eng_*`` (1,296 pins)
     - north edge on M5, one eighth of the edge per engine, engine 0 at the
       west end
   * - ``res_*`` (1,120 pins)
     - east edge on M4, one eighth of the edge per result port, port 0 at the
       south end
   * - ``core_clk``, ``core_rst_n``, ``ring_*``, ``scan_*``
     - west edge

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Region
     - Place
     - Contents
   * - lane A
     - NW arm, along the notch's south-facing edge, last 35 um
     - capture, FIFO, TX flops, forwarded clock, RX reset sync, framer A
   * - lane B
     - SE arm, along the notch's west-facing edge, last 35 um
     - the same for port B
   * - command core
     - NW arm beside the inner corner, north of lane A
     - both parsers, command queues and tag allocators, configuration
       registers
   * - retire
     - NW arm at the inner corner
     - scoreboard, both retire arbiters
   * - engine band
     - north edge, about 10 um deep
     - engine slots, one eighth of the edge per engine
   * - result band
     - east edge, about 6 um deep
     - result input registers, one eighth of the edge per port
   * - write queues
     - NE quadrant and the SE arm above the banks, grouped by bank
     - 32 write queues
   * - bank array
     - SE arm against the south edge, about 92 x 89 um
     - eight macros
   * - west entry
     - west edge
     - core clock entry, ring node, core and ring reset syncs, scan pins

The NE quadrant then holds the write queues and the two bands at about 55%,
and the NW arm the command and retire logic at about 50%. Port B's FIFO
output crosses about 120 um to its parser, which fits in one cycle.

Macros
~~~~~~

A bank is two macros side by side, one for each half of the 128-bit row.
They face each other, the west one mirrored (``MY``) and the east one in
``R0``, so that both pin edges face a 10 um channel between them that holds
the bank controller. A pair is then 16.72 + 10 + 16.72 = 43.4 um wide and
42 um tall, and the four pairs form a 2 x 2 array of about 92 x 89 um. The
order of the banks within the array is free, because every bank serves every
result port and both retire arbiters. Macros are never rotated by 90 degrees.
Their obstructions stop at M4, so signals cross them on M5 to M7.

Signals route up to M7. M8 and M9 carry the power mesh and the supply pins.

Power grid
~~~~~~~~~~

Rails on M1 and M2 are joined by via stacks to the M8 and M9 mesh, with
sparse M5 and M6 straps where the macros' M4 supply pins and the rails need
them. The specification's static IR-drop limit is 2% on each rail, with
3 mW in each macro.

Scan
~~~~

Scan uses the kit's SDFH flops, which have only a QN output, so every chain
inverts. There are 20 chains of at most 2,000 flops. Chains 0 to 16 run on
``core_clk``, chain 17 on ``rxa_clk``, 18 on ``rxb_clk`` and 19 on ``ring_clk``.
Synchronizer and ``reset_sync`` flops are not scanned, and no chain ends on a
synchronizer's first stage. Flops are swapped after the floorplan and
stitched by location after the first global placement.
