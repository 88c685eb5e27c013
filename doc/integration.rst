Terrapin-LAR integration notes
==============================

``terrapin_lar`` is handed to you as a hardened ASAP7 block: a square of
263.52 um with its south-west quarter notched out, eight ``fakeram_256x64``
macros inside, signals on M2 to M7 and the supply on M8 and M9. The two host
ports reach it from the PCS macros in the notch, the engines sit beyond its
north edge and the result ports beyond its east edge. These notes give what
your chip must provide and what it can rely on. The ports and registers are
defined in the Terrapin-LAR interface specification, and the sizes and margins
behind the numbers below in the Terrapin-LAR specification.

Unless a figure names another run, it was measured on the layout of runs/012,
which ``make signoff`` rebuilds at the release commit and which is signed
off. Figures that rest on the SRAM's abstract model are
marked as estimates.

Outline and notch
-----------------

The die is the L with corners (131.76, 0), (263.52, 0), (263.52, 263.52),
(0, 263.52), (0, 131.76) and (131.76, 131.76) um. The notch is the square from
(0, 0) to (131.76, 131.76), and it is meant for the two PCS macros. Port A's
lanes face the notch from its north side and port B's from its east side,
both next to the inner corner, so each PCS can reach its lanes with short
wires.

A LEF macro is a rectangle, so the abstract's ``SIZE`` is the full 263.52 um
square, and you must place the PCS macros inside the block's rectangle, in
the notch. How the abstract leaves the notch open to your placer and router
is described in the Terrapin-LAR hand-off views, section Abstract. Check
that section before you place the PCS macros.

The block was planned at 211 um a side. It grew with its cell count (94,114
synthesized cells in the release run of runs/012, against about 48,000
planned), so your floorplan must take the outline above and not the planned one.

Pins
----

The pins below were read from the DEF of the layout of runs/012. Every
signal pin is 0.024 um wide. The lane pins are 0.3 um deep and start
0.096 um inside the die, on the notch edges, and the other pins lie on the
outer edges.

.. list-table::
   :header-rows: 1
   :widths: 26 8 26 8 32

   * - Interface
     - Pins
     - Side
     - Layer
     - Span (um)
   * - port A RX (``rxa_*``)
     - 70
     - notch, south-facing edge (y 131.76)
     - M5
     - x 114.24 to 130.82, ``rxa_clk`` at x 122.41
   * - port A TX (``txa_*``)
     - 69
     - notch, south-facing edge (y 131.76)
     - M5
     - x 97.68 to 114.02, ``txa_clk`` at x 105.61
   * - port B RX (``rxb_*``)
     - 70
     - notch, west-facing edge (x 131.76)
     - M4
     - y 114.24 to 130.82, ``rxb_clk`` at y 122.41
   * - port B TX (``txb_*``)
     - 69
     - notch, west-facing edge (x 131.76)
     - M4
     - y 97.68 to 114.02, ``txb_clk`` at y 105.61
   * - engine ports (``eng_*``)
     - 1,296
     - north (y 263.52)
     - M5
     - x 16.94 to 246.60
   * - result ports (``res_*``)
     - 1,120
     - east (x 263.52)
     - M4
     - y 19.06 to 244.49
   * - ``core_clk``
     - 1
     - west (x 0)
     - M4
     - y 197.63, 0.3 um deep
   * - ``core_rst_n``
     - 1
     - west
     - M4
     - y 135.66
   * - ring (``ring_*``)
     - 20
     - west
     - M4
     - y 183.07 to 190.39
   * - ``scan_en``
     - 1
     - west
     - M4
     - y 189.52
   * - ``scan_in``
     - 20
     - west
     - M4
     - y 257.95 to 261.53
   * - ``scan_out``
     - 20
     - west
     - M4
     - y 133.82 to 135.77
   * - ``VDD``
     - 24 shapes
     - top
     - M9
     - x 10.26 to 258.66
   * - ``VSS``
     - 24 shapes
     - top
     - M9
     - x 4.86 to 253.26

Each lane's 64 data bits are split around its control bits, valid and clock,
which sit in the middle of the lane. The RX group is the one nearer the inner
corner and also holds the lane's reset pin.

