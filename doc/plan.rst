Terrapin-LAR specification
==========================

Terrapin-LAR is the Interlaken Look-Aside command dispatcher and response
reorder block of the search coprocessor. It takes search commands from two
host ports (A and B), checks and splits their bursts, gives each command a tag
and sends it to one of eight search engines. Results come back out of order on
eight result ports, are written into four reorder banks by tag, and are
returned to each host port in channel order.

The block is built flat in ASAP7 at 1.125 GHz with eight ``fakeram_256x64``
macros on an L-shaped outline. The top module and the only sign-off level is
``terrapin_lar``. It was planned at about 48,000 cells. As built it
synthesizes to 94,177 cells, so the planned size is not met (see section
Size). The words, fields, ports and registers that you see from outside are
defined in the Terrapin-LAR interface specification. This document gives the
structure, the sizes and the reasons for them, the floorplan and the
clocking.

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
     - 8 x 67 bit asynchronous FIFO with a Gray write pointer, two-flop
       synchronizers and a flush from either side
   * - ``burst_parser``
     - core
     - port
     - word decode, CRC-24 check, split of bursts into commands, credit and
       flow-control fields of RX control words
   * - ``command_queue``
     - core
     - port
     - 32 payload entries of 160 bits (key, profile, tag) that never move,
       an age-ordered list of entry index, engine and committed bit, and a
       registered move into the engine slot
   * - ``tag_allocator``
     - core
     - port
     - one tag ring per channel, channel states, credits, RESYNC
   * - ``engine_crossbar``
     - core
     - block
     - one slot per port at each engine, round-robin between the ports, and
       the scoreboard issue of each dispatched command's tag
   * - ``result_crossbar``
     - core
     - block
     - result input registers and 32 write queues (one per result port and
       bank) of ``WQ_DEPTH`` = 2 entries of 136 bits
   * - ``reorder_bank``
     - core
     - bank (4)
     - bank controller and two ``sram_256x64`` wrappers, one 128-bit row per
       tag, one access per cycle, reads before writes, a write whose tag is
       not yet issued checked again for up to two cycles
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
tag from its channel's ring. If its engine's slot for that port is free and
no older command of the port waits for that engine, it goes straight into the
slot in the same cycle. Otherwise it waits in the command queue. The control
word that closes the burst either
commits every uncommitted command of the port at once (``eng_valid`` then
shows the committed slots) or discards them, which rewinds the channel's tail
and frees their tags. This keeps the engine out of the CRC's critical path and
is what makes the latency budget below reachable. The scoreboard learns of a
tag only when its command is dispatched, that is loaded into its engine's
output register after the commit, so the tags of an open or discarded burst
are never issued (section Release 1.3).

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
0.784/32 = 0.025 results per cycle. A port whose write queue is full holds
``res_ready`` low, which slows the engine but loses nothing. Each step of
``WQ_DEPTH`` moves 32 x 136 = 4,352 flip-flops and their read multiplexers,
so the depth was left open within 2 to 4 (3 planned) until the first
synthesis, to bring the block nearest 48,000 cells. Depth 2 came nearest
(runs/001), and the full-rate workload still returned 785 responses per 1,000
cycles at that depth, so ``WQ_DEPTH`` is 2.

Size
~~~~

The plan put the block at about 48,000 cells, half of them flip-flops. The
storage that the function needs already exceeds that half:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Storage
     - Flip-flops
   * - 32 write queues of 2 x 136 bits
     - 8,704
   * - two command queues of 32 payloads of 160 bits
     - 10,240
   * - 16 engine slots and 8 engine output registers of 160 bits
     - 3,840
   * - scoreboard, 2 bits for each of 1,024 tags
     - 2,048
   * - total
     - 24,832

The command queue depth of 32 comes from the XOFF round trip (section XOFF
and the command queue) and cannot be traded for size. Synthesis then gives
the following. All runs use the slow-corner libraries with LVT, RVT and SLVT
cells.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 10 14 14

   * - Run
     - Commit
     - ``WQ_DEPTH``
     - ``CQ_DEPTH``
     - Cells
     - Flip-flops
   * - first synthesis (runs/001)
     - c353f72
     - 3
     - 32
     - 114,326
     - 38,094
   * - trial synthesis (runs/001)
     - c353f72
     - 2
     - 32
     - 108,816
     - 33,678
   * - synthesis before the first placement (runs/002)
     - 5d95063
     - 2
     - 32
     - 110,457
     - 34,123
   * - synthesis after the command queue rework
     - 95bbefd
     - 2
     - 32
     - 94,177
     - 34,769

Unit syntheses in runs/001 show where the cells go: the result crossbar takes
24,700 cells (15,000 flip-flops), each command queue 19,500, the scoreboard
11,700, the engine crossbar 8,000, each tag allocator 4,200 and each TX
framer 4,100. The command queue then kept its payloads in place instead of
collapsing them, which took it from 19,546 to 10,660 cells in a synthesis of
the unit alone (commit 978a125). That accounts for most of the drop to
94,177 cells. The block stays about twice the planned size, and the outline
grows with it (section Floorplan).

Command credits
~~~~~~~~~~~~~~~

A command credit is a free tag of the channel's ring. Credits in both
directions are exchanged as running totals per channel, modulo 256 and
compared as signed 8-bit differences, so the next good control word repairs
any control word or burst that was lost. The host reports the commands it has
sent on a channel, and the block returns a credit limit equal to that count
plus the channel's free tags, raised by one for every tag freed later. A
window of 128 or more would read as negative in a signed 8-bit difference,
so the window is capped at 127 and rings larger than 127 tags are credited
127 at a time.

A report only stores the host's totals. The limit is refilled from the
registered count of free tags in the next cycle, which keeps the command
accept path out of the credit adder. Outside READY the limit equals the last
reported ``sent_total``, a zero window, so a host that has not yet restarted
its counts gets no credit. It is cleared in the last QUIET cycle and stays 0
in FLAG, because the host restarts its count at zero when it sees the flag
(the exact rule is in the interface specification, section Channel
states).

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
command finds its slot free and goes straight into it, so XOFF is never
raised (test=workload sent no control word with ``xoff`` set). When a burst
repeats an engine, the repeats wait in the queue until the first command to
that engine has been committed and taken, so a burst of eight commands to
one engine can hold seven. Such traffic can raise XOFF, which is what it is
for.

