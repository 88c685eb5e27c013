Terrapin-LAR interface
======================

This is what you see at the ports and registers of ``terrapin_lar``. It gives
the ports, the lane words, the credit and recovery rules of the link, the engine
and result handshakes, the register ring and the register map. The reasons
for the sizes and margins are in the Terrapin-LAR specification.

It describes release 1.3. Section Release 1.2 gives what releases 1.0
to 1.2 do differently, and sections Release 1.1 and Release 1.0 give where the
earlier releases differ further.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - 1.125 GHz from the chip PLL
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, also resets the engines
   * - ``rxa_clk``, ``rxb_clk``
     - in
     - 1
     -
     - forwarded RX clock, 937.5 MHz + or - 200 ppm
   * - ``rxa_rst_n``, ``rxb_rst_n``
     - in
     - 1
     - async
     - RX lane reset, active low
   * - ``rxa_data``, ``rxb_data``
     - in
     - 64
     - rx
     - RX word
   * - ``rxa_ctl``, ``rxb_ctl``
     - in
     - 3
     - rx
     - RX word type
   * - ``rxa_valid``, ``rxb_valid``
     - in
     - 1
     - rx
     - RX word present
   * - ``txa_clk``, ``txb_clk``
     - out
     - 1
     -
     - forwarded copy of ``core_clk``
   * - ``txa_data``, ``txb_data``
     - out
     - 64
     - tx
     - TX word
   * - ``txa_ctl``, ``txb_ctl``
     - out
     - 3
     - tx
     - TX word type
   * - ``txa_valid``, ``txb_valid``
     - out
     - 1
     - tx
     - TX word present, 1 in every cycle outside a core reset (see section
       Resets at the ports)
   * - ``eng_valid``
     - out
     - 8
     - core
     - engine *e* command valid
   * - ``eng_ready``
     - in
     - 8
     - core
     - engine *e* takes the command
   * - ``eng_key``
     - out
     - 1024
     - core
     - engine *e* at [128\ *e* + 127 : 128\ *e*]
   * - ``eng_profile``
     - out
     - 176
     - core
     - engine *e* at [22\ *e* + 21 : 22\ *e*]
   * - ``eng_tag``
     - out
     - 80
     - core
     - engine *e* at [10\ *e* + 9 : 10\ *e*]
   * - ``res_valid``
     - in
     - 8
     - core
     - result port *p* result valid
   * - ``res_ready``
     - out
     - 8
     - core
     - result port *p* result taken
   * - ``res_data``
     - in
     - 1024
     - core
     - result port *p* at [128\ *p* + 127 : 128\ *p*]
   * - ``res_tag``
     - in
     - 80
     - core
     - result port *p* at [10\ *p* + 9 : 10\ *p*]
   * - ``ring_clk``
     - in
     - 1
     -
     - 100 MHz register-ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring
     - ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring
     - ring bytes to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 20
     -
     - chain inputs (0 to 16 ``core_clk``, 17 ``rxa_clk``, 18 ``rxb_clk``,
       19 ``ring_clk``)
   * - ``scan_out``
     - out
     - 20
     -
     - chain outputs, stitched in the layout

Lane words
----------

Both lanes carry 64-bit words with a 3-bit type in ``ctl``. The RX host sends
at most one word per RX clock cycle and can idle with ``valid`` low at any
time, also inside a burst.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``ctl``
     - Word
   * - ``100``
     - control word
   * - ``001``
     - command header (RX only)
   * - ``010``
     - data word: a key word on RX, a response word on TX
   * - other
     - illegal. On RX it is a format error. It discards the burst that it
       falls in, or the one that it opens outside a burst.

RX control word
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``sop``
     - this word opens a burst on ``channel``
   * - 62:60
     - ``channel``
     - local channel (0 to 7) of the burst opened
   * - 59:57
     - ``report``
     - channel *r* whose totals follow
   * - 56:49
     - ``sent_total``
     - commands the host has sent on *r*, modulo 256
   * - 48:41
     - ``grant_total``
     - responses the host has granted on *r*, modulo 256
   * - 40:33
     - ``reset_echo``
     - echo of the credit-reset flag, one bit per local channel
   * - 32:24
     -
     - reserved, sent as zero and ignored
   * - 23:0
     - ``crc``
     - CRC-24