Engine *e* owns the *e*-th eighth of the north edge from the west, and result
port *p* the *p*-th eighth of the east edge from the south, each 32.94 um
long. On the layout of runs/012 the pins of each one lie as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Index
     - Engine pins, x (um)
     - Result port pins, y (um)
   * - 0
     - 16.96 to 32.41
     - 19.07 to 32.41
   * - 1
     - 45.76 to 65.34
     - 52.00 to 65.34
   * - 2
     - 66.40 to 98.27
     - 80.41 to 98.27
   * - 3
     - 99.32 to 128.22
     - 99.32 to 131.20
   * - 4
     - 132.35 to 154.62
     - 132.35 to 164.12
   * - 5
     - 165.28 to 197.05
     - 165.28 to 186.59
   * - 6
     - 198.20 to 213.66
     - 198.20 to 211.55
   * - 7
     - 231.13 to 246.59
     - 231.13 to 244.48

The placer chooses the pin order within each eighth, so the exact order can
change from one layout to the next. Take it from the hand-off abstract, not
from this table.

Lanes
-----

Both lanes are single data rate. The RX lane is center-aligned and the TX
lane edge-aligned. The windows below hold at the block's pins, at SS and at
FF. The figures come from the report Lane skew of runs/012, which the
project's lane check wrote with parasitics extracted from that layout.

RX window
~~~~~~~~~

Your PCS and the wires to the block must present every RX data, control and
valid bit valid from 300 ps before to 300 ps after each rising edge of the
lane's clock, measured at the block's pins. The block was timed with a
``BUFx4_ASAP7_75t_R`` driving each input. A weaker driver gives slower edges
at the pins, which the figures below do not cover.

Inside the block, the data-minus-clock arrival at the 68 capture flops of a
lane must span at most 50 ps, and the lane clock's insertion must be at most
120 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Lane
     - Corner
     - Span (ps)
     - Insertion (ps)
     - Result
   * - ``rxa``
     - SS
     - 18.6
     - 97.8
     - met
   * - ``rxb``
     - SS
     - 18.0
     - 100.2
     - met
   * - ``rxa``
     - FF
     - 6.0
     - 59.5
     - met
   * - ``rxb``
     - FF
     - 5.1
     - 61.7
     - met

TX window
~~~~~~~~~

Every TX data, control and valid bit switches within 50 ps either side of the
rising edge of its forwarded clock (``txa_clk`` or ``txb_clk``) at the block's
pins, with 5 fF on every TX pin. Your PCS must therefore sample the TX data
away from that edge, for example half a ``core_clk`` period after it. Any
load above 5 fF, and any skew that your wires add between the clock and the
data, comes out of your own margin.

.. list-table::
   :header-rows: 1
   :widths: 14 10 28 16 16 16

   * - Lane
     - Corner
     - Forwarded clock at the pin (ps)
     - Earliest (ps)
     - Latest (ps)
     - Result
   * - ``txa``
     - SS
     - 423.7 to 444.3
     - -14.4
     - -5.8
     - met
   * - ``txb``
     - SS
     - 421.9 to 441.9
     - -13.3
     - -5.3
     - met
   * - ``txa``
     - FF
     - 260.1 to 270.5
     - -14.1
     - -9.3
     - met
   * - ``txb``
     - FF
     - 264.0 to 274.1
     - -16.8
     - -12.2
     - met

The forwarded clock column is the arrival of a ``core_clk`` edge at the TX
clock pin, counted from the ``core_clk`` pin. The report times each corner
without the 5% OCV derate. The window with the derate and the clock
uncertainty is part of the sign-off slack check. That check passed in the
release run of runs/012, with a least setup slack of +4.5 ps and a least hold
slack of +3.3 ps over the whole block, both at TX pins at SS.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Clock
     - Source
     - Frequency
     - Insertion, SS / FF (ps)
     - Skew, SS / FF (ps)
   * - ``core_clk``
     - chip PLL
     - 1.125 GHz
     - 308.8 / 200.6
     - 69.8 / 41.0
   * - ``rxa_clk``
     - PCS of port A
     - 937.5 MHz + or - 200 ppm
     - 97.8 / 59.5
     - 7.5 / 4.9
   * - ``rxb_clk``
     - PCS of port B
     - 937.5 MHz + or - 200 ppm
     - 100.2 / 61.7
     - 9.5 / 6.3
   * - ``ring_clk``
     - ring master
     - 100 MHz
     - 101.3 / 67.6
     - 7.3 / 4.6
   * - ``txa_clk``, ``txb_clk``
     - the block, from ``core_clk``
     - 1.125 GHz
     - at the pin, see section TX window
     -