``XOFF_OFF`` = 4 gives hysteresis, so that XOFF does not toggle with every
command that leaves. After XOFF clears, the host resumes within 32 cycles,
while the four remaining entries keep the engines busy for part of that
time. The cost is a short gap after a stall, never after full-rate
traffic.

Each cycle the queue selects its oldest command whose engine slot for the
port is free into a move register, and loads it into the slot in the next
cycle. The engine of the move in flight counts as taken. A command that
waits for a busy engine therefore never holds back a later command to a free
engine, and commands of one port to one engine stay in order. A new command
that goes straight to its slot has the slot load first, and a move waits a
cycle behind it. The payloads stay in their entries, and only the list of
entries collapses, which keeps the 160-bit payloads free of shift
multiplexers.

A command asks for a free queue entry even when it goes straight to its slot.
If none is free, its burst is doomed, like a burst that finds the queue full.
This keeps the queue search out of the tag accept path, and it is reached
only past the peak of 31 entries derived above.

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

The host restarts its counts when it sees the flag rise. The block restarts
its count of responses sent (in the TX framer and the retire arbiter) on the
restart pulse, which fires when the channel leaves FLAG. That is normally the
echo's move to READY, but a RESYNC that ends can send the channel back to
QUIET and a disable can send it to DISABLED. A channel holds no tag in FLAG,
so no response falls between the two restarts, and the first TX control word
that shows the flag clear reports 0 however the flag ended.

Latency
-------

The specification's latency limit is 2 RX cycles plus 9 core cycles
(2 x 1066.4 + 9 x 888.9 = 10,133 ps), from the RX clock edge that captures a
burst's closing control word at the pins to the ``core_clk`` edge that
presents a command of that burst at its engine port. It holds for every
command whose engine slot is free.

The count starts on the capture edge itself, so the capture flop adds no
cycle. The first synchronizer stage samples the Gray write pointer on the
first core edge after it changes, which is the clock phase row below, and
only the second stage adds a core cycle of its own.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - capture flop, on the edge that starts the count
     - 0
   * - FIFO write and Gray write pointer
     - 1 RX
   * - clock phase and the wire to the first synchronizer stage
     - up to 1 core
   * - second synchronizer stage
     - 1 core
   * - FIFO read register
     - 1 core
   * - parser: decode, CRC compare, close
     - 1 core
   * - committed bits set in the engine slots, ``eng_valid`` register
     - 1 core
   * - total
     - 1 RX + 5 core (5,511 ps)

One RX cycle and four core cycles (4,622 ps) are spare. They cover a
synchronizer sample that resolves one cycle late, which the crossing adds at
worst (Sending data from slow clock domain to fast, accepted answer). The
parser passes the last command of a burst at least one cycle before the
burst's close, so every command whose slot is free already sits in its slot
when the commit arrives, and the last command takes no longer than the
others.

An engine's output register takes no new command while the tag of the
previous one still waits to go to the scoreboard, at most three cycles after
that command's load (section Release 1.3). A burst holds at least three
words, so two commits are at least three core cycles apart, and a command
whose slot is free waits at most two cycles for the register. With a late
synchronizer sample that still leaves one RX and one core cycle spare.
After idle, and at full rate, where one engine's commands come a whole burst
apart, a command does not wait at all.

A command that has to wait in the queue for its slot is outside the budget.
Because the move from the queue to the slot is registered, it reaches the
slot a cycle later than it would have in the planned queue. The testbench
measures every command of bursts to distinct engines after idle, and of
bursts with repeated engines (0, 0, 1 to 6), in which every command but the
second one to engine 0 must meet the limit. test=latency also holds each of
these commands to the table: it must reach its engine port more than 4 and
at most 5 core cycles after the FIFO write of its burst's closing word.
test=latency (seed 2) at commit 2f2e784 measured a least slack of 4,661 ps
(``dispatch_latency_slack_ps``), which is 1 RX and 4.96 core cycles of
latency, in both the two-state and the four-state simulator.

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

Protocol models
~~~~~~~~~~~~~~~

The ordering and credit rules of the link, and the head-ready bypass of the
retire loop, are model-checked in two Murphi models, which ``make model``
runs. Their sizes, what they check and what they leave out are given in the
model documentation (Reference model and protocol models, section Murphi
models). In short, ``link`` holds one port with two channels of one tag each
(one of them sending), totals modulo 4 and up to two faults or resets,
``link_deep`` one channel of two tags with totals modulo 6, and ``retire``
the retire pipeline of one bank cycle by cycle with two channels of three
tags. All three end without an error (9,122,757, 4,110,894 and 851,976
states).

Every rule below can be switched off in the model, and the model then finds
the counterexample shown, so each rule is needed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Counterexample without it
   * - the opening control word's CRC judges its burst
     - a burst's opening word is corrupted into another channel, the
       closing word is good, and the command is answered on the wrong
       channel
   * - RESYNC after a discard
     - an RX reset inside a burst discards its command, and the host
       matches the next response to the discarded command
   * - RESYNC after every RX-reset flush
     - an RX reset between bursts drops a whole burst, nothing is
       discarded, and the next response is matched to the lost command
   * - responses-sent totals in TX control words
     - a lost TX burst leaves the host's grant one response short for ever,
       and the channel stops
   * - the QUIET time
     - after a core reset an echo of the old flag is taken for the new one,
       and the host counts the next response in the wrong epoch
   * - a disabled channel drains without grants
     - a channel disabled with a tag in use never drains, can never be
       enabled again, and a RESYNC of its port never ends
   * - discard of a burst that finds the queue full
     - a lost TX word with ``xoff`` set lets the host open a burst into a
       full queue
   * - head-ready bypass
     - the new head's result is written in the grant cycle, the scoreboard
       read misses it, and the channel never retires again
   * - done write no later than the match
     - a result for the next head written in the cycle before the grant is
       seen neither by the compare nor by the scoreboard read