Every control word closes the burst in progress. A control word with
``sop`` = 0 opens nothing and serves as an idle word that still carries its
report. The host rotates ``report`` over its eight channels.

Command
~~~~~~~

A command is a header word followed by one or two key words.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:61
     - ``engine``
     - engine 0 to 7
   * - 60
     - ``two_keys``
     - 1 when two key words follow
   * - 59:38
     - ``profile``
     - search profile, passed to the engine unchanged
   * - 37:0
     -
     - ignored

The first key word holds ``key[63:0]`` and the second, if present,
``key[127:64]``. With one key word, ``key[127:64]`` is zero at the engine.

A burst is a control word with ``sop`` = 1, then one to eight commands of its
channel, then the next control word, whose CRC judges the burst. All commands
of a burst are committed together or discarded together.

TX control word and responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``sop``
     - this word opens a TX burst on ``channel``
   * - 62:60
     - ``channel``
     - local channel of the TX burst opened
   * - 59
     - ``xoff``
     - the port's XOFF bit
   * - 58:56
     - ``report``
     - channel *r* whose totals follow, one step further (0 to 7) in every
       control word
   * - 55:48
     - ``credit_limit``
     - command credit limit of *r*, modulo 256
   * - 47:40
     - ``resp_sent_total``
     - responses sent on *r*, modulo 256
   * - 39:32
     - ``burst_resp_base``
     - with ``sop`` = 1, responses sent on ``channel`` before this burst,
       modulo 256, and 0 otherwise
   * - 31:24
     - ``credit_reset``
     - credit-reset flag, one bit per local channel
   * - 23:0
     - ``crc``
     - CRC-24

A TX burst is a control word with ``sop`` = 1, then one to eight responses of
its channel, then the next control word. A response is two words with
``ctl`` = ``010``: ``result[63:0]``, then ``result[127:64]``. With nothing to
send the framer sends idle control words (``sop`` = 0), so ``tx?_valid`` is 1
in every cycle outside a core reset. Responses of a channel leave in the
order in which the block accepted their commands.

The framer ends a burst early to send a changed ``xoff``, and while ``xoff``
stands it sends a control word after every response.

CRC-24
~~~~~~

The CRC uses the polynomial 0x328B63
(x\ :sup:`24` + x\ :sup:`21` + x\ :sup:`20` + x\ :sup:`17` + x\ :sup:`15` +
x\ :sup:`11` + x\ :sup:`9` + x\ :sup:`8` + x\ :sup:`6` + x\ :sup:`5` + x + 1),
an initial value of 0xFFFFFF, no reflection and no final inversion. Every
word adds one 67-bit unit ``{ctl[2:0], data[63:0]}``, most significant bit
first, so ``ctl[2]`` goes in first and ``data[0]`` last. A control word's
``crc`` covers every word since the previous control word, then the control
word itself with its ``crc`` field taken as zero. The CRC restarts at
0xFFFFFF after every control word. The same rule holds in both directions.

As an example, take a burst of one command on channel 2 that follows a
control word. The host reports channel 2 in both control words.

.. list-table::
   :header-rows: 1
   :widths: 22 8 24 46

   * - Word
     - ``ctl``
     - ``data``
     - Fields
   * - opening control word
     - 100
     - 0xA4204000_00FB78AD
     - ``sop`` 1, ``channel`` 2, ``report`` 2, ``sent_total`` 0x10,
       ``grant_total`` 0x20, ``reset_echo`` 0, ``crc`` 0xFB78AD
   * - header
     - 001
     - 0xA048D140_00000000
     - ``engine`` 5, ``two_keys`` 0, ``profile`` 0x12345
   * - key word
     - 010
     - 0x01234567_89ABCDEF
     - ``key[63:0]``
   * - closing control word
     - 100
     - 0x04224000_00742A6D
     - ``sop`` 0, ``report`` 2, ``sent_total`` 0x11, ``grant_total`` 0x20,
       ``crc`` 0x742A6D