The insertion and skew figures come from the project's clock tree check on
the layout of runs/012, with the same parasitics as the lane report and
without OCV. The specification limits ``core_clk`` to 350 ps of insertion and 80 ps
of skew, and each RX clock to 120 ps of insertion. The RX and ring clocks are
asynchronous to ``core_clk`` and to each other, so you need no phase relation
between them.

Whenever ``core_rst_n`` is high, ``core_clk`` must run at no less than the
frequency of each RX clock, because the lane FIFO has no full flag. You may
slow or stop ``core_clk`` only while ``core_rst_n`` is low.

The engine output delay (445 ps) and the result input delay (355 ps) are
counted from the mean arrival of ``core_clk`` at the block's registers, not
from the ``core_clk`` pin. Your tree must therefore clock the engines and
the result sources so that their edge lines up with that mean arrival. The
release run of runs/012 put it at 287.2 ps at SS, 226.5 ps at TT and 195.2 ps
at FF. The hand-off SDC files of runs/012 already hold the port delays
resolved against the arrival on that layout, one file for each corner. The ring ports have 4 ns both ways against the mean arrival of
``ring_clk``.

Resets
------

Each clock domain has its own active-low reset pin (``core_rst_n``,
``rxa_rst_n``, ``rxb_rst_n``, ``ring_rst_n``). A reset asserts
asynchronously and needs no clock. It is released through a two-flop
synchronizer in its own domain, so the logic behind it leaves reset on the
second rising edge of that domain's clock after the pin rises. A transfer
offered on or before that edge is not accepted, and one offered at the third
edge is served normally. A reset is therefore released only while its clock
runs. If a PCS stops its RX clock while its lane is in reset, the lane stays
in reset until the clock returns. On releases 1.0 to 1.2 ``res_ready`` rises
an edge later after a core reset, so a result offered at the third edge is
taken at the fourth.

Start-up
~~~~~~~~

1. Assert all four resets, and reset the engines with ``core_rst_n``.
2. Start the clocks and release the resets, in any order. If a lane's clock
   first runs after ``core_rst_n`` has risen, that port can count one
   discard when the lane comes up, and its channels then restart their 512
   QUIET cycles from that point.
3. After the core reset, both TX lanes send idle control words with
   ``tx?_valid`` high. Each lane has its own synchronizer for its valid
   bit, so the two lanes can start a cycle apart.
4. Every channel then waits 512 ``core_clk`` cycles (455 ns) in QUIET and
   raises its credit-reset flag. Your host restarts each channel as in
   section Credit reset, and it starts with a control word after its own
   link comes up.
5. The ring master can configure the block once the core is out of reset.
   Until then, every frame addressed to the node returns not done.

The tags are set by the core reset (channel *g* owns tags 64\ *g* to
64\ *g* + 63 and is enabled), so the block runs without any ring access.

Resetting one domain
~~~~~~~~~~~~~~~~~~~~

You can assert any one reset alone at any time. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 34 24 26

   * - Reset
     - Cleared
     - Kept
     - At the ports
   * - ``rxa_rst_n`` or ``rxb_rst_n``
     - the lane's FIFO (flushed from both sides) and the port's open burst.
       It counts one discard and puts the port into RESYNC, whether or not
       a burst was open.
     - committed commands, tags, credits, configuration, the TX lane and
       the other port
     - no output changes. RX words that arrive during the flush are
       dropped. Hold the pin low for at least 6 rising edges of its lane's
       clock, and high for at least 9 between two resets of the lane, or
       the first words after the reset can be dropped as well.
   * - ``core_rst_n``
     - every tag, queue, engine slot, credit, counter and configuration
       register, both lane FIFOs (no discard is counted) and a pending ring
       handshake. Every channel enters QUIET.
     - the ring node's own state and the RX capture flops
     - ``eng_valid``, ``res_ready``, ``txa_valid`` and ``txb_valid`` drop
       at once. Ring frames to the node return not done.
   * - ``ring_rst_n``
     - the ring node and the frame in flight
     - the configuration registers and all traffic
     - ``ring_out_valid`` drops at once, and the frame in flight is lost
       whole, including the part that arrives after the reset ends

