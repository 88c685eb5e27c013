Terrapin-LAR design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
it and worked only from the requirements and the plan. A second review took
the plan with its first fixes. Further faults were found while the
specification was written, and by the top-level testbench once the RTL ran.
Each row gives the failing case, its severity, the fix or the reason for
none, and the run that covers it with its result.

Unless a row says otherwise, a testbench run is named by its ``test=``
argument and was run with the seed listed in the testbench's run list, first
at commit 171c724 and again at commit 2f2e784, where the bench reads the
reference model's CRC vectors and checks the counters exactly. All eleven
runs pass at both commits in the two-state simulator, and in the sign-off
command's bench check of the whole run of runs/012. test=latency,
test=rx_reset, test=core_reset and test=ring also pass in the four-state
simulator at both commits. The unit testbench of the ring node and
the configuration registers (the ring unit testbench) passes at that commit
in the two-state simulator. The Murphi runs (``link``, ``link_deep``,
``retire``) are those of the model documentation (Reference model and
protocol models). Layout runs are named by their record in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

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
     - test=latency: pass, least slack 4,661 ps
   * - R2
     - One engine holding ``eng_ready`` low stopped the only queue, filled it
       in about 41 cycles and then the lane FIFO, losing RX words on every
       channel. A command without a tag blocked the port the same way.
     - serious
     - The tag allocator never waits and drops such a command. A per-port
       XOFF bit is raised at a queue threshold derived from the host's
       reaction time.
     - test=stall: pass, XOFF seen (2,209 and 1,850 words), no discard or
       drop while XOFF was obeyed. test=workload: no XOFF at full rate
   * - R3
     - Credits returned only at retire and grants were increments. Eight
       discarded bursts left a channel with 64 free tags and no credit, and
       a lost control word lost grants for eight channels.
     - serious
     - Running totals per channel in both directions, so the next good
       control word repairs any loss.
     - ``link``: no error. test=errors (faults, eight bad bursts, then full
       rate): pass
   * - R4
     - A one-cycle core reset reset the read pointer at once and the RX write
       pointer nanoseconds later. Stale entries were read again and an old
       burst with a good CRC ran twice.
     - serious
     - Two-sided flush. Each half is held while either side's reset or flush
       request stands and released only after seeing the other held.
     - test=rx_reset (twelve lane resets from one cycle long, host streaming)
       and test=core_reset (resets of one to six cycles): pass
   * - R5
     - After a core reset a reissued tag met a stale result from an engine
       that still held the old command.
     - serious
     - The engines are reset with ``core_rst_n`` and drop their work. The
       integration notes require it.
     - test=core_reset (reset during a result transfer, engines holding work,
       ``STALE_RESULTS`` checked): pass
   * - R6
     - After a ring resize or a core reset the host's credit counts were
       never restarted, so a shrunk ring was overrun and a grown one never
       credited. A channel could not be disabled at all.
     - serious
     - Per-channel credit-reset flag at every enable and after a core reset,
       with the host's echo. Disable at any time, resize only while disabled
       and drained.
     - test=ring (shrink to five tags, growth to 128, enable twice, every
       channel disabled under load) and test=core_reset: pass
   * - R7
     - The head-ready refresh read the new head's scoreboard entry in the
       cycle its result was written and overwrote the match, so the channel
       never retired again.
     - serious
     - Head ready after an advance is the done state OR a bank-write match in
       the read or refresh cycle, and the done write is never later than the
       match.
     - ``retire``: no error, and counterexamples without the bypass or with
       a late done write. test=retire (result spacing 0 to 15 cycles): pass
   * - R8
     - The NE quadrant had to hold about 15,000 flops while the NW arm sat at
       16 to 25%.
     - serious
     - Port B's command core and the scoreboard moved into the NW arm. The NE
       quadrant keeps the write queues and both bands.
     - runs/008 (``scripts/region_density.py``): cells and taps fill 47%
       of the NW arm, 49% of the NE quadrant and 37% of the SE arm.
       Closed
   * - R9
     - The 445 ps output delay counted from the clock pin left the engine
       outputs 4 to 73 ps short after a 350 ps insertion.
     - none
     - Not adopted. The budgets count from the mean clock arrival at the
       registers, so only a launch flop's offset counts.
     - sign-off run full008 and the whole run of runs/012: sdc, slack and
       clocks pass with these budgets. Closed
   * - R10
     - A hold-only exception on a crossing looks like a false path.
     - minor
     - Not adopted. ``set_max_delay`` bounds every crossing, and the
       hold-only companion is the prescribed form.
     - sign-off run full008 and the whole run of runs/012: constrained and
       exceptions pass. Closed
   * - R11
     - The whole ``core_clk`` trunk was on M7, which is vertical in the kit.
     - minor
     - East-west on M6, north-south on M7.
     - runs/012: trunk on M6 and M7, core_clk 239.0 to 308.8 ps at SS
       (skew 69.8 ps, limits 350 and 80 ps), and sign-off's clocks check
       passes. Closed
   * - R12
     - ``res_ready`` stayed high at the edge after ``core_rst_n`` asserted,
       so a result transferred into logic in reset.
     - minor
     - Every valid and ready output drops as soon as its domain's reset
       asserts.
     - test=core_reset (reset asserted during a result transfer): pass
   * - R13
     - A header announcing two key words, one key word and a control word with
       a good CRC committed a stale upper key half.
     - minor
     - Such a burst is discarded and counted, as is a control word between a
       header and its keys.
     - test=errors (short key): pass
   * - R14
     - A ring write during a core reset landed when the reset ended, and a
       second frame was lost while the first waited.
     - minor
     - While the core is in reset or a handshake is pending, frames pass on
       not done and the master retries. A core reset cancels the handshake.
     - test=core_reset (disable written during the reset, read just after):
       pass. Ring unit testbench (core reset cancels a pending read): pass

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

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
     - ``link``: counterexample without the rule. test=errors (bad opening
       word) and test=rx_reset (bad opening word after a flush): pass
   * - S2
     - After a discarded burst the host cannot tell which later commands were
       accepted, and it matches later results to the wrong commands.
     - serious
     - RESYNC. After a discard the port accepts no command, answers those
       already accepted, then restarts its channels with the credit-reset
       flag. The host resends every unanswered command.
     - ``link``: counterexample without RESYNC. test=errors, every response
       checked against its command: pass
   * - S3
     - Responses lost on the TX link are never received, so grants based on
       received responses leak until the channel stops.
     - serious
     - The block sends each channel's running total of responses sent, and
       the host grants against it.
     - ``link``: counterexample without the totals. test=tx_loss: pass
   * - S4
     - One corrupted control word carrying XOFF let the host keep sending,
       the command queue overflowed and a channel hung.
     - serious
     - A command that finds no free queue entry discards its whole burst. The
       XOFF margin includes one lost control word: peak 31 of 32.
     - ``link_deep``: counterexample without the discard. test=stall (XOFF
       words lost while every engine stalls): pass
   * - S5
     - An echo sent for an earlier credit-reset flag arrived after a core
       reset and was taken for the new flag.
     - serious
     - After a core reset or an enable the flag stays low for 512 cycles,
       longer than the longest link round trip (496 cycles).
     - ``link``: counterexample without the QUIET time. test=core_reset (two
       resets as the host echoes) and test=ring (echo in QUIET): pass
   * - S6
     - In a burst for engines 0, 0, 1 to 6 the second engine-0 command held
       the queue, and the commands for engines 1 to 6 missed the latency
       limit.
     - serious
     - The queue sends its oldest command whose engine slot is free.
     - test=latency (bursts with repeated engines): pass