The opening word's CRC covers only itself. For the closing word the register
runs 0xFFFFFF, then 0x6BD5B4 after the header, 0xEF10BF after the key word
and 0x742A6D after the closing word with its ``crc`` field as zero.

Bursts and discards
-------------------

A burst opens with a control word that has ``sop`` = 1, whether or not that
word's CRC passes, or with a header, key word or word with an illegal ``ctl``
that arrives outside a burst.
It closes at the next control word or at a lane flush. A burst closed by a
control word with a good CRC, opened by a control word with a good CRC, and
free of every fault below is committed. Otherwise it is discarded. All of the
port's uncommitted commands are removed, their channel's tail rewinds and
their tags are free again. A burst opened by a control word with ``sop`` = 1
and closed at once commits nothing and is not counted, unless one of its two
control words failed its CRC.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Cause
     - The burst is discarded when
   * - 1
     - the closing control word fails its CRC
   * - 2
     - the opening control word failed its CRC, whatever the closing word says
   * - 3
     - it holds more than eight commands
   * - 4
     - it ends inside a command (a control word where a key word is expected)
   * - 5
     - a word has an illegal ``ctl``, a key word arrives where a header is
       expected, or a header arrives where a key word is expected
   * - 6
     - it was opened by a header, a key word or a word with an illegal
       ``ctl`` outside a burst
   * - 7
     - one of its commands finds no free command queue entry, even where its
       engine slot is free
   * - 8
     - a lane flush from an RX reset closes it

A control word that fails its CRC is ignored apart from closing the burst in
progress and, with ``sop`` = 1, opening a burst that will be discarded. Its
channel, report and echoes are not used. After a lane flush the
port ignores every word until a control word passes its CRC, and the words it
ignores are not counted.

Each discarded burst adds one to the port's ``DISCARDS`` register and puts
the port into RESYNC. Every lane flush that an RX reset causes counts as
exactly one discard, whether or not a burst was open, and a flush caused by
a core reset counts none. An RX reset that begins while the flush of a core
reset is still on counts none either.

A command is dropped when it is parsed if its channel is not READY, if the
channel has no free tag, or while the port is in RESYNC. A dropped command
adds one to the port's ``DROPS`` register, also when its burst is later
discarded. Commands of a burst that is already doomed when they are parsed
(causes 2, 3, 5, 6 and 7) are not counted. A drop for lack of a tag also puts
the port into RESYNC.

Credits
-------

All totals are running totals per channel, modulo 256, compared as signed
8-bit differences.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Total
     - Sent by
     - Rule
   * - ``sent_total``
     - host
     - The host may send a command on channel *c* while
       ``credit_limit`` - ``sent_total`` > 0.
   * - ``credit_limit``
     - block
     - In READY, each good RX control word that reports *c* stores its
       ``sent_total``. In the next cycle the limit is refilled to that total
       plus the channel's free tags (the commit or discard of that control
       word included), at most 127. After that every tag of *c* freed raises
       the limit by one while it stays at most 127 above the stored
       ``sent_total``. Outside READY see section Channel states.
   * - ``grant_total``
     - host
     - The block retires a response on *c* only while ``grant_total`` -
       ``resp_sent_total`` > 0, and takes the total from each good RX control
       word that reports *c*.
   * - ``resp_sent_total``
     - block
     - Responses the block has sent on *c*. The host grants against this
       total, and ``burst_resp_base`` tells it which responses of a channel
       it lost.

The host opens no new burst while ``xoff`` is 1 in the last good TX control
word it has seen. The block sets ``xoff`` when its command queue holds 8
entries or more (commands that wait in the queue, not those in an engine slot
or output register) and clears it below 4. The host must hold back its next
burst within 16 core cycles of a control word with ``xoff`` = 1 reaching its
pins, and it may finish the burst in progress.

