Terrapin-LAR design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
it and worked only from the requirements and the plan. A second review took
the plan with its first fixes. Each finding below gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers
it. A third group lists faults found while the specification was written.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Commands left one per cycle after the commit, so in a burst of eight
       to eight engines command *k* arrived at 2 RX + (7 + *k*) core cycles
       and commands 2 to 7 missed the latency limit.
     - serious
     - Commands take their tag and move into their engine slot as they are
       parsed. The closing control word sets the committed bits or discards.
       Every command to a free slot arrives at 2 RX + 6 core.
     - latency run, ``bench_dispatch_latency_slack_ps``
   * - R2
     - One engine holding ``eng_ready`` low stopped the only queue, filled it
       in about 41 cycles and then the lane FIFO, losing RX words on every
       channel. A command without a tag blocked the port the same way.
     - serious
     - The tag allocator never waits and drops such a command. A per-port
       XOFF bit is raised at a queue threshold derived from the host's
       reaction time, and the full-rate workload never raises it.
     - engine-stall run, in which no RX word is lost, XOFF is seen and the
       queue never overflows
   * - R3
     - Credits returned only at retire and grants were increments. Eight
       discarded bursts left a channel with 64 free tags and no credit, and
       a lost control word lost grants for eight channels.
     - serious
     - Running totals per channel in both directions, so the next good
       control word repairs any loss.
     - message model with lost words and discards, CRC-error run followed
       by full-rate traffic
   * - R4
     - A one-cycle core reset reset the read pointer at once and the RX write
       pointer nanoseconds later. Stale entries were read again and an old
       burst with a good CRC ran twice.
     - serious
     - Two-sided flush. Each half is held while either side's reset or flush
       request stands and released only after seeing the other held.
     - reset runs with a command in the first cycle after each reset
   * - R5
     - After a core reset a reissued tag met a stale result from an engine
       that still held the old command.
     - serious
     - The engines are reset with ``core_rst_n`` and drop their work. The
       integration notes require it.
     - core-reset run with engines holding work
   * - R6
     - After a ring resize or a core reset the host's credit counts were
       never restarted, so a shrunk ring was overrun and a grown one never
       credited. A channel could not be disabled at all.
     - serious
     - Per-channel credit-reset flag at every enable and after a core reset,
       with the host's echo. Disable at any time, resize only while disabled
       and drained.
     - ring reconfiguration run under traffic, core-reset run
   * - R7
     - The head-ready refresh read the new head's scoreboard entry in the
       cycle its result was written and overwrote the match, so the channel
       never retired again.
     - serious
     - Head ready after an advance is the done state OR a bank-write match in
       the read or refresh cycle, and the done write is never later than the
       match.
     - retire-pipeline model, directed test with the next head's result one
       cycle after a retire
   * - R8
     - The NE quadrant had to hold about 15,000 flops while the NW arm sat at
       16 to 25%.
     - serious
     - Port B's command core and the scoreboard moved into the NW arm. The NE
       quadrant keeps the write queues and both bands at about 55%.
     - first placement, region utilization in the run records
   * - R9
     - The 445 ps output delay counted from the clock pin left the engine
       outputs 4 to 73 ps short after a 350 ps insertion.
     - none
     - Not adopted. The budgets count from the mean clock arrival at the
       registers, so only a launch flop's offset counts.
     - sign-off SDC and slack on the first routed layout
   * - R10
     - A hold-only exception on a crossing looks like a false path.
     - minor
     - Not adopted. ``set_max_delay`` bounds every crossing, and the
       hold-only companion is the prescribed form.
     - sign-off constraint and exception checks
   * - R11
     - The whole ``core_clk`` trunk was on M7, which is vertical in the kit.
     - minor
     - East-west on M6, north-south on M7.
     - clock-tree run record
   * - R12
     - ``res_ready`` stayed high at the edge after ``core_rst_n`` asserted,
       so a result transferred into logic in reset.
     - minor
     - Every valid and ready output drops as soon as its domain's reset
       asserts.
     - reset runs with a reset asserted during a transfer
   * - R13
     - A header announcing two key words, one key word and a control word with
       a good CRC committed a stale upper key half.
     - minor
     - Such a burst is discarded and counted, as is a control word between a
       header and its keys.
     - error run with malformed bursts
   * - R14
     - A ring write during a core reset landed when the reset ended, and a
       second frame was lost while the first waited.
     - minor
     - While the core is in reset or a handshake is pending, frames pass on
       not done and the master retries. A core reset cancels the handshake.
     - ring access during a core reset in the reset runs

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A control word with a bad CRC opens a burst. The closing word passes,
       so the burst is committed on a channel read from a corrupted field.
     - serious
     - A control word that fails its CRC also dooms the burst it opens. After
       a flush no burst is accepted until a control word passes its CRC.
       This closes the case, because the opening word's fields are never
       trusted.
     - error run with corrupted opening words, message model
   * - S2
     - After a discarded burst the host cannot tell which later commands were
       accepted, and since a response carries no command identity it matches
       later results to the wrong commands.
     - serious
     - RESYNC. After a discard the port accepts no command, answers those
       already accepted, then restarts its channels with the credit-reset
       flag. The host resends every unanswered command. This closes the case,
       because the accepted commands are always a prefix of those sent on
       each channel.
     - CRC-error run checking every response against its command, message
       model
   * - S3
     - Responses lost on the TX link are never received, so grants based on
       received responses leak until the channel stops.
     - serious
     - The block sends each channel's running total of responses sent, in the
       rotating fields and in the control word that opens each TX burst. The
       host grants against it and learns which responses it lost.
     - TX-corruption run at full rate, message model
   * - S4
     - One corrupted control word carrying XOFF let the host keep sending,
       the command queue overflowed and a channel hung.
     - serious
     - A command that finds the queue full discards its whole burst and
       rewinds the tags. The XOFF margin includes one lost control word:
       peak occupancy 31 of 32.
     - engine-stall run with a corrupted XOFF word
   * - S5
     - An echo sent for an earlier credit-reset flag arrived after a core
       reset and was taken for the new flag, so the totals restarted at
       different points.
     - serious
     - After a core reset or an enable the flag stays low for 512 cycles,
       with echoes, commands and grants ignored, which is longer than the
       longest link round trip (496 cycles). Then the flag rises and its echo
       is awaited.
     - core-reset run during FLAG, message model
   * - S6
     - In a burst for engines 0, 0, 1 to 6 the second engine-0 command held
       the queue, and the commands for engines 1 to 6 missed the latency
       limit.
     - serious
     - The queue sends its oldest command whose engine slot is free.
     - latency run with bursts of repeated engines

Found in the specification
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The host sends a whole one-command burst while its RX lane is in
       reset. No burst is open at the flush, so nothing is discarded, and the
       host matches that channel's next response to the lost command.
     - serious
     - An RX reset always puts its port into RESYNC and counts a discard.
     - RX reset run between bursts, message model
   * - F2
     - A channel disabled with tags in use has its grant total cleared, so
       it either retires without grants or never drains and can never be
       enabled again.
     - serious
     - A disabled channel frees its tags as their results arrive and sends
       no response for them, so it drains without grants.
     - ring reconfiguration run, message model
   * - F3
     - A ring of more than 127 tags gives a credit window that reads as
       negative in 8-bit arithmetic, and the channel hangs.
     - serious
     - The credit limit is never more than 127 above the last reported
       sent total.
     - ring reconfiguration run with a 256-tag ring
   * - F4
     - A ring reset that clears the ring side's request toggle after the core
       side saw it flip makes the core apply a second write with cleared
       data, which disables a channel.
     - serious
     - The core side ignores the request while the ring reset stands and
       realigns when it ends. No launched write is applied twice.
     - ring-reset run during a write