After an RX reset your host must start with a control word, and it resends
every unanswered command of the port once the port's channels have restarted.
After a ring reset the ring master retries every frame that did not come
back done. A write launched just before a ring reset may or may not be
applied, but never twice. A core reset cancels a launched write that has not
yet reached the core, and returns that register to its default in any case.

The engines must be reset by ``core_rst_n`` together with the block and must
drop every command they hold while it is asserted. Tags are reissued from
the start of each ring after a core reset, so a result from before the reset
would otherwise be returned to the host as the answer to a new command.

Host link
---------

The host side of each port, behind its PCS, must keep the rules below. The
block checks none of them beyond what the interface specification says.

Credits and flow control
~~~~~~~~~~~~~~~~~~~~~~~~

* The host sends a command on a channel only while the channel's
  ``credit_limit`` minus its own ``sent_total`` is positive. It reports
  ``sent_total`` and ``grant_total`` for its channels in rotation, one
  channel per RX control word.
* It grants responses against the ``resp_sent_total`` that the block
  reports, not against the responses it received, at least 39 responses
  ahead at full rate and never more than 127. A window of 64 is
  recommended.
* It takes a ``resp_sent_total`` that is ahead of its own count of received
  responses as the number sent, and counts the responses in between as lost.
  It ignores a total that is behind its own count.
* It opens no new burst while ``xoff`` is set, and holds back its next burst
  within 16 core cycles (14.2 ns) of a control word with ``xoff`` set at its
  pins. It may finish the burst in progress.
* It discards a TX burst whose closing control word fails its CRC, or whose
  opening one did, and it uses ``burst_resp_base`` to find the responses it
  lost. It resends the commands of lost responses.

At full rate with 64 tags a channel, the engine latency (including the wait
for older results of the same channel) and the host's credit turnaround must
together stay below 960 core cycles (853 ns), or the host will stall for
credit.

Credit reset
~~~~~~~~~~~~

A channel restarts after a core reset, after it is enabled, and at the end
of RESYNC on its port. Both sides then restart the channel's running totals
at the same point, as follows.

1. The block holds the channel QUIET for 512 core cycles with its
   credit-reset flag clear. It drops the channel's commands and ignores its
   grants and echoes.
2. The block then sets the flag in the channel's bit of ``credit_reset`` in
   its TX control words. While the flag is set it reports a
   ``credit_limit`` of 0 for the channel.
3. Your host restarts its counts for the channel at zero on the first good
   TX control word with the flag set after one with it clear. From then on
   it ignores the channel's ``credit_limit``, ``resp_sent_total`` and
   ``burst_resp_base`` until it sees the flag clear again, because they can
   still carry the count from before the restart.
4. The host echoes the last flag it saw in the channel's ``reset_echo`` bit
   of every RX control word.
5. The first good RX control word with the echo set moves the channel to
   READY, and the block restarts its own totals. It does not take the
   totals that this word reports for the same channel.
6. The first TX control word with the flag clear carries the restarted
   ``resp_sent_total``. Its ``credit_limit`` may still be 0, and so may the
   limit in the next TX control word. Every later report of the channel
   carries the refilled limit.

   The flag can also end without your echo, when RESYNC on the port ends
   (the channel returns to QUIET) or when the channel is disabled. The total
   then restarts in the same way. On releases 1.0 to 1.2 it does not: the
   channel keeps reporting its old total until it next enters READY, so
   there your host must ignore a ``resp_sent_total`` that is ahead of the
   commands it has sent on the channel since its restart.
7. After the restart the host resends every command of the channel that was
   not answered.

QUIET must outlast every echo of an earlier flag that is still on its way.
From a TX control word at the block's pins to the first RX control word at
the block's RX pins that reflects it, at most 448 core cycles (398 ns) may
therefore pass, including the PCS and SerDes on both sides.

Commands that the host sends on a channel that is not READY are dropped and
counted in ``DROPS_A`` or ``DROPS_B``. They are never answered, and the host
resends them after the channel's next restart.

Engines and result ports
------------------------

Every command that an engine takes must produce exactly one result, on any
result port, with its tag unchanged. A missing result stops its channel's
retire, and also stops the port from leaving RESYNC. A second result for one
command, or a result for a tag that the block has not dispatched to an
engine, is dropped and counted in ``STALE_RESULTS``. On releases 1.0 to 1.2
a result for a tag of an open or discarded burst is taken.

An engine may hold ``eng_ready`` low for any time, and a result port may see
``res_ready`` low for a few cycles when the write queues are busy.

