Terrapin-LAR release notes
==========================

Terrapin-LAR was built once from its RTL as release 1.0. Each later release
is a functional ECO on the routed database of the release before it. The
frozen sources of release 1.0 stay as they are, each release's changes are
patches in ``eco/`` that make applies to a copy, and each release has a
sign-off configuration of its own with the same limits.

.. list-table::
   :header-rows: 1
   :widths: 10 14 42 34

   * - Release
     - Commit
     - Change
     - Sign-off
   * - 1.0
     - 17823d9
     - the design
     - SIGNOFF PASS at ``terrapin_lar`` (runs/012)
   * - 1.1
     - b784992
     - ring size and overlap checks of ``CHAN_CFG``, ``CFG_REJECTS``
     - SIGNOFF PASS at ``terrapin_lar_eco1`` (runs/014, runs/015)
   * - 1.2
     - 5ef76be
     - rings of one tag (review table, F7)
     - SIGNOFF PASS at ``terrapin_lar_eco2`` (runs/016)
   * - 1.3
     - c472fdd
     - four faults at the ports (review table, H1 to H4)
     - SIGNOFF PASS at ``terrapin_lar_eco3`` (runs/018)

Release 1.0
-----------

Release 1.0 is commit 17823d9. Its figures come from the release run of
runs/012: ``make signoff`` in a clean checkout of that commit with an empty
``build/``, which rebuilt every stage to GDS, ran the sign-off command with
``--record`` (SIGNOFF PASS, empty pending list) and then the project's own
checks. A first clean run at cfff0ee built the same layout, byte for byte,
and failed only the record check, on a pending row that it no longer needed.

Release 1.0 measured the same as release 1.1 in every target but these:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.0 (runs/012)
     - Release 1.1 (runs/014)
   * - ``core_clk`` insertion and skew, SS
     - 308.8 and 69.8 ps
     - 308.9 and 69.3 ps
   * - Port registers from the mean clock arrival, SS
     - 33.5 ps
     - 33.4 ps
   * - Clock pin slew at TT
     - 35.4 ps
     - 46.9 ps
   * - Utilization of the L
     - 52.8% (26,600 um\ :sup:`2`)
     - 52.9% (26,630 um\ :sup:`2`)
   * - Cells
     - 93,928 logic cells (94,114 synthesized), 111,485 placed
     - 94,215 logic cells (94,401 synthesized), 111,774 placed
   * - Lines and branches covered
     - 99.7% and 99.4%
     - 99.8% and 99.7%
   * - Control mutants caught
     - 18 of 20
     - 20 of 20

To rebuild release 1.0, take a clean checkout of 17823d9 with ``build/``
empty and run::

    make signoff                   # every stage to GDS, sign-off, own checks
    make handoff                   # the views of that layout, with their checks
    make check-lanes LANE_RUN=012  # the per-lane skew report

``make final`` writes the GDS and the netlist, and the Terrapin-LAR hand-off
views describe the rest. Release 1.0's sources are frozen, so later
checkouts rebuild the same layout, and the ECO stages check its DEF against
the hash of the release run.

Release 1.0 leaves ring overlap to software, so a ring that overlaps that of
another channel is loaded and results then return to the wrong channel. Its
own legality test is also wrong. The tag allocator sums base and size in 11
bits, although size is an 11-bit field. Disable channel 0, wait until
``CHAN_STATUS[0]`` shows DISABLED with no tag in use, and write
``CHAN_CFG[0]`` = 0x8401_03FF (enable 1, size 1,025, base 1,023). The end,
2,048, wraps to 0 and passes "at most 1,024". The ring is loaded, and
channel 0 then hands out tag 1,023 for every command, a tag that channel 15
owns as well. Base 1 with size 2,047 loads a ring over tags 1 to 1,023 in
the same way. The reference model rejects both writes, and no test of
release 1.0 writes a size over 1,024. Release 1.1 rejects and counts such
writes. Release 1.0 also has the one-tag ring fault of release 1.1 (section
Release 1.2).