Writing the models settled the following rules, which this specification
and the interface specification state: a disabled channel frees its finished
tags without responses and without grants; every lane flush from an RX reset
starts RESYNC; the QUIET time must exceed the longest round trip including a
TX control word with the flag clear (section Credit reset and QUIET time);
the XOFF threshold must leave room for every command in flight and the rest
of the burst in progress, and a lost XOFF word is covered only by the
full-queue discard; the host takes a responses-sent total ahead of its own
count as the count of responses sent and ignores one behind it.

The link model follows the block in three points:

* It restarts a channel's responses-sent total when the channel becomes
  READY, and the flag falls a cycle after the state, so a control word with
  the flag set can still carry the old total. The host ignores the
  channel's totals from the rising flag until it sees the flag clear, and
  the first control word without the flag carries the restarted total.
* It opens a burst only where the block does, so a bad idle control word
  counts no discard. A burst whose opening word lost its ``sop`` bit is
  still discarded, as its first header arrives outside a burst.
* It does not take the totals that the echoing control word reports for the
  channel that it moves to READY.

The block also restarts the total when a channel leaves FLAG for QUIET or
DISABLED (section Credit reset and QUIET time). The link model restarts it
on entry to READY alone and has not been run with that rule.

The testbench holds a directed case for each counterexample, and the design
review names the runs.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a ``reset_sync``. All other flops use a synchronous reset
from that output, because the kit's scan flops have none. Every valid and
ready output (``eng_valid``, ``res_ready``, ``txa_valid``, ``txb_valid``,
``ring_out_valid``) is cleared as soon as its domain's reset asserts, so no
transfer completes on the edge after it. The result crossbar's ready
register resets to all ones, because its queues are empty after a reset, so
``res_ready`` rises as the core reset ends and a result offered in the first
cycle after it is taken there. Any one reset can be asserted alone at any
time.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Cleared
     - Kept
   * - ``rxa_rst_n`` or ``rxb_rst_n``
     - the lane's FIFO (flushed from both sides) and the open burst of that
       port. The flush counts one discard and starts RESYNC of the port,
       whether or not a burst was open. RX words that arrive during the
       flush are dropped.
     - committed commands, tags, credits, configuration, the TX lane and the
       other port
   * - ``core_rst_n``
     - every tag, queue, slot, credit, counter and configuration register
       (to its default), both lane FIFOs (flushed from both sides, with no
       discard counted), a pending ring handshake. Every channel then enters
       QUIET.
     - the ring node's own state, the RX capture flops
   * - ``ring_rst_n``
     - the ring node and the frame in flight (``ring_out_valid`` low), the
       ring side of the handshake
     - configuration registers, all traffic

A lane flush holds each half of the FIFO while its own reset or the other
side's synchronized flush request stands, and releases it only after it has
seen the other half held. The write pointer therefore jumps to zero only while
the read half is held, and no stale entry is ever read again. Each side's
reset clears its own acknowledge flop, so the handshake also starts from a
known state in a four-state simulation. The synchronizers themselves are not
reset, because clearing a copy of the other side's acknowledge would let a
late acknowledge pass for a new one.

An RX reset always puts the port into RESYNC and counts one discard, even
when no burst was open, because commands that the host sent during the reset
are lost without a trace. The flush that a core reset causes counts none,
since the reset has already returned every channel to its default. An RX
reset that begins while the flush of a core reset is still on extends that
flush and also counts none.

Each TX lane's valid bit follows a core reset synchronizer of its own, which
stands on the lane's clock leaf beside the TX flops, so that the valid bit
meets the same window at the pins as the data. From the shared core
synchronizer it missed the TX window by 57 to 62 ps. The lane's synchronizer
can release a cycle before or after the core's, and the TX flops hold a valid
idle control word in either case.

The engines are reset by ``core_rst_n`` together with the block and drop
their work, so no result from before a core reset can meet a reissued tag.
A result whose tag is not in the issued state while tags are in flight is
checked again by its bank for up to two cycles, then dropped and counted.

While the core is in reset, or while a handshake is pending, the ring node
passes frames addressed to it on marked not done, so the ring master
retries.

Least RX reset
~~~~~~~~~~~~~~

The write half of a lane FIFO takes words again only once its flush has
ended, and the flush cannot end before the RX reset is released. The word
offered in the first cycle after the reset, which the capture flops take on
the third rising edge after the pin rises, is therefore written only if the
flush has ended by that edge. The table counts rising edges of the lane's
clock from the first one while the pin is low, for a write pointer that still
has to be cleared and with every synchronizer resolving a cycle late.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - RX edge
     - Step
   * - 1
     - ``write_pending`` and ``write_request`` are set
   * - 1 to 5
     - the read half samples the request within one core cycle, resolves it
       a cycle late, passes it through its second stage and raises
       ``read_acknowledge`` on the next core edge, 4 core cycles (3.6 ns)
       after edge 1 and so before edge 5
   * - 5 to 7
     - the write half samples the acknowledge on edge 5, resolves it a cycle
       late and passes it through its second stage on edge 7
   * - 8
     - ``write_clear`` sets the write pointer to zero
   * - 9
     - ``write_request_done`` ends the flush, provided that the reset was
       released by edge 8

Edge 9 must come no later than the third edge after the pin rises, so the
pin must be low for at least 6 rising edges of the lane's clock. A clock that
stops during the reset only gives the core half more time, so the count in
edges covers it too. Synchronizers that resolve on time need 3 to 4 edges,
depending on the phase between the two clocks.

A new RX reset raises its request only after the acknowledge of the previous
flush has fallen. That takes the same path back (4 core cycles, then 3 RX
edges), so the write half sees the acknowledge low on the 6th edge after the
flush ended and can raise the next request on the 10th edge after the pin
rose. The count above therefore holds only when the pin has stayed high for at
least 9 rising edges since the previous RX reset.

Ring handshake
~~~~~~~~~~~~~~