Power
-----

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are each 24 vertical M9 straps, 1.6 um wide at a pitch of
10.8 um, with the two nets interleaved 5.4 um apart. The 12 straps of each
net over the east half run from y 1.61 to 261.91 um, and the 12 over the
north-west arm from y 132.76 to 261.91 um. M8 carries the block's horizontal
straps and is an obstruction in the abstract. You must connect every M9
strap of both nets, because the IR drop below was computed with all 24 of
each net fed.

IR drop
~~~~~~~

The specification allows the block 2% of static IR drop on each rail, with
3 mW in each SRAM macro, counted from its M9 pins inward. The drop in your
grid up to those pins adds to it, so your grid may take the chip's total
limit less the block's share.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 52

   * - Rail
     - Drop
     - Limit
     - Worst point
   * - ``VDD``
     - 0.91% (6.34 mV)
     - 2%
     - supply pin of bank 0's low macro, (170.5, 22.8) um
   * - ``VSS``
     - 0.91% (6.40 mV)
     - 2%
     - supply pin of bank 3's low macro, (218.2, 68.7) um

These are sign-off's figures in the release run of runs/012, at TT with the
activity of the testbench's full-rate workload and 3 mW in each macro. They rest on the SRAM's abstract power, so they are
estimates. The block is signed off against 2%, so a later release can take
more than this one does. Budget the measured share for this release and the
full 2% for a later one.

Power at TT
~~~~~~~~~~~

Sign-off computes the power at TT with the activity of the testbench's
full-rate workload (both ports at full RX rate, counted from 1,824 to
6,269 ns of the run).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Power (mW)
     - Note
   * - total
     - 84.5
     - estimate
   * - macros
     - 49.4
     - from the SRAM's abstract power
   * - sequential cells
     - 17.2
     -
   * - clock network
     - 8.6
     -
   * - combinational cells
     - 9.2
     -
   * - leakage
     - 1.3
     - included in the parts above

These are the figures of the release run of runs/012. The total is an
estimate, because the macros' share rests on their abstract model, and glitch
power is left out.

Scan
----

There are 20 chains. Chains 0 to 16 run on ``core_clk``, chain 17 on
``rxa_clk``, chain 18 on ``rxb_clk`` and chain 19 on ``ring_clk``, each of
at most 2,000 flops. The kit's scan flops have only an inverting output, so
every chain inverts, with the number of inversions fixed by the stitch order
in the layout. Synchronizer and reset-synchronizer flops are not on any
chain.

In shift mode every clock pin runs at 10 ns and clocks only its own
domain's chains, ``scan_en`` is 1 and every reset is held inactive. Each
domain therefore needs its own clock pin driven from the tester. Change
``scan_en`` only while all four clocks are stopped, because its paths are not
timed to a clock edge.

Views
-----

The hand-off views are the GDS, the netlist, the LEF and Liberty abstracts,
the extracted parasitics and the SDC for both modes. How they are built and
checked is described in the Terrapin-LAR hand-off views. The hand-off SDC is
plain SDC, one file for each mode and corner. The port delays that the source
constraints set against the mean clock arrival are resolved in it into plain
delays for one routed layout, so you must read each file with the netlist and
parasitics of that same layout.

Release 1.1
-----------

Release 1.1 changes only how the block takes ring configuration writes. It
is built as a functional ECO on the routed layout of release 1.0. The
Terrapin-LAR interface specification, sections Ring configuration and
Handshake time, gives the rules in full. Your ring master software sees the
following changes.

* An enable-1 ``CHAN_CFG`` write is loaded only when its channel is
  DISABLED with no tag in use, its size is 1 to 1,024, base + size is at
  most 1,024, and its ring shares no tag with the ring of any other channel
  that is enabled or still holds tags. Every other enable-1 write is ignored
  and counted in the new read-only register ``CFG_REJECTS`` (0x45, 16 bits,
  wrapping). Enable-0 writes are unchanged.
* The handshake of an enable-1 ``CHAN_CFG`` write takes 6 to 7 ring cycles
  instead of 5 to 6, because the core first checks it against all 16
  channels. The next frame to the node is served when it comes 8 or more
  ring cycles after the write. A frame that comes sooner may come back not
  done, and the master then retries it.