Found in the specification
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The host sends a whole one-command burst while its RX lane is in
       reset. No burst is open at the flush, so nothing is discarded, and the
       host matches that channel's next response to the lost command.
     - serious
     - Every flush from an RX reset counts one discard and starts RESYNC,
       open burst or not. A core-reset flush counts none.
     - ``link``: counterexample without the rule. test=rx_reset: pass
   * - P2
     - A channel disabled with tags in use has its grant total cleared, so
       it either retires without grants or never drains.
     - serious
     - A disabled channel frees its tags as their results arrive and sends
       no response for them.
     - ``link``: counterexample without the drain. test=ring (disable with
       commands in flight, every channel disabled under load): pass
   * - P3
     - A ring of more than 127 tags gives a credit window that reads as
       negative in 8-bit arithmetic, and the channel hangs.
     - serious
     - The credit limit is never more than 127 above the last reported
       sent total.
     - test=ring (128-tag ring) and test=retire (every ring filled, windows
       checked exactly): pass
   * - P4
     - A ring reset that clears the ring side's request toggle after the core
       side saw it flip makes the core apply a second write with cleared
       data, which disables a channel.
     - serious
     - The handshake runs on levels. The core acts only on a request with
       its acknowledge down and holds the acknowledge until the request
       falls, so no launched write is applied twice.
     - test=ring (ring reset in mid-frame): pass. Ring unit testbench
       (ring reset with the request up, just after it rises and while the
       core still acknowledges): pass
   * - P5
     - On entry to READY the credit limit was recomputed only at the next
       report of the channel, up to 163 cycles later.
     - minor
     - On entry to READY the limit is refilled from the free tags, and the
       echoing word's totals for that channel are ignored.
     - every run's start-up, in which all 16 channels reach READY: pass
   * - P6
     - A limit of 0 outside READY gave a host whose sent count stood at 200
       a window of +56 in QUIET, and its commands were dropped.
     - minor
     - Outside READY the limit equals the last reported sent total, and 0
       in FLAG.
     - test=errors (port A restarted with response totals between 64 and
       191): pass
   * - P7
     - It was not said what became of a stored read result when another
       access was launched first.
     - minor
     - Any launched handshake discards a stored read result.
     - no run checks the discard alone