The ring node and the configuration registers exchange a four-phase
handshake on levels. The node raises ``request`` at a launch, with the
access fields held until the next launch, and lowers it once it sees
``acknowledge``. The core side carries out the access only while it sees the
request up and its own acknowledge down, raises ``acknowledge`` with the
response flag after the access, and lowers it when it sees the request low.
The node launches nothing while the request or the synchronized acknowledge
is up. It launches a read of another address only when it holds no read
result that is still to be sent, so reads in flight are launched one at a
time and none discards the result of another. A write is launched as before
and discards a stored result. A round trip takes 5 to 6 ring cycles.

A ring reset forces the request low. The acknowledge stays up until the
core sees that, so the core can never carry out a second access, and the node
launches nothing new until the acknowledge has fallen. A launched write is
therefore applied at most once, and no write is applied that was not
launched. During a core reset the acknowledge follows the request with the
response flag clear, so a pending request is answered as cancelled and never
carried out after the reset. Toggles were not used, because each side would
have to realign to the other after either reset, and the two tracking flops
would stay unknown at power-up in a four-state simulation.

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

The result inputs have a minimum input delay of 0 ps from the same mean, so a
register at the mean needs about 33 ps of delay in front of it at FF: the 5%
derates on about 190 ps of insertion, which no common clock path offsets at a
port, the 8 ps of hold uncertainty and the flop's hold time. The result input
registers are therefore clocked one buffer stage early, their clock gates
hanging above their leaf buffers. At SS they stand 33.5 ps before the mean,
within the 44.4 ps (5% of the period) that sign-off allows a port register
(runs/012), and the delay cells in front of them fell by a third
(runs/011).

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
   * - flush request and acknowledge of each half
     - both
     - single bits through ``sync_bit``
   * - ring request level and access fields
     - ring to core
     - the fields are held from the launch until the next launch, which
       waits for the acknowledge to fall
   * - ring acknowledge level, response flag and read data
     - core to ring
     - held from the access until the next access, against a 10 ns clock
   * - core reset status
     - core to ring
     - single bit through ``sync_bit``

The reset inputs and ``scan_en`` are asynchronous inputs. Each has an input
delay of 0 on its own clock and is bounded to one ``core_clk`` period from
its pin to every endpoint, with no hold check. ``scan_en`` changes only while
the tester holds the clocks, and it reaches the flops and clock gates of all
four domains.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception in the constraints has its reason beside it. Three kinds
stand in the functional mode, and the shift mode holds two inputs by case
analysis.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Exception
     - Where
     - Why it is right
   * - multicycle 0 for setup and -1 for hold from ``core_clk`` to the TX
       outputs
     - both TX lanes
     - The host takes each TX word with the forwarded clock edge that
       launched it (edge-aligned SDR), so the check belongs on that same
       edge. The pair moves the setup check from the next edge to the launch
       edge and the hold check with it, and the output delays of -50 ps and
       +50 ps then bound every TX signal to 50 ps either side of its
       forwarded edge. It narrows the check from a full period to a 100 ps
       window and relaxes nothing. The testbench's TX receiver takes each
       word in the half period after the forwarded edge that launched it,
       so a word that left a cycle late fails its CRC and order checks.
   * - ``set_max_delay`` with the latency ignored and a hold-only false path
     - every clock crossing, the resets and ``scan_en``
     - The crossings and asynchronous inputs of the tables above. Each keeps
       a bound of one ``core_clk`` period, and only its hold check, which
       has no meaning without a phase relation, is removed.
   * - case analysis on ``scan_en`` (1) and the four resets (inactive)
     - shift mode
     - Shift loads every chain and must never see a reset.

No false path, clock group or disabled arc stands in either mode.

Floorplan
---------

The outline is a square of side *S* with its south-west quarter notched out
for the two PCS macros, and the core is the same L drawn a margin *m* inside
it, so the core holds (*S* - 2\ *m*)\ :sup:`2` - (*S*/2)\ :sup:`2`. The plan
sized it at about 211 um from about 12,000 um\ :sup:`2` of standard cells
(48,000 cells) and the eight macros' 8 x 16.72 x 42.0 = 5,618 um\ :sup:`2`, at
the specification's utilization of 53%.

*S* is set from the synthesized area instead, with every flop counted as its
scan twin and the sum grown by the factor *g* that the clock trees, repair,
hold cells and taps add by the final layout. *g* is measured on a routed run
of the same flow (1.095 on the layout of runs/011). *S* stays a multiple of
4.32 um, eight rows, so that *S*/2 lies on the row and M4 track grid. One such
step moves the utilization by about 1.8 points, so the nearest step can land
on either side of 53%, and the next step up breaks the outline goal of
70,100 um\ :sup:`2`. The floorplan therefore takes the smallest step at which
the expected utilization stays at 53% with a margin of four rows, and then
trims the margin from eight rows (2.16 um) one row (0.27 um) at a time to
the widest margin that keeps it at or below 53% less 0.1 point, the error
that *g* showed on the next layout. Trimming by rows moves the utilization
by about 0.3 points a row. It moves no pin, because the pins stand on the die
edge and reach 0.4 um into the margin. The straps keep their places on the
die, since their offsets are taken from the die's corner. The rows and sites
stay on the die's grid, because a row is exactly five sites high. The macros stand
on the first M4 track above the core edge, so that their M4 pins keep their
access points.

For the frozen RTL *S* is 263.52 um and *m* 1.62 um, so the L-shaped core is
50,385 um\ :sup:`2` and the bounding box 69,443 um\ :sup:`2`. The placed
layout then fills 51.3% of the core and the routed one 52.8% (runs/012). The region plan below scales with *S*. In the layout of
runs/008 cells and taps filled 47% of the north-west arm, 49% of the
north-east quadrant and 37% of the south-east arm beside the macros
(``scripts/region_density.py``), so the two arms carry about the same load,
as the review asked.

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
stitched by location after the first global placement. In the layout of
runs/004 each ``core_clk`` chain holds 1,935 or 1,936 flops, each RX chain
613 and the ring chain 103.

Release 1.1
-----------

Release 1.1 adds the ring size and overlap checks of ``CHAN_CFG`` to the
block (the interface, section Ring configuration) and widens the tag
allocator's own end sum to 12 bits. It is a functional ECO on the routed
database of release 1.0, so the release 1.0 RTL, testbench, constraints and
flow scripts stay as they are and make still rebuilds that database
unchanged. The release 1.1 sources are patches in ``eco/`` that
``make eco-sources`` applies to a copy under ``build/eco1/src``.