* A write frame marked done has still only been launched. Confirm every
  enable-1 write by reading ``CHAN_CFG`` back. This matters after a ring
  reset, because a write launched just before it can be applied while its
  frame is lost, and the master's retry is then rejected and counted.
* A disabled channel that releases its last tag during the check can make
  the write pass or fail. To avoid the race, wait until ``CHAN_STATUS``
  shows no tag in use on the channel that you configure and on every
  disabled channel whose ring the new one overlaps.

Software that already keeps the rings apart and inside the 1,024 tags works
on release 1.1 unchanged, apart from the longer handshake.

On releases 1.0 and 1.1, do not program a ring of one tag. Such a ring
answers a command twice and hands out its tag while it is still in use, so a
result can return for the wrong command. Rings of two tags or more are not
affected. Release 1.2 mends this (section Release 1.2).

Release 1.0 fault
~~~~~~~~~~~~~~~~~

Release 1.0 does not check rings against each other, and its tag allocator
sums base and size in 11 bits although size is an 11-bit field. A write
whose end reaches 2,048 therefore wraps and is loaded. For example, disable
channel 0 and wait until ``CHAN_STATUS``\ [0] shows DISABLED with no tag in
use. ``CHAN_CFG``\ [0] = 0x8401_03FF (enable 1, size 1,025, base 1,023)
then ends at 2,048, which wraps to 0 and passes the test. The ring is
loaded, and channel 0 hands out tag 1,023 for every command, a tag that
channel 15 owns as well. Base 1 with size 2,047 loads a ring over tags 1 to
1,023 in the same way. On release 1.0 your software must itself keep size
and base + size at most 1,024 and the rings apart. Release 1.1 rejects and
counts both writes.

Release 1.2
-----------

Release 1.2 changes only how the block retires a ring of one tag. It is a
functional ECO on the routed layout of release 1.1. From release 1.2, rings
of every size from 1 to 1,024 tags behave alike, so your software may program
a ring of one tag. The ports and registers are those of release 1.1, and the
rules of release 1.1 above hold unchanged.

Release 1.3
-----------

Release 1.3 mends four faults at the ports of releases 1.0 to 1.2. It is a
functional ECO on the routed layout of release 1.2, with the same ports and
registers. The Terrapin-LAR interface specification, section Release 1.2,
gives the earlier rules. Your host and software see the following changes.

* A channel's ``resp_sent_total`` restarts at zero however its flag ends
  (section Credit reset).
* ``res_ready`` is high in the first cycle after a core reset (section
  Resets).
* A result for a tag of an open or discarded burst is dropped and counted in
  ``STALE_RESULTS``. A result that reaches its bank before its tag is issued
  is checked again there for up to two cycles, while the bank takes no
  other result, so an engine that answers at once is still answered in
  order. Engines that keep section Engines and result ports see no other
  change.
* Your ring master may keep any number of reads in flight to the node, as
  long as it retries each frame that comes back not done, in turn. On
  releases 1.0 to 1.2 two reads in flight are never answered, so keep at
  most one read in flight there. On release 1.3 a read that the master stops
  retrying blocks reads of other addresses until a write is launched or the
  core is reset.

What is not yet known
---------------------

* The pins of runs/012 were read from its DEF, and its lane windows and
  clock insertion come from the project's own lane skew report and clock
  tree check. The slack, IR drop, power and mean ``core_clk`` arrival come
  from the sign-off command in the release run of runs/012.
* The abstract has not been placed and routed in a chip, with or without
  the PCS macros in the notch.
* The TX window has been measured into the 5 fF of the specification only,
  and the RX window with a ``BUFx4_ASAP7_75t_R`` driving each input.
* Every figure in these notes is of the release 1.0 layout of runs/012.
  The layout of release 1.1 (runs/013) keeps every pin, macro and clock tree
  buffer in place, and its own checks give the same worst RX span (18.6 ps)
  and the same TX range (-16.8 to -5.3 ps). Its port timing has not been
  measured for these notes.
* Release 1.2 keeps release 1.1's pins, outline and clock tree, and its LEF
  abstract is byte for byte release 1.1's. Its own checks give the same worst
  RX span (18.6 ps) and TX range (-16.8 to -5.3 ps) as release 1.1
  (runs/016). Its port timing has not been measured for these notes.
* Release 1.3 is built to keep release 1.2's pins, outline and clock tree
  buffers, and adds clock sinks and cells only. None of its figures has been
  measured for these notes.