Control mutants 95 and 104 survive the release 1.0 bench, which meets the
bar with 18 of 20. Each differs as a unit, and the equivalence checker gives
no answer on the whole design (review table, V2 and V3). The release 1.0
reference model also differs from the RTL in the three points of V8, which
the Murphi model follows as the RTL does. Release 1.1's lane flush bench
kills mutant 95, and its reference model follows the RTL.

Release 1.1
-----------

Release 1.1 adds the ring size and overlap checks of ``CHAN_CFG`` and the
read-only register ``CFG_REJECTS`` (0x45), and widens the tag allocator's
end sum to 12 bits. An enable-1 write is loaded only on a drained, disabled
channel, with a size of 1 to 1,024, an end of at most 1,024 and no tag
shared with any channel that is enabled or holds tags. Every other enable-1
write is ignored and counted, and its handshake is 18 core cycles longer
(the interface, section Ring configuration).

``make eco1`` synthesizes the patched RTL, plans the patch of the routed
netlist of release 1.0, applies it with every release cell fixed, routes and
repairs the new cells only, and writes the final layout to
``build/eco1/final``. The configuration ``signoff/terrapin_lar_eco1.toml``
signs it off with a frozen table against the release 1.0 layout and goals on
the ECO's size. The sign-off command proves the layout equal to the ECO's
synthesized netlist, which is release 1.0's synthesized netlist with the
same change (``make eco1-netlist``). Release 1.1 first named the netlist
that synthesis writes from the patched sources, whose rebuilt parser CRC
trees left 35 registers undecided (runs/013). That was the project's choice
of netlist, not a fault of the command (runs/014).

Release 1.1 is commit b784992. ``make signoff`` in a fresh clone of it with
``build/`` empty rebuilt release 1.0 and the ECO to GDS, ran the sign-off
command with ``--record`` on ``terrapin_lar_eco1`` (SIGNOFF PASS, 29 checks)
and on ``terrapin_lar`` (SIGNOFF PASS, 28 checks), then the project's own
checks on both layouts and the equivalence proofs of the ECO's netlists
(runs/014). The ECO's layout is that of runs/013, byte for byte. In a fresh
clone of d3120c2 the two configurations ran side by side and both passed
again with the same figures, on the same layouts (runs/015). The ECO's own
goals and frozen table came out as follows:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Goal
     - Limit
     - Release 1.1 (runs/014)
   * - Cells added, moved, nets rerouted
     - at most 1,120, none, 3,000
     - 554, 0, 1,541
   * - Release layout kept
     - ports, pins, outline, placement and clock tree of release 1.0
     - kept, 273 dead cells removed and 23 clock sinks added

Later commits add phases to the testbench, the records and refactors whose
outputs were checked to be the same, and change no layout. A review of the
bench against two further draws of mutants (runs/014 and runs/015) added a
deep-queue phase to ``test=stall``, a phase that puts each engine last to
``test=latency``, two fault steps and a burst in RESYNC to ``test=errors``,
a restart whose first echo fails its CRC to ``test=ring``, and a check of
the refilled credit limit after each restart. They kill seven of the draws'
survivors. The refill check found that the interface promised the refilled
limit one control word earlier than the block gives it, in both releases.
The lag delays a host's first command on the channel by one core cycle, so
the interface was corrected and the block is unchanged (review table, F8).
The whole ECO configuration passed again on the bench of 2220492 (SIGNOFF
PASS, 30 checks, runs/015). The last bench change (234ac1c) makes two waits
of the new phases fail on a time-out. The bench, coverage, mutant and
gate-level checks passed on it in a partial run, and the whole configuration
was not run again.