Found by the testbench
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - After a ring reset the node sent bytes 1 to 5 of a frame whose first
       byte it missed as a frame of their own, which a downstream node would
       act on.
     - serious
     - The node drops the rest of a frame whose first byte it missed
       (commit c373444).
     - test=ring: pass
   * - F2
     - In a four-state simulation the lane FIFO's flush handshake never left
       the unknown state, so no echo was taken and no channel left FLAG.
     - serious
     - Each FIFO acknowledge is cleared in its own side's reset (commit
       eb9d39d).
     - test=latency, test=rx_reset, test=core_reset and test=ring in the
       four-state simulator: pass
   * - F3
     - The first TX control word without a channel's flag reported the
       responses-sent total from before the restart. The host granted against
       it, the block's difference read as -95, and port B deadlocked.
     - serious
     - The flag is raised and dropped a cycle after the channel state, so
       that word carries the restarted total (commit e4f863d).
     - test=errors (restart with large response totals): pass
   * - F4
     - The first ring frame after a ring reset was lost, although the
       interface said it was served.
     - minor
     - The interface defines the end of a reset at the pins (second edge
       after the pin rises), and a frame before it is lost whole
       (commit b5dfe52).
     - test=ring (frame in the first cycle after the reset): pass
   * - F5
     - A drained disabled channel whose head pointed into a ring since given
       to another channel retired that channel's result, and the other
       channel hung.
     - serious
     - A disabled channel retires only while it still holds tags (commit
       c0baf05). The interface forbids a ring over a channel that holds tags.
     - test=ring (channel 6 grown over channel 7's tags): pass
   * - F6
     - In a four-state simulation the scoreboard's write masks were unknown
       for an idle port, and all 1,024 entries went unknown, so nothing
       retired.
     - serious
     - Each mask is built only for a valid write (commit d91ca00).
     - test=latency in the four-state simulator: pass

Found after the first full sign-off
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The equivalence failure test accepted a changed netlist that ended
       with no answer, so it never showed that the checker finds a change.
     - serious
     - The test inverts the output buffer of the first output driven from a
       flop that a reset input clears (``txa_valid``) and requires a
       difference with a trace. No answer, or an unchanged copy, fails it.
     - ``make equivalence-test`` on the placed netlist: difference at
       ``txa_valid`` after 126 s. With the copy left unchanged the test
       fails
   * - V2
     - Control mutant 95 (``rtl/lane_fifo.sv`` line 95, the write half's
       pointer-zero term stuck at 1) survives the testbench.
     - minor
     - None. The write half then acknowledges a flush in the cycle that
       zeroes its pointer. As a unit it differs at ``rd_valid`` in a trace
       that pulses the read-side reset while words are written. Read from
       the RTL, its only effect at the ports is a flush after a short core
       reset that ends one RX cycle earlier, which the interface leaves
       open. No simulation has shown that effect.
     - mutants check: 18 of 20 control mutants caught (at least 14).
       ``make equivalence-mutants``: unit different, whole design no answer
       after 540 s. Survivor. Release 1.1: the lane flush bench
       (``terrapin_lar_mutants_tb``, test=lane_flush) fails with it and
       passes without it
   * - V3
     - Control mutant 104 (``rtl/tag_allocator.sv`` line 158, the burst
       start loaded in every cycle) survives the testbench.
     - minor
     - None. As a unit with free inputs it differs at ``cmd_tag`` after a
       discarded burst, in a trace that accepts a command in the cycle of a
       close. The parser never does that, and a copy of the RTL that loads
       the burst channel in every cycle passes all eleven runs.
     - ``make equivalence-mutants``: unit different, whole design no answer
       after 539 s. Survivor. Release 1.1: the mutant that the command draws loads
       only ``open_chan_q``, which the parser holds through a burst, so no
       output changes. The equivalence checker gives no answer on the parser
       with the allocator (``make equivalence-parser-allocator``, 1,273 s),
       and a k-induction proof of depth 4 in SymbiYosys shows the equality
       at every discard. It stays a survivor of the release 1.0 bench
   * - V4
     - The reference model's CRC vectors were generated but never read, so
       a bench CRC that drifted from the model would still pass.
     - minor
     - Every run checks its CRC-24 against all 40 vectors and fails on a
       disagreement.
     - every run at 2f2e784: 40 vectors, none disagree. A copy with one
       digit changed fails test=latency
   * - V5
     - Counters after single faults were checked as lower bounds, and
       ``DROPS`` after faults under traffic was never read.
     - minor
     - The bench counts every discard and drop from its own stream and holds
       each counter to the interface's exact value after each fault. Drops
       after a lane flush are printed only, because the interface does not
       say when a flush ends.
     - test=errors, test=stall, test=rx_reset and test=core_reset: pass. A
       copy that does not count drops in RESYNC fails test=errors and
       test=stall
   * - V6
     - The XOFF clear at the TX pins was held to the bench's own allowance of
       10 core cycles.
     - minor
     - It is held to 1 + 8 core cycles, from the framer path of the XOFF
       derivation.
     - test=stall: 3 cycles on both ports. A copy that holds XOFF 7 cycles
       longer fails
   * - V7
     - The latency table's total (2 RX + 6 core) counted the capture edge and
       the first synchronizer stage twice.
     - minor
     - The table counts from the capture edge: 1 RX + 5 core, with 1 RX + 4
       core to spare. The bench holds every command to 5 core cycles after
       the FIFO write.
     - test=latency: least slack 4,661 ps in both simulators. A copy without
       the same-cycle commit fails
   * - V8
     - The link model differed from the RTL in three points: it restarted
       the responses-sent total at FLAG, counted a discard for a bad idle
       control word, and took the echoing word's report.
     - minor
     - The model follows the RTL in all three, and its host ignores a
       flagged channel's totals.
     - ``link``: no error, 9,122,757 states. ``link_deep``: no error.
       ``link_no_flagged_total_skip``: counterexample, as every other
       rule removed
   * - V9
     - The run column of R8 to R11 still named early runs as open.
     - minor
     - Each row names the run that decides it.
     - this table

Release 1.1 review
------------------

The plan's section on release 1.1 (ring checks by functional ECO) was
reviewed by one reviewer who had no part in it and worked from the
requirements, the plan and the released design. The fault of E1 is in
release 1.0 itself (the Terrapin-LAR release notes, section Release 1.0,
list it). Runs named here are those of runs/013, on the release 1.1 sources
that ``make eco-sources`` builds.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The allocator adds base and size in 11 bits, but size is an 11-bit
       field. After disabling and draining channel 0, ``CHAN_CFG[0]`` =
       0x8401_03FF (base 1,023, size 1,025) gives an end of 2,048, which
       wraps to 0, passes "at most 1,024" and is loaded. Base 1 with size
       2,047 loads a ring over tags 1 to 1,023. Channel 0 then hands out tag
       1,023 for every command and shares it with channel 15. Release 1.0
       has this fault, and the plan's 11-bit compares repeated it.
     - serious
     - Size must be 1 to 1,024 and the end is computed in 12 bits, in the
       check and in the allocator. Both writes are rejected and counted.
     - test=ring_check: pass. On the release 1.0 RTL it fails at the
       first write (``make eco1-frozen-bench``). Ring unit testbench: both
       writes rejected, and 508 errors on the release 1.0 RTL
   * - E2
     - Repair on the touched nets adds or resizes cells, and detailed
       placement at 52.8% pushes an abutting release cell aside. The frozen
       placement item and the goal of no cells moved then fail.
     - serious
     - Every release cell is fixed before the new cells are placed, and
       repair holds every release cell, so it can only add and size new
       cells. The ECO stage fails if any release cell moved.
     - ECO sign-off of runs/013: frozen placement passes with the 273
       removed cells listed, and no cell moved
   * - E3
     - About 23 new clock pins (about 12 fF) on one leaf delay every sink of
       that leaf by 4 to 11 ps, against 10.2 ps of core_clk skew margin.
     - minor
     - The leaf is the one beside the configuration registers whose sinks
       arrive earliest, so that 12 ps more cannot pass the tree's latest
       sink, and the whole tree is timed again.
     - Own clock check on the ECO layout: core_clk skew 69.3 ps at SS
       (69.8 ps before), insertion 308.9 ps
   * - E4
     - The longest scan chain holds 1,965 of 2,000 flops, and an odd number
       of new flops flips a chain's inversion.
     - minor
     - The 23 new flops go into the chain of the configuration register
       nearest to them, and the shift simulation follows each chain's
       inversion from the netlist.
     - Own scan shift check on the ECO layout: all 20 chains shift, the
       longest holds 1,988 flops
   * - E5
     - A write applied just before a ring reset loses its frame, so the
       master's retry is rejected and counted. A tag released during the
       check can give either outcome. The handshake of an enable-1 write
       grows by one to two ring cycles.
     - minor
     - The interface says to confirm a write by reading it back, marks the
       drain race's outcome as free, restates the handshake and first-retry
       timing, and gives the bound (19 core cycles of check against the
       handshake return and the 60 ns frame after a ring reset).
     - test=ring_check (a ring reset during the check, then the retry
       rejected and counted, and the drain race released at eight times):
       pass. Ring unit testbench (drain at every step of the walk): pass
   * - E6
     - The area estimate omitted the in-use bits, the other ring's end
       adder and the counter, and 100 um\ :sup:`2` is about 450 cells, not
       500.
     - minor
     - Recomputed in the specification (section Size of the ECO) for the
       walk through the read path: about 36 um\ :sup:`2` after growth,
       inside 104 um\ :sup:`2` of headroom.
     - Own cell check on the ECO layout: 52.9% of the L, from 52.8%
   * - E7
     - The detailed router reroutes untouched nets beside an ECO, which a
       tight nets-rerouted goal would fail.
     - minor
     - The goal is twice the specification's estimate, which counts the
       router's neighbours.
     - ECO sign-off of runs/014: the nets_rerouted goal, 1,541 of at most
       3,000 (the configuration of runs/013 still held a stale 11,200)

The testbench of release 1.1 found two more faults, present in both releases:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F7
     - A ring of one tag (size 1, which ``CHAN_CFG`` allows) answers a
       command twice and hands out its tag while the tag is still in use,
       so a result returns for the wrong command. Rings of two and three
       tags pass. Seen by changing the ring test's ``reconfigure(3, 193, 5)``
       to size 1, on both releases.
     - serious
     - Release 1.2 masks each port's ``refresh_done`` when the refresh tag
       equals the retired tag, which is true only on a ring of one tag (the
       specification, section Release 1.2). On releases 1.0 and 1.1 software
       must not program a ring of one tag.
     - Closed in release 1.2. The one-tag phase of test=ring (rings of one,
       two and three tags on all 16 channels) fails on release 1.1 (``make
       eco2-frozen-bench``: command 6736 answered twice) and passes on
       release 1.2, and its 513-tag wrap catches the third mask mutant
       (``make eco2-mask-mutants``). The retire pipeline's Murphi model at
       ``RING`` = 1 finds the double retire without the mask and passes with
       it (runs/016)
   * - F8
     - The interface allowed a ``credit_limit`` of 0 only in the first TX
       control word that shows a channel's credit-reset flag clear. The
       block also reports 0 in the next control word, because the framer
       takes the limit a cycle before the flag, so a host waiting for credit
       sends one core cycle later than the interface said.
     - minor
     - The interface (section Channel states) and the integration notes now
       allow 0 in that word and the next. The block is unchanged. The path
       is the same in release 1.0, which was read from the RTL patch and not
       run.
     - Refill check of the release 1.1 bench: at a bound of one word it
       failed ten times in five runs, each report exactly one word after the
       clearing word; at the corrected bound it passes (runs/015)

Release 1.2 review
------------------

The plan's section on release 1.2 (one-tag rings by functional ECO) was
reviewed by one reviewer who had no part in it and worked from the
requirements, the plan, the earlier findings and the released design. The
reviewer found the fix itself sound in the RTL. The mask stops the second
grant on a ring of one tag, the compare is false on every larger ring, also
after a head initialization or a size change, and the result for a reissued
tag is matched well after the masked cycle. The runs below are those of
runs/016.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The release 1.1 stage takes every patch in ``eco/``, so release 1.2's
       patches would enter the build of release 1.1 and change its layout,
       with no hash to catch it, since only release 1.0's DEF hash was
       recorded. Reused as it is, the stage names new cells and nets
       ``eco1_cell_N`` and ``eco1_net_N`` from zero, which release 1.1's
       database already holds, so the first new cell cannot be created.
       With no new register the scan stitch divides by zero, and the frozen
       table's writer refuses a list without new registers and always starts
       from release 1.0's DEF.
     - serious
     - Each release lists its patches in order, release 1.2's in a folder of
       their own. The stage takes the release as a parameter (base database,
       patch set, name prefix, frozen start and reason) and skips the
       clock-leaf and scan steps when no register is added. Release 1.1's
       DEF hash is recorded, and release 1.1 must rebuild to it before
       release 1.2's stage runs.
     - ``make signoff`` in a clean clone: the DEF hashes of releases 1.0 and
       1.1 match, and the frozen table of ``terrapin_lar_eco2`` starts from
       release 1.1's DEF
   * - G2
     - The mask changes the next state of all 16 ``head_ready`` registers.
       The patch plan replaces a net only where a released net has the same
       inputs, which the masked refresh has not, so it would copy the 16
       ``head_ready`` cones, in which every new gate also takes the grant.
       The one-cycle retire loop (``head_ready``, ``eligible``, grant,
       ``head_ready``) would then end in new, newly routed cells that repair
       can only size, where release 1.1's copied cones missed setup by
       147.5 ps before repair. The area estimate left these copies out, so a
       goal on cells added at twice it would fail.
     - serious
     - The patch replaces each port's ``refresh_done`` net by the masked net,
       so the released gates at the ``head_ready`` D pins stay. The
       specification gives the setup slack at those pins and on the refresh
       path before the ECO, and the goals come from the patch plan's report.
     - runs/016: the slack at the ``head_ready`` D pins and on the refresh
       path before and after the ECO. Sign-off slack and goals of
       ``terrapin_lar_eco2``
   * - G3
     - The bench already has twelve runs, the sign-off command's limit, so a
       run of its own for rings of one, two and three tags would fail the
       design check, as fourteen runs did in release 1.1 (runs/014).
     - minor
     - The rings run as a phase of test=ring.
     - Sign-off design and bench checks of ``terrapin_lar_eco2``
   * - G4
     - ``retire`` reads the new head's done state in the grant cycle and
       frees the tag in that same cycle, while the RTL refreshes in G + 1 and
       clears the done bit at the end of G + 2. With one tag the model fails
       only through its statement order, and with two tags it has two cycles
       of margin that the RTL lacks, so its pass says nothing of the RTL's
       timing.
     - minor
     - The model takes the RTL's refresh and free timing and runs with rings
       of one, two and three tags. It must find the double retire on the
       release 1.1 pipeline and pass on release 1.2's.
     - ``make model`` on both pipelines

Faults at the ports of release 1.2
----------------------------------

Four faults were found at the ports of release 1.2, in RTL that releases 1.0
and 1.1 share. Release 1.3 mends them (the specification, section Release
1.3). The bench already holds the sign-off command's limit of twelve runs, so
each test is a phase of an existing run. ``make eco3-frozen-bench`` runs the
phases on release 1.2 and requires each one to fail there.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A channel in FLAG leaves it for QUIET when RESYNC on its port ends, or
       for DISABLED on an enable-0 ``CHAN_CFG`` write. The first TX control
       word that shows its flag clear reports the old ``resp_sent_total``,
       not 0, because the framer and the retire arbiter restart their totals
       only on the restart pulse, which fires only on entry to READY. F3 is
       the same word after an echo.
     - minor
     - The restart pulse fires on every exit from FLAG. Entry to READY comes
       only from FLAG, so it is unchanged, and the channel holds no tag in
       FLAG.
     - Closed in release 1.3 (runs/018). A phase that ends one flag with a
       RESYNC and
       another with an enable-0 write and requires 0 in the first control
       word with each flag clear
   * - H2
     - A result offered in the first cycle after a core reset is not taken,
       because ``res_ready`` is still low. The result crossbar's ``ready_q``
       is cleared by the reset and loaded only at the edge after it ends.
     - minor
     - ``ready_q`` resets to all ones, and ``rst_n`` still holds
       ``res_ready`` low during the reset.
     - Closed in release 1.3 (runs/018). A phase that offers a result in
       the first
       cycle after a core reset and requires it taken in that cycle
   * - H3
     - A result for a tag of an open burst, or of a discarded one, is taken,
       because the allocator issues each tag to the scoreboard at parse and
       a discard frees the tags in the allocator only. Where the tag is its
       channel's head, the head becomes ready and the channel can retire a
       response for a command that is not committed.
     - serious
     - A tag is issued when its command is loaded into its engine's output
       register, which follows the commit. Two lanes of four engines send
       the waiting tags in turn, at most six cycles after the load. While
       tags are in flight, a bank checks a result whose tag is not yet
       issued again in each of the next two cycles. A check of bank writes
       against the open bursts and a list of open tags do not fit the
       69 um\ :sup:`2` left in the layout.
     - Closed in release 1.3 (runs/018). A phase that returns results for
       tags of an
       open burst and of a discarded burst and requires each dropped,
       counted in ``STALE_RESULTS`` and never answered, and a phase in which
       the engines answer in the cycle they take a command, so that results
       reach their banks before their tags are issued, and requires every
       command answered with its own result and none counted stale
   * - H4
     - The ring master keeps reads of two addresses in flight and retries
       each in turn. Every retry launches its own read, which discards the
       other's stored result (the rule of P7), so neither is ever answered.
     - serious
     - A read of another address is not launched while a read result is
       stored and not yet sent. Writes launch as before and discard it.
     - Closed in release 1.3 (runs/018). A phase that keeps reads of two
       addresses in
       flight, retries them in turn and requires both answered with their
       registers' values

Open points
-----------

The block synthesizes to 94,177 cells at commit 95bbefd against about 48,000
planned (see the Terrapin-LAR specification, section Size). Control mutants
95 and 104 survive the release 1.0 bench (V2, V3). In release 1.1 the lane
flush bench kills 95, and 104 rests on an induction proof, since the
equivalence checker gives no answer. The release 1.1 reference model follows
the RTL in the three points of V8. A ring of one tag is faulty in releases 1.0
and 1.1 (F7). Release 1.2 masks the refresh that causes it, and its tests
fail on release 1.1 and pass on release 1.2 (runs/016). Releases 1.0 to 1.2
have the four faults of H1 to H4, which release 1.3 mends. Two review draws
of mutants on release 1.1 (runs/014 and runs/015) left survivors in logic
that release 1.1 does not change. Phases
added to the bench kill eight of them, and the refill check added for one of
them found F8. Four stay: one has no rule of the specification to check, and
three are reasoned unobservable without a proof. In the XOFF derivation the
words already sent still take 2 RX + 5 core cycles to reach the queue, one
RX cycle more than the corrected latency count, which leaves the threshold on
the safe side.