Channel states
--------------

Each of the 16 channels is in one of four states, which you can read in
``CHAN_STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 16 16 18

   * - State
     - Flag
     - Commands
     - Grants
     - Echoes
     - ``credit_limit``
   * - DISABLED
     - 0
     - dropped
     - ignored
     - ignored
     - last reported ``sent_total``
   * - QUIET
     - 0
     - dropped
     - ignored
     - ignored
     - last reported ``sent_total``, 0 in the last cycle
   * - FLAG
     - 1
     - dropped
     - ignored
     - awaited
     - 0
   * - READY
     - 0
     - accepted
     - taken
     - ignored
     - section Credits

After a core reset every channel is QUIET. A channel stays QUIET for 512 core
cycles, then moves to FLAG. The flag bit in TX control words follows the
state one cycle late, so it is set from the second FLAG cycle until the first
READY cycle. The first good RX control word with its ``reset_echo`` bit set
moves the channel to READY. At that moment its ``sent_total``,
``grant_total`` and ``resp_sent_total`` restart at zero and its
``credit_limit`` is refilled in the next cycle from its free tags, at most
127, because the host restarted its own counts when it saw the flag. The
totals that the echoing word reports for the same channel are not taken. A
channel that leaves FLAG without an echo, for QUIET at the end of a RESYNC
or for DISABLED on an enable-0 write, restarts its ``resp_sent_total`` at
zero as well.

Outside READY the ``credit_limit`` of a channel equals the last ``sent_total``
reported for it, which is a window of zero. The limit is cleared in the last
QUIET cycle and stays 0 in FLAG, so every TX control word that shows a
channel's flag set reports a limit of 0 for it. While the flag is set,
``resp_sent_total`` and ``burst_resp_base`` of that channel may still carry
the count from before the restart. The first control word that shows the flag
clear carries the restarted count, however the flag ended. Its limit, and the
limit in the next control word, may still be 0, because the limit is taken a
cycle before the flag. From the word after that, the limit is the refilled
one.

The host restarts its counts for a channel on the first good TX control word
with the channel's flag set after one with it clear, and echoes the flag it
last saw in every RX control word. It ignores the channel's reported totals
until it sees the flag clear again.

A channel in DISABLED still frees the tags it holds, in ring order as their
results arrive, but sends no response for them and needs no grant. It
therefore always drains and can be enabled again. Once it holds no tag it
retires nothing, even where its head points into a ring that another channel
now owns. Commands that a host sends on a channel that is not
READY are dropped and counted. They are never answered, and the host resends
them after the channel's next restart.

RESYNC
~~~~~~

A discard or a drop for lack of a tag puts its port into RESYNC. From then on
every command on the port is dropped. The commands accepted before keep their
tags and are answered normally. When no channel of the port holds a tag, every
channel of the port that is not DISABLED enters QUIET and RESYNC ends. A
channel that is already QUIET starts its 512 cycles again. The host must
resend every command that was not answered once it sees the channel's flag. An
RX reset always puts its port into RESYNC, since the words lost in the reset
cannot be seen.

Engine ports
------------

Each engine *e* has one output register fed from two slots, one per host
port. A slot holds one command and shows it on ``eng_valid[e]`` only once
its burst is committed. When both slots hold committed commands, the ports
alternate. Once ``eng_valid[e]`` is 1, the key, profile and tag stay
unchanged until ``eng_ready[e]`` is 1 at a rising edge of ``core_clk``.
``eng_ready`` may be held low for any time.

The key, profile and tag are those of the command. The tag is 10 bits and
the engine must return it unchanged with exactly one result per command it
takes. Commands of one port to one engine reach it in their order of
arrival. Commands of one port to different engines are not held behind each
other, and the order between the two ports is free.

Result ports
------------