Release 1.1 has the fault that release 1.2 mends (section Release 1.2).
Its patched ``tb/bench.json`` lists eleven of its twelve runs, without
``test=ring_check``, so ``tb/run.sh`` in its patched sources skips that run;
the sign-off configuration lists all twelve, so its sign-off runs covered
it. Release 1.1's patches stay as they were signed off, and release 1.2's
``bench.patch`` adds the missing run.

To rebuild release 1.1, take a clean checkout of b784992 with ``build/``
empty and run::

    make eco1          # release 1.0 to GDS if needed, then the ECO to GDS
    make handoff-eco1  # the release 1.1 views, with their checks

Later checkouts rebuild the same release 1.1 layout, byte for byte, through
the generalized ECO stage of release 1.2, and check it against
``eco/release-1.1.def.sha256``.

Release 1.2
-----------

A ring of one tag (``CHAN_CFG`` size 1, which every release allows) answers
each command twice and hands out its tag while the tag is still in use, so a
result returns for the wrong command (review table, F7). Rings of two and
three tags pass. The release 1.1 testbench found it, with the ring test's
``reconfigure(3, 193, 5)`` changed to size 1, on releases 1.0 and 1.1.

The cause lies in the retire arbiter. After a grant the refresh loads the
channel's head-ready bit from the scoreboard's done bit of the next head,
and the done bit of the retired tag is cleared only at the end of the cycle
after that read. On a ring of one tag the next head is the retired tag, so
its done bit is still set and the same tag retires again. Release 1.2 masks
the refresh with the compare of the two tags, so that each port's head-ready
bits take ``refresh_done && (refresh_tag != retire_tag)`` in place of
``refresh_done``. The compare is false on every larger ring. Size 1 stays
legal, and from release 1.2 every ring of 1 to 1,024 tags behaves alike.

Release 1.2 is a functional ECO on the routed database of release 1.1, built
as release 1.1 was on release 1.0. The RTL change is a patch in
``eco/release-1.2/``. The ECO replaces each port's ``refresh_done`` net by
the masked net and adds no register, so the released gates at the
``head_ready`` registers and the one-cycle retire loop stay as they are. The
Terrapin-LAR specification, section Release 1.2, gives the cycles of the
fault, the method and the size, and runs/016 records the ECO run and the
slack at the ``head_ready`` registers and on the refresh path before and
after.

``make eco2`` builds release 1.2 from release 1.1's final layout, after
checking it against ``eco/release-1.1.def.sha256``. The release 1.1 stage was
generalized for it, and release 1.1 rebuilds through the new stage to its
recorded DEF, byte for byte. The release 1.2 configuration is
``signoff/terrapin_lar_eco2.toml``, with a frozen table against release 1.1's
DEF and goals on the ECO's size:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Goal
     - Limit
     - Release 1.2 (runs/016)
   * - Cells added, moved, nets rerouted
     - at most 92, none, 248
     - 46, 0, 96
   * - Release layout kept
     - ports, pins, outline, placement and clock tree of release 1.1
     - kept, no cell removed and no clock sink added

Release 1.2 is commit 5ef76be. ``make signoff`` in a clean clone of it
with ``build/`` empty rebuilt releases 1.0, 1.1 and 1.2 to GDS, each DEF
equal to its recorded hash (release 1.2's ``8ae4c685...``, that of the
working checkout), ran the sign-off command with ``--record`` on
``terrapin_lar_eco2`` (SIGNOFF PASS, 29 checks, empty pending list), then
the project's own checks on its layout, the three mutants of the mask and
the equivalence proofs of its final and synthesized netlists (runs/016). Its
bench holds every run and phase of release 1.1's, the time-out waits of
234ac1c among them, so this is the first whole sign-off run over that bench
change. The release 1.2 configuration was run alone: the configurations of
releases 1.0 and 1.1 were not run again on their rebuilt layouts, which are
those of their own release runs byte for byte.