Ring check
~~~~~~~~~~

An enable-1 ``CHAN_CFG`` write starts the check in the cycle of its access,
instead of the write pulse, and the acknowledge is held back. Size and end
are checked once, from the captured write fields. The 16 channels are then
walked one per cycle through the register read path: the channel field of
the access address steps from 0 to 15, and each cycle loads ``read_data``
with that channel's ``CHAN_CFG`` (base, size and enable), as a read would. A
write's handshake never returns read data, so the walk needs no multiplexer
of its own. In the same cycle the walked channel's drained flag, its match
with the written channel and the last-channel mark are registered beside
``read_data``. In the next cycle the other ring's end (an 11-bit sum) and the
two compares fold a conflict into the fail flag.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Core cycle
     - Step
   * - C0
     - the synchronized request is captured
   * - C1
     - access: size and end checked, the walk starts at channel 0
   * - C2 to C17
     - channel C - 2 is loaded into ``read_data`` with its drained flag
   * - C3 to C18
     - channel C - 3 is compared, and a conflict sets the fail flag
   * - C19
     - the write pulse to the allocators (passed) or the ``CFG_REJECTS``
       increment (failed), and the acknowledge

The acknowledge of any other access rises at the end of C1, so an enable-1
write is acknowledged 18 core cycles (16.0 ns) later. The request is not
captured again until the acknowledge has fallen. A core reset clears the walk
and the pulse, so a write whose check it cuts is neither applied nor
counted. A channel's state can only move towards passing while the walk goes
on, because enables come through this same path, so a write that passes is
still safe when it is applied.

The walk takes ``read_data`` and the read multiplexer, which are released
before the next access. No later access meets a walk, because the ring node
launches its next request only after it has seen the acknowledge, and after
a ring reset only after a whole six-byte frame (60 ns), against the 19 core
cycles (16.9 ns) from capture to the end of the check.

The walk reads a channel's drained flag (free tags equal to the ring size)
from the allocator, where it already decides the load of a ring, and not
the disabled channel's draining mark, which is one cycle late for a tag taken
in the cycle of the disable.

ECO method
~~~~~~~~~~

The ECO starts from the final database of release 1.0, and fails unless the
DEF that make rebuilds equals the release run's (its hash is in
``eco/release-1.0.def.sha256``). The patched RTL is synthesized by the flow's
own script. No tool computes a functional patch, so
``flow/eco1_patch.py`` plans it from the patched netlist and the routed one,
whose registers share their names:

1. Both netlists are simulated on the same random register and port values,
   in five rounds (uniform, biased, mostly 0, mostly 1, and every register
   bit alike), and every register whose next state simulation cannot tell
   apart in the configuration registers and the tag allocators is proved
   unchanged by an SMT solver. The rest are the changed registers (951, of
   which 880 are the allocators' ring registers behind the legality test).
2. Every net of the changed and new cones is matched to a routed net that
   simulation cannot tell apart from it or its complement, and the solver
   proves each match.
3. A routed net with no patched equal whose leaves are those of a patched
   net (or a subset, the rest new registers) may be the net that the change
   replaces. Each such replacement is tried, and kept where the solver
   proves that it sets more changed registers right. The two legality nets
   of the allocators are replaced in this way.
4. The cones of the other changed registers and of the new ones are copied
   from the patched netlist down to routed nets proved equal, and the whole
   plan is proved register by register before it is written.

``flow/eco1.tcl`` then applies the plan to the database. Every release cell
is fixed first, so that placing the new cells never moves one. The release
gates that the patch leaves without loads are removed. The new registers
hang on one ``core_clk`` leaf, chosen as the leaf beside the configuration
registers whose sinks arrive earliest, so that the delay that their clock
pins add (about 11 ps) cannot raise the tree's latest arrival, and they are
stitched into the chain of the configuration register nearest to them. New
cells start at the mean place of the cells that they connect to and are
legalized into free sites. The changed nets are routed incrementally, and
repair then sizes and adds only new cells, on new or moved nets, with 5 ps of
setup and 3 ps of hold margin. The final stage fills the rows and writes the
DEF, netlist and GDS as for release 1.0.

The ECO's synthesized netlist, against which sign-off proves the layout, is
release 1.0's synthesized netlist with the same change (``make
eco1-netlist``). The same planner runs again with that netlist in place of
the routed one, and ``flow/eco1_netlist.py`` applies its plan to the
netlist's text in the order that the ECO stage uses: the new cells (558, the
23 registers among them as plain flops, since scan comes with the layout),
the 115 rewired pins, and the 271 gates left dead removed. Everything else
stays as release 1.0 synthesized it, so the unchanged units, such as the
burst parsers' CRC trees, are the same gates on both sides of the proof, as
they were for release 1.0. The netlist that synthesis writes from the
patched sources serves only as the source of the cones: its parsers are
built again, and the sign-off command's equivalence check left 35 of their
registers undecided against it (runs/013). The equivalence checker proves
the ECO's synthesized netlist and the final netlist equal to the patched RTL
(``make equivalence-eco1-netlist`` and ``equivalence-eco1``).

Size of the ECO
~~~~~~~~~~~~~~~

The final layout of release 1.0 holds 26,600 um\ :sup:`2` of cells, taps and
macros in the 50,385 um\ :sup:`2` L (52.8%), so the ECO has 104 um\ :sup:`2`
before it crosses the specification's 53%. Synthesis of the patched RTL adds
30.9 um\ :sup:`2` of cells (23 flops and 493 logic cells). Counted as scan
flops (0.073 um\ :sup:`2` more each) and grown by the factor 1.095 that the
flow adds by the final layout, that is about 36 um\ :sup:`2`. The walk through
the read path is what keeps it small. A first form of the check, with a
16-to-1 select of its own over base, size and tags in use, added
63 um\ :sup:`2` in synthesis, and a parallel check of all 16 channels takes
about the whole budget.