A result transfers when ``res_valid[p]`` and ``res_ready[p]`` are both 1 at a
rising edge of ``core_clk``. ``res_ready[p]`` is low while the port's write
queues cannot take another result. While ``res_ready[p]`` is low the result
port may change or withdraw what it offers. Results can arrive in any order,
on any result port and in the same cycle on all eight ports.

A tag is issued from the dispatch of its command to an engine until its
result is written. A command is dispatched when it is loaded into its
engine's output register, which happens only after its burst is committed,
so the tags of an open or discarded burst are never issued. A result whose
tag is not issued when it reaches its bank (a second result for one
command, a result for a tag of an open or discarded burst, or one for a tag
that was never issued) is dropped and adds one to ``STALE_RESULTS``.

A tag reaches the issued state up to six core cycles after its command's
dispatch, and an engine that answers within about two cycles of taking a
command can return its result before that. So while any dispatched tag is on
its way, a bank checks a result whose tag is not issued again in each of the
next two cycles, and takes no other result meanwhile. The result is
written if its tag is issued by then, and dropped and counted otherwise, a
few cycles later than it would be without tags in flight.

Register ring
-------------

A frame is six consecutive bytes with ``ring_in_valid`` = 1, and frames are
separated by at least one cycle with ``ring_in_valid`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Content
   * - 0
     - [7] write, [6] done, [5:0] node address
   * - 1
     - register address
   * - 2 to 5
     - data[7:0], data[15:8], data[23:16], data[31:24]

The node's address is 0x21. It passes every byte on 7 ``ring_clk`` cycles
later, so a byte that it samples on ``ring_clk`` edge *n* is sampled by the
next node on edge *n* + 7. Frames with ``done`` = 1 or another address pass
unchanged. The node acts only on six valid bytes that follow a cycle with
``ring_in_valid`` = 0. A longer run is acted on by its first six bytes. For a
frame addressed to it with ``done`` = 0 the node acts as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Result
   * - write, no handshake pending, core not in reset
     - the write is launched to the core and the frame leaves marked done
   * - read of the address whose result is stored
     - the frame leaves marked done with the stored data in bytes 2 to 5,
       and the stored result is consumed
   * - read of another address, no read result stored, no handshake
       pending, core not in reset
     - a read is launched and the frame leaves not done
   * - read of another address while a read result is stored
     - nothing is launched and the frame leaves not done
   * - handshake pending, or core in reset
     - the frame leaves not done, and the ring master retries

A write is marked done when it is launched, before the core has applied it,
so the mark does not tell you whether the write was loaded. A read returns
the register's value at the time the core served the handshake. The stored
read result is discarded when it is sent, when a write is launched, while
the node sees the core in reset, and by a ring reset.

You may keep any number of reads in flight to the node, as long as you retry
each frame that comes back not done, in turn. Each read is launched once the
read before it has been answered. A write launched in between discards the
stored result, and the read whose result it was is then launched again on
its next retry. A read that you stop retrying keeps its result stored, and
no read of another address is launched until a write is launched, the
core is reset or the ring is reset, so retry every read until it is
answered.

Handshake time
~~~~~~~~~~~~~~

The node holds a handshake from its launch until it has seen the core's
acknowledge rise and fall again. The core acknowledges an enable-1
``CHAN_CFG`` write 18 core cycles (16.0 ns) later than other accesses,
because it first checks the write against every channel (section Ring
configuration). The steps below count from the ring edge *L* at which the
node raises its request.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Step
     - Other accesses
     - Enable-1 ``CHAN_CFG`` write
   * - the core captures the request
     - 1.8 to 2.7 ns after *L*
     - 1.8 to 2.7 ns after *L*
   * - the core raises ``acknowledge``
     - 2.7 to 3.6 ns after *L*
     - 18.7 to 19.6 ns after *L*
   * - the node sees it and lowers its request
     - ring edge *L* + 3
     - ring edge *L* + 4
   * - the node sees ``acknowledge`` low and is free
     - ring edge *L* + 5
     - ring edge *L* + 6

A synchronizer that resolves a cycle late adds one ring cycle, so the
handshake takes 5 to 6 ring cycles for other accesses and 6 to 7 for an
enable-1 ``CHAN_CFG`` write. Frames start at least 7 ring cycles apart, so the
handshake of any other access has ended when the next frame arrives. After an
enable-1 ``CHAN_CFG`` write, the next frame to the node is served when the
master sends it 8 or more ring cycles after the write. A frame sent right
behind the write (7 ring cycles) may leave not done, and the master then
retries it. A read is answered on its first retry that comes 7 or more ring
cycles after its launch, unless a write was launched in between. For example,
a read-back of ``CHAN_CFG`` sent 8 ring cycles after an enable-1 write is
launched, and it is answered when the master sends it again 7 ring cycles
later.

No access meets a write whose check is still running. The check ends at
most 19 core cycles (16.9 ns) after the core captures the request, which is
at most 19.6 ns after *L*. Without a ring reset the node launches its next
request only after it has seen the acknowledge that ends the check. After a
ring reset the node first needs a whole new six-byte frame, so its next
request comes at least 60 ns after *L*. This bound holds while 22
``core_clk`` cycles are shorter than six ``ring_clk`` cycles.

Register map
~~~~~~~~~~~~

All registers are 32 bits in the core domain, reset by ``core_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00 + *g*
     - ``CHAN_CFG``\ [*g*]
     - RW
     - [9:0] base, [26:16] size (1 to 1024), [31] enable. Reset: base
       64\ *g*, size 64, enable 1
   * - 0x20 + *g*
     - ``CHAN_STATUS``\ [*g*]
     - RO
     - [10:0] tags in use, [17:16] state (0 DISABLED, 1 QUIET, 2 FLAG,
       3 READY)
   * - 0x40
     - ``DISCARDS_A``
     - RO
     - bursts discarded on port A, wrapping
   * - 0x41
     - ``DISCARDS_B``
     - RO
     - bursts discarded on port B, wrapping
   * - 0x42
     - ``DROPS_A``
     - RO
     - commands dropped on port A, wrapping
   * - 0x43
     - ``DROPS_B``
     - RO
     - commands dropped on port B, wrapping
   * - 0x44
     - ``STALE_RESULTS``
     - RO
     - results dropped at the bank write, wrapping
   * - 0x45
     - ``CFG_REJECTS``
     - RO
     - [15:0] enable-1 ``CHAN_CFG`` writes that were not loaded, wrapping.
       Bits [31:16] read 0

*g* is the global channel, 0 to 7 for port A and 8 to 15 for port B. A write
to any other address, or to a read-only register, is marked done and has no
effect, and a read of any other address returns 0.

Ring configuration
~~~~~~~~~~~~~~~~~~

Channel *g*'s ring is the tags from base up to base + size - 1. An enable-1
write to ``CHAN_CFG``\ [*g*] is loaded only when all of the following hold:

* channel *g* is DISABLED and has no tag in use,
* size is 1 to 1024,
* base + size, summed in 12 bits so that it cannot wrap, is at most 1024,
* the new ring shares no tag with the ring of any other channel that is not
  DISABLED or has tags in use.

Rings that only touch, where one ends just below the other's base, do not
overlap. A disabled channel that holds no tag may overlap any ring. From
release 1.2 rings of every size from 1 to 1024 tags behave alike.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Write
     - Result
   * - enable 0
     - the channel becomes DISABLED from any state, base and size are
       ignored. It is never counted.
   * - enable 1 that meets every rule above
     - base and size are loaded, head and tail move to base, the channel
       enters QUIET
   * - enable 1 that breaks any rule above
     - ignored, and ``CFG_REJECTS`` goes up by one

The core checks the 16 channels in turn, one per core cycle, against their
base, size, state and tags in use as they stand in that cycle. While the
check runs, a channel can only move towards passing. Tags are released and
channels disabled, but no channel is enabled, because every enable waits for
this same check. A write that passes is therefore still legal when it is
applied. The core applies or rejects the write in the cycle in which it
raises the acknowledge.

A read of ``CHAN_CFG`` returns the current base and size, with enable 1 in
every state but DISABLED. To confirm an enable-1 write, read ``CHAN_CFG``
back and compare base, size and enable with what you wrote.
``CFG_REJECTS`` tells you that writes were rejected, not which ones.

Resets at the ports
-------------------

``eng_valid``, ``res_ready``, ``txa_valid``, ``txb_valid`` and
``ring_out_valid`` drop as soon as their domain's reset asserts, so no
transfer completes on the edge after it. ``core_rst_n`` clears ``eng_valid``,
``res_ready`` and both ``tx?_valid``. ``ring_rst_n`` clears
``ring_out_valid``. An RX reset changes no output. The RX words that arrive
while either side of a lane is in reset are dropped.

Each ``tx?_valid`` follows a core reset synchronizer of its own lane. It
rises on the second ``core_clk`` edge after ``core_rst_n`` rises, like the
rest of the core, but a synchronizer that resolves late or early can move it
by one cycle. The lane then carries an idle control word with every flag
clear and a good CRC, so the host can take every word that is marked
valid.

Each reset is released through a two-stage synchronizer in its own domain, so
the logic behind a port leaves reset on the second rising edge of the
domain's clock after the reset pin rises. That edge ends the reset as seen at
the pins. A transfer offered on or before that edge is not accepted: RX words
are dropped, and a ring frame whose first byte is sampled by then is lost
whole, never passed on as a fragment, so the ring master retries it after its
own time-out. The first cycle after a reset is the one whose rising edge is
the third after the pin rises, and a transfer offered then is served
normally.

Hold ``rxa_rst_n`` or ``rxb_rst_n`` low for at least 6 rising edges of its
lane's clock, and keep it high for at least 9 rising edges between two resets
of that lane. Otherwise the lane flush can outlast the reset and drop the
first words after it, the host's first control word among them.

After a core reset the engines have dropped their work, every channel is
QUIET and the framers send idle control words with every flag clear.

``ring_out_valid`` is 0 from the moment ``ring_rst_n`` falls, and the frame
in flight is lost whole, including the part that still arrives after the
reset ends. After a ring reset the first frame addressed to the node in the
first cycle after the reset is served normally, and so is the master's retry
of a frame that was lost. A write launched just before a ring reset may or
may not be applied, but no write is applied twice and none is applied that
was not launched. A core reset that asserts before a launched write reaches
the core cancels it, and the reset returns that register to its default in
any case.

A core reset during the check of an enable-1 ``CHAN_CFG`` write cancels the
write, which is neither applied nor counted. A ring reset does not stop the
check, so a write launched just before a ring reset can be applied while
its frame is lost. The master's retry then finds the channel enabled and is
rejected and counted. Read ``CHAN_CFG`` back after a ring reset to learn
whether the write was loaded.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - both ports' commands for one engine
     - the ports alternate. Which one goes first is free.
   * - two commands of one port for one engine
     - in order, the second waits for its slot, and later commands for other
       engines pass it
   * - a new command to a free slot and a waiting command to another engine
       in one cycle
     - the new command enters its slot first, and the waiting one follows a
       cycle later
   * - both retire arbiters read one bank in one cycle
     - one read waits one cycle. Which one is free.
   * - a read and a write on one bank in one cycle
     - the read goes first, and the write waits in its write queue
   * - results from several ports for one bank
     - written one per cycle from their write queues, in a free order
   * - a result and the retire of its tag in one cycle
     - the retire needs the done state, so the result is a second one for
       that tag and is dropped as stale
   * - a result for a channel's next head in the cycle after a retire
     - the head becomes ready and the response follows in order
   * - a result that reaches its bank before its tag is issued
     - the bank checks it again for up to two cycles and writes it once
       the tag is issued
   * - a discard and a result on one tag
     - the tag is never issued, so the result is dropped and counted in
       ``STALE_RESULTS``
   * - reads of two addresses in flight at the ring node
     - the second is launched only once the result of the first has been
       sent, and each is answered on a retry after its own launch
   * - a channel in FLAG and the end of RESYNC on its port, or an enable-0
       write to it
     - the channel enters QUIET or DISABLED, and its ``resp_sent_total``
       restarts at zero
   * - a ``CHAN_CFG`` write with enable 1 to an enabled channel
     - rejected and counted in ``CFG_REJECTS``, the frame is marked done
   * - an enable-1 ``CHAN_CFG`` write, and a DISABLED channel that releases
       its last tag during the check, where that channel is the written one
       or its ring overlaps the new one
     - loaded, or rejected and counted. Which one is free.
   * - a ``CHAN_CFG`` write with enable 0 during an open burst of that
       channel
     - commands parsed before the write are committed or discarded with
       their burst, later ones are dropped
   * - a ring access while the core is in reset, or in the first ring cycles
       after it ends
     - the frame leaves not done and the master retries, until the node sees
       the core out of reset
   * - a core reset while a ring handshake is pending
     - the handshake is cancelled, a pending write may be lost, and the next
       frame is served normally
   * - a core reset during the check of an enable-1 ``CHAN_CFG`` write
     - the write is neither applied nor counted
   * - a ring reset during the check of an enable-1 ``CHAN_CFG`` write
     - the write is applied or rejected as checked and its frame is lost. A
       retry of an applied write is rejected and counted.
   * - an RX control word that echoes and reports one channel in FLAG
     - the channel becomes READY, the report's grant is not taken

Release 1.2
-----------

Releases 1.0 to 1.2 differ from release 1.3 in four rules.

* A tag is issued when its command is parsed, and a discard does not take it
  back, so a result for a tag of an open or discarded burst is taken. Where
  that tag is its channel's head, the channel can retire a response for a
  command that is not committed. A bank writes or drops a result without
  holding it.
* The ring node launches a read of another address also while it holds a
  read result, and the launch discards that result. Two reads in flight
  that the master retries in turn are then never answered, so on these
  releases keep at most one read in flight.
* ``res_ready`` rises one cycle after the end of a core reset, so a result
  offered in the first cycle after the reset is taken in the second.
* ``resp_sent_total`` restarts only on entry to READY. After a flag that
  ends at the end of a RESYNC or on an enable-0 write, the channel reports
  its old total, also in the first control word that shows the flag clear,
  until it next enters READY.

Release 1.1
-----------

Apart from the four rules of section Release 1.2, release 1.1 differs only on a
ring of one tag (``CHAN_CFG`` size 1), and release 1.0 has the same fault.
Such a ring answers a command twice and hands out its tag while the tag is
still in use, so a result can return for the wrong command. On releases 1.0
and 1.1 do not program a ring of one tag. Rings of two tags or more are not
affected.

Release 1.0
-----------

Release 1.0 has the one-tag ring fault of release 1.1 and the four rules of
section Release 1.2. Apart from those it differs only in its ``CHAN_CFG``
writes and has no ``CFG_REJECTS``, so a read of 0x45 returns 0. It does not
check rings against each other. An enable-1 write to a DISABLED channel with
no tag in use is loaded even where its ring overlaps the ring of a channel
that is enabled or holds tags, and results then return to the wrong channel.
Writes that are ignored are not counted, and an enable-1 write is acknowledged
like any other access, in 5 to 6 ring cycles.

Its own legality test is also wrong. The tag allocator sums base and size in
11 bits, although size is an 11-bit field, so an end of 2048 or more wraps
and can pass the test. To see it, disable channel 0, wait until
``CHAN_STATUS``\ [0] shows DISABLED with no tag in use, and write
``CHAN_CFG``\ [0] = 0x8401_03FF (enable 1, size 1025, base 1023). The end,
2048, wraps to 0, the ring is loaded, and channel 0 hands out tag 1023 for
every command, a tag that channel 15 owns as well. Base 1 with size 2047
loads a ring over tags 1 to 1023 in the same way. Release 1.1 rejects and
counts both writes.