Release 1.2 measured the same as release 1.1 in every timing, clock, IR
drop, lane and bench figure of the README's table. Its cells cover 20,816.8
um\ :sup:`2` at sign-off, against 20,811.1 (the utilization of the L is
52.9% in both), and its power is 84.53 mW, against 84.52. Its bench's ``test=ring`` runs 133,551 cycles, against 29,355,
and its draw of mutants left control mutant 104 as a survivor (19 of 20,
against 20 of 20 for release 1.1), as it did in release 1.0.

To rebuild release 1.2 from a clean checkout, run ``make eco2``, which builds
releases 1.0 and 1.1 first.

Release 1.3
-----------

Release 1.3 mends four faults that releases 1.0 to 1.2 show at their ports
(review table, H1 to H4). The RTL concerned is the same in all three
releases.

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - Case
     - Releases 1.0 to 1.2
     - Release 1.3
   * - a channel's flag ends at the end of a RESYNC or on an enable-0 write
     - the first TX control word with the flag clear reports the old
       ``resp_sent_total``
     - it reports 0, because the totals restart on every exit from FLAG
   * - the first cycle after a core reset
     - ``res_ready`` is low
     - ``res_ready`` is high, because the result crossbar's ready register
       resets to ones
   * - a result for a tag of an open or discarded burst
     - taken, and the channel can retire a response for a command that is
       not committed
     - dropped and counted in ``STALE_RESULTS``, because a tag is issued only
       when its command is dispatched to its engine
   * - two reads in flight at the ring node, retried in turn
     - never answered
     - answered in turn, because a read of another address waits while a
       read result is stored

The tag issue is the one change of structure. Each engine's output register
holds its command until the tag has gone to the scoreboard, and the engines
send their tags in two lanes of four, one per lane and cycle. While tags are
in flight, a reorder bank checks a result whose tag is not yet issued again
in each of the next two cycles before it drops it, so a result from an
engine that answers at once is still written. The Terrapin-LAR specification, section Release 1.3,
gives the cycles, the size and the fixes that did not fit the room left in
the layout.

Release 1.3 is a functional ECO on the routed database of release 1.2, built
as release 1.2 was on release 1.1. The RTL and testbench changes are patches
in ``eco/release-1.3/``. It adds 51 registers, in the engine crossbar, the
four banks and the back end, which hang on ``core_clk`` leaves near them and
join the scan chains there, and it moves no release cell (runs/018).
``make eco3`` builds release 1.3 from release 1.2's final layout, after
checking it against ``eco/release-1.2.def.sha256``. The release 1.3
configuration is ``signoff/terrapin_lar_eco3.toml``, with a frozen table
against release 1.2's DEF and goals on the ECO's size. The tests of the four
faults are phases of existing runs, and ``make eco3-frozen-bench`` runs them
on release 1.2 and requires each one to fail. A fifth phase has the engines
answer at once, so that results reach their banks before their tags are
issued.

``make signoff`` rebuilds releases 1.0 to 1.3, checks each base DEF
against its hash, and runs the sign-off command with ``--record`` and the
project's own checks on ``terrapin_lar_eco3``. Releases 1.0 to 1.2 keep
their recorded runs.

Release 1.3 is signed off. ``make signoff`` on a replaced machine, with an
empty ``build/``, rebuilt releases 1.0 to 1.3 with every DEF equal to its
recorded hash, and the sign-off command with ``--record`` gave SIGNOFF PASS
on ``terrapin_lar_eco3`` with 29 checks passed (runs/018). Its figures are
in the README's table and in ``runs/signoff.csv``. The equivalence of its
layout is proved in two steps (``make equivalence-eco3``), since the direct
proof gives no answer.

A run of commands queued for one engine is taken more slowly than in release
1.2 (32 commands in 123 core cycles against 92, dispatch unit testbench),
because each output register holds its command until its tag has gone out
on its lane's turn.

To rebuild release 1.3 from a clean checkout, run ``make eco3`` (it builds
releases 1.0 to 1.2 first) or ``make signoff``, which also signs it off.