The planned patch adds 550 cells and moves 82 release pins, and about 270
release gates are left dead. Repair adds a few buffers, so the ECO adds about
560 cells and removes about 270. The nets that it routes again are the 550
new nets, the 539 release nets that the new cells read and the nets that
lose pins, about 1,200 in all, and the detailed router takes up about a
quarter as many untouched neighbours again, so about 1,500. The sign-off
goals hold the cells added to 1,120, the cells moved to none and the nets
rerouted to 3,000, twice these estimates.

Release 1.2
-----------

Release 1.2 makes a ring of one tag (``CHAN_CFG`` size 1) retire like every
larger ring. In releases 1.0 and 1.1 such a ring answers a command twice and
hands out its tag while the tag is still in use (the Terrapin-LAR design
review, F7). Size 1 stays legal, because forbidding it would only move the
fault to software. The change is a functional ECO on the routed database of
release 1.1, and its RTL change is a patch in ``eco/release-1.2/``.

One-tag rings
~~~~~~~~~~~~~

A grant registers the retired head in ``retire_tag`` and the next head in
``refresh_tag``. In the next cycle the refresh loads ``head_ready`` of the
granted channel from the scoreboard's done bit of ``refresh_tag``. The free
of the retired tag clears its done bit only at the end of the cycle after the
refresh, through ``retire_valid`` and a register in the scoreboard. On a ring
of one tag the next head is the retired tag itself:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Core cycle
     - Step
   * - G
     - the channel is granted, and ``retire_tag`` and ``refresh_tag`` are
       registered, both holding the ring's one tag
   * - G + 1
     - the refresh reads the done bit of ``refresh_tag``, which is the tag
       just retired and still done, so ``head_ready`` is set again
   * - G + 2
     - the head is ready and can be granted again, and at the end of the
       cycle the free clears the done bit

The tag therefore retires twice, and the second free releases a tag that by
then has been issued again or is still in use. Rings of two or more tags read
the done bit of another tag and are not affected.

Each port's ``refresh_done`` is masked when the refresh tag equals the
retired tag::

    refresh_ready = refresh_done && (refresh_tag != retire_tag)

and ``head_ready`` is loaded with ``refresh_ready`` in place of
``refresh_done``. Both tags are registered by the same grant, from the head
and the next head, so they are equal only on a ring of one tag. The
``head_ready`` bit of such a ring is then set only by a match, that is by the
bank write of the next command's result, which cannot come before the tag has
been issued again.

Retire loop timing
~~~~~~~~~~~~~~~~~~

The one-cycle retire loop (``head_ready``, ``eligible``, grant,
``head_ready``) is unchanged. The mask lies on the refresh path, from the
scoreboard read through ``refresh_done`` to ``head_ready``, and its compare
starts from two registers, in parallel with the scoreboard read. The ECO must
keep it there. The patch replaces each port's ``refresh_done`` net by the
masked net, so the released gates at the 16 ``head_ready`` D pins, which also
take the grant, stay where they are. Copying the fan-in cones of the 16
``head_ready`` registers instead would put new, newly routed gates at the end
of the loop, where repair can only size new cells. Release 1.1's copied cones
missed setup by 147.5 ps before repair (runs/013).

Before the ECO, the final layout of release 1.1 (that of runs/013), timed
with its own extraction at SS in the functional mode, has this setup slack:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Endpoint or path
     - Port 0
     - Port 1
   * - ``head_ready`` D pins, eight a port
     - 88.8 to 100.7 ps
     - 101.6 to 114.4 ps
   * - ``refresh_tag`` to ``head_ready[0]``
     - 111.8 ps
     - 130.6 ps

Sign-off holds these paths to no negative slack like any other, and the
record of the ECO run (runs/016) gives their slack before and after.

ECO method
~~~~~~~~~~

The release 1.1 ECO stage is generalized, not copied. The release is a
parameter that sets the base database (release 1.1's final layout), the
patch set, the prefix of new cell and net names (``eco2_``, since release
1.1's ``eco1_`` names are already in its database), and the start and reason
of the frozen table. Each release's patches are listed explicitly and in
order, release 1.2's in a folder of their own, so that building release 1.1
never applies them. Release 1.1's layout must be rebuilt first and its DEF
must equal the recorded hash, byte for byte, as release 1.0's already must.

The plan is made once, by ``flow/eco_mask.py``, and serves both the layout and
the synthesized netlist. It finds each port's read of the scoreboard's done
bit by simulation, as the net whose value equals the done bit that
``refresh_tag`` selects, and requires it at the same driver pin in release
1.1's routed and synthesized netlists (``_144671_`` for port 0 and
``_141586_`` for port 1). Per port it adds a buffer beside each
``refresh_tag`` register, ten XOR gates against ``retire_tag``, two OR5 gates
and an OA21 gate that takes the read and the compare, and it moves every load
of the read to the OA21's output. The ``refresh_tag`` registers also select
the read, so their own load grows by a buffer's input alone. The planner
simulates both patched netlists against the synthesized patched RTL, requires
that the patched RTL changes exactly the 16 ``head_ready`` registers, and
proves those 16 equal with the SMT solver. The layout stage applies the plan
to the routed database and ``flow/eco_netlist.py`` to release 1.1's
synthesized netlist.

The stage then runs as for release 1.1. Every release 1.1 cell is fixed
before the new cells are placed. Each new cell starts at the mean place of
the release cells on its nets (a buffer beside its register, the OA21 between
the read's driver and its loads), or of the new cells where it touches none,
so the new cells take free sites beside each port's retire arbiter. The
changed nets are routed incrementally, repair adds and sizes new cells only,
and the whole design is timed again. The patch adds no register, so the
clock-leaf and scan steps do not run. The final stage fills the rows and
writes the DEF, netlist and GDS as before.

The sign-off configuration ``terrapin_lar_eco2`` includes the same locked
limits, names the patched design, and has a frozen table against the final
layout of release 1.1. Its goals hold the cells moved to none and the cells
added and nets rerouted to twice the estimates of the patch plan's report.

Size of the ECO
~~~~~~~~~~~~~~~

The final layout of release 1.1 fills 26,630 um\ :sup:`2`, 52.9% of the
50,385 um\ :sup:`2` L. The specification's 53% allows 26,704 um\ :sup:`2`, so
about 70 um\ :sup:`2` remain. Per port the mask is a 10-bit compare and an AND
gate, 23 cells with the ten buffers, so the ECO adds 46 cells and some 5 to
15 um\ :sup:`2` in all, with no flop. The plan changes 88 nets (the 46 new
ones, the 40 register outputs that gain a load and the two reads). Release
1.1 rerouted 1,541 nets for the 1,094 that its stage changed, so about 124
are expected here. The sign-off goals hold the cells added to 92, the cells
moved to none and the nets rerouted to 248, twice these estimates.

Verification
~~~~~~~~~~~~

The retire pipeline's Murphi model of release 1.2 (``make model-eco2``) takes
the RTL's timing: the refresh in G + 1 and the done bit cleared at the end of
G + 2. Its constant ``REFRESH_MASK`` selects the release 1.1 pipeline (0) or
the release 1.2 one (1). With the mask it passes with rings of one, two and
three tags (575, 51,812 and 1,862,329 states), and without it a ring of one
tag retires a tag twice. Its sizes, its checks and what it leaves out are in
the model documentation.

The testbench's ``test=ring`` ends with two phases. The first puts all 16
channels on rings of one, two and three tags under traffic, grows a one-tag
ring to five and to 64 tags and back, and checks that every response comes
once, in order and with its own result. The second runs a ring of exactly
513 tags on each port through two wraps, which is the only ring on which the
next head and the retired tag differ by 512, so a compare that ignores tag
bit 9 stops the channel. Three mutants of the mask in ``tests/cases``, run
by ``make eco2-mask-mutants``, must each fail ``test=ring``.

Release 1.3
-----------

Release 1.3 mends four faults that releases 1.0 to 1.2 show at their ports,
in RTL that the three releases share. The change is one functional ECO on
the routed database of release 1.2, and its RTL change is a patch in
``eco/release-1.3/``.

.. list-table::
   :header-rows: 1
   :widths: 6 46 48

   * - Fault
     - Seen at the ports
     - Cause
   * - 1
     - A channel whose flag ends without an echo, for QUIET at the end of a
       RESYNC or for DISABLED on an enable-0 ``CHAN_CFG`` write, reports its
       old ``resp_sent_total`` in the first TX control word that shows the
       flag clear, instead of 0.
     - The TX framer's sent total and the retire arbiter's ``resp_sent``
       restart only on the restart pulse (``restart_q``, ``chan_restart``),
       which fires only on entry to READY.
   * - 2
     - ``res_ready`` is low in the first cycle after a core reset, so a
       result offered then is taken a cycle late.
     - The result crossbar's ``ready_q`` is cleared by the reset and loaded
       from ``ready_next`` only at the edge after the reset ends.
   * - 3
     - A result for a tag of an open or discarded burst is taken. Where the
       tag is its channel's head, the channel can retire a response for a
       command that is not committed.
     - The allocator issues a tag to the scoreboard when its command is
       accepted at parse, before its burst is judged, and a discard frees
       the tags in the allocator only.
   * - 4
     - Two reads of different addresses in flight to the ring node, retried
       in turn, are never answered.
     - A read of another address is launched whenever no handshake is
       pending, and every launch discards the stored read result, so each
       read discards the result of the other.

Restart pulse, ready register and ring reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The restart pulse fires on every exit from FLAG: ``restart_q`` is set when
the state is FLAG and the next state is not. A channel enters READY only from
FLAG, so the pulse on entry to READY is unchanged, and the channel holds no
tag in FLAG, so the restart loses no response.

``ready_q`` resets to all ones. ``rst_n`` still holds ``res_ready`` low
during the reset.

The ring node launches a read of another address only while it holds no read
result (``launch = frame_here && !busy && !answer && (frame_write ||
!result_valid)``). Writes launch as before and discard a stored result. A
write frame is done when it is launched and is not retried, so a write can
make a read launch again but cannot starve it.

Tag issue at dispatch
~~~~~~~~~~~~~~~~~~~~~

A tag is issued to the scoreboard when its command is dispatched, that is
when the engine crossbar loads the command into its engine's output
register, which can happen only once the burst is committed. The parse
issues nothing. The load sets the register's ``issue_wait_q``, which holds
the register until its tag has gone to the scoreboard, so the register takes
no other command meanwhile and no tag is lost. The engines form two lanes of
four (engines 0 to 3 and 4 to 7). Each lane sends one waiting tag per cycle
to the scoreboard through one of the two allocators' issue registers, and
takes its four engines in a fixed rotation (``turn_q``).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Core cycles after the load
     - Step
   * - 0 to 3
     - the tag waits for its lane's turn and goes to the allocator's issue
       register
   * - 4
     - the earliest result for the tag can reach its bank's write stage
   * - 6 at the latest
     - the scoreboard holds the tag as issued

A result whose tag is not yet issued when it reaches its bank is therefore
not always stray. When its check fails while a dispatched tag is still on its
way (``issue_pending``), the bank does not count it as stale (``check_defer``)
and checks it again in each of the next two cycles, taking no other write
meanwhile. The retry is a register (``retry_q``), set from the failed check,
so neither the stage's take nor the row select waits on the issued read. The
bank keeps the row of every new write (``retry_row_q``), and while
``retry_q`` is set the scoreboard, the macro address and the done row read
that row instead of the crossbar's. A retry that a read keeps from its check
waits for the next cycle. During a retry the result crossbar neither loads
that bank's write stage nor picks a queue for it, so the stage's load is the
release's load with the retry's complement. A result whose tag is issued
meanwhile is written.
One whose last check still fails, or that fails while no tag is in flight, is
dropped and counted in ``STALE_RESULTS``. A result that reaches its bank
after its tag is issued is written at its first check, so only an engine
that answers within about two cycles of taking a command can make its bank
wait. The tags of an open
or discarded burst are never issued, so a result for one is dropped, no
discard needs to clear the scoreboard, and no uncommitted head can become
ready.

The hold on the output register can delay a command whose slot is free by
up to two cycles (section Latency). A stream of commands to one engine is
served at one every four cycles at most, against about one every ten cycles
per engine at full rate.

The other fixes do not fit:

* A check of every bank write against both ports' open bursts needs a range
  check per port and bank, with two segments where a burst wraps its ring,
  and took about 64 um\ :sup:`2` for the checks alone in a trial synthesis.
  A list of open tags took 211 um\ :sup:`2` in synthesis. Both exceed the
  room that the layout has left (section Size of the ECO below).
* Issuing a burst's tags one per cycle at its commit races the engines,
  which see all of the burst's commands at once.
* Holding the engines until the tags are issued costs up to 9 cycles of
  dispatch latency, against 5.2 cycles of margin (section Latency).

Size of the ECO
~~~~~~~~~~~~~~~

The final layout of release 1.2 fills 26,635 um\ :sup:`2` of the
50,385 um\ :sup:`2` L. The specification's 53% allows 26,704 um\ :sup:`2`, so
about 69 um\ :sup:`2` remain. The patch adds 51 flops: ``issue_wait_q`` in
each of the eight output registers, the two bits of ``turn_q``, in each bank
``retry_q``, ``retry_again_q`` and the eight bits of ``retry_row_q``, and
``pending_q`` in the back end. The cells that the ECO adds and removes, and
the utilization they leave, are given in runs/018.

The new flops are scan flops. They sit in the engine crossbar and in each of
the four banks, far apart, so each group hangs on a ``core_clk`` leaf near
where it is placed, not on the leaf of release 1.1's flops
(``clknet_leaf_43``), and joins a scan chain there. ``issue_wait_q`` drives
the engine ports, so the crossbar's group is a group of port registers: its
leaf must clock it within 5% of the period of the port registers' mean
arrival, and must keep its clock slew at TT within 60 ps. The leaves that
the tree clocks early for other port registers are therefore left out for it.

ECO method
~~~~~~~~~~

As for release 1.2, the frozen design stays as it is, and releases 1.0 to
1.2 are rebuilt first, each DEF checked against its recorded hash before the
next stage runs. Release 1.3's patches are listed in their own folder and
applied to a copy of release 1.2's patched sources. The generalized ECO
stage takes release 1.2's final layout as the base and ``eco3_`` as the
prefix of new names, and runs its clock-leaf and scan steps, since the patch
adds registers.

The patch changes five units (the tag allocators, the engine crossbar, the
reorder banks, the result crossbar and the ring node), so it is planned as
release 1.1's was, by copying the fan-in cones of the changed and new
registers (``flow/eco1_patch.py``). Four kinds of net reach some 2,600
registers of the result crossbar, the banks and the scoreboard, so their
loads move to new nets instead: each bank's write take, split by the
registers that each load reaches (the crossbar and the data register take
the take of a new write, the scoreboard and the macro's enables and address
the check), the write row (the scoreboard and the macro address read the
checked row), and the stage's load, pick and pops, which become the
release's nets anded with the retry's complement. The ready registers' input
becomes the release's input or'ed with the reset.
``eco/release-1.3/hints.py`` names these nets by their function of
registers, and keeps the scoreboard's issued read as it is for the retry's
own registers. A load whose buffer or inverter tree moves with it keeps that
tree. The plan is made twice, against release 1.2's routed netlist and
against its synthesized netlist, because the copied cones name nets that
differ between the two. The SMT solver proves unchanged every register of
the changed units that simulation finds alike, and the equivalence proofs of
both netlists against the patched RTL cover every register. The ECO's
synthesized netlist is release 1.2's with the same change (``make
eco3-netlist``).

Every release 1.2 cell is fixed while the new cells are placed by the
placer's wire model, repair adds and sizes new cells only, and the whole
clock tree is timed again, since the new sinks load their leaves. A new flop
with more than six loads is the strongest scan flop, since repair does not
size flops. Repair runs in three rounds, each on the last round's routed and
extracted wires.

The sign-off configuration ``terrapin_lar_eco3`` includes the same locked
limits, names the patched design, and has a frozen table against release
1.2's final layout, with the new registers listed as added clock sinks. Its
goals hold the cells moved to none and the cells added and nets rerouted to
twice the estimates of the patch plan's report.

Verification
~~~~~~~~~~~~

The bench gains a test for each fault. It already holds the sign-off
command's limit of twelve runs, so each test is a phase of an existing run:

* a flag ended by the end of a RESYNC and another ended by an enable-0
  write, where the first TX control word that shows each flag clear must
  report a ``resp_sent_total`` of 0,
* a result offered in the first cycle after a core reset, which must be
  taken in that cycle,
* results for tags of an open burst and of a discarded burst, which must be
  dropped and counted in ``STALE_RESULTS`` and never answered,
* reads of two addresses kept in flight at the ring node and retried in
  turn, which must both be answered with their registers' values.

Each must fail on release 1.2, and ``make eco3-frozen-bench`` runs them on
release 1.2's RTL and fails unless every one fails there. The bench's
engines answer four or more cycles after they take a command, so no result of
theirs reaches its bank before its tag is issued. A fifth phase, at the end
of test=latency, has the engines answer in the cycle that they take each
command, so that about 400 of its 944 results fail their first check and are
written at a retry. It requires every command answered with its own result
and none counted stale. It fails on mutants that tie ``check_defer`` to 0,
never set ``retry_q`` or allow one retry only. No result in it needed a
third check in runs/018, so each bank checks such a result twice more at
most. Mutants are drawn on the release 1.3 design.

The Murphi models are not changed. The retire model issues a tag when it is
taken from the ring, so it does not cover the retry in the banks.

Sign-off scope
~~~~~~~~~~~~~~

``make signoff`` rebuilds releases 1.0 to 1.3 to GDS, checks each base DEF
against its recorded hash, and runs the sign-off command with ``--record``
on ``terrapin_lar_eco3`` alone. The project's own checks on its layout, the
failures of release 1.2 and the equivalence proofs of its netlists follow.
Releases 1.0 to 1.2 keep their recorded runs (runs/012, runs/015 and
runs/016), and ``make signoff-releases`` runs every configuration, one after
the other.
