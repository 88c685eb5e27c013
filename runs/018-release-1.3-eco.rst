Release 1.3: the four port faults as a functional ECO
=====================================================

Release 1.3 mends the four faults that releases 1.0 to 1.2 show at their ports, as one functional ECO on the
routed database of release 1.2 (the Terrapin-LAR specification, section Release 1.3). runs/017 has the faults,
the first four forms of the third mend and the trial layout that missed setup by 503 ps. This record covers the
form that was laid out, the changes to the planner and the ECO stage that it needed, the trials, and the sign-off.

The form laid out
-----------------

Tags are issued when their commands are loaded into the engines' output registers, as in runs/017. A result
whose tag is not yet issued while dispatched tags are in flight is no longer held in the write stage: its bank
defers the failed check, sets ``retry_q`` from it and checks the kept row (``retry_row_q``) again in each of the
next two cycles. The retry is a register, so neither the crossbar's take nor the row select waits on the
scoreboard's issued read, and the crossbar neither loads nor picks for that bank during a retry. The banks take
the tags in flight a cycle late, from one register in the back end (``pending_q``), since they come from the far
engine crossbar. The other three
mends are those of runs/017.

The bench gains a fifth phase, at the end of test=latency, in which the engines answer in the cycle that they
take each command. Before it, no run of the bench had a result reach its bank before its tag was issued: an
instrumented copy of the bank counted no failed check in test=latency or test=workload. In the new phase, on the
form that still checked up to three times more, the instrumented copy counted 401 of its 944 results failing
their first check, 362 written at the first retry and 39 at the second, none stale, and 400 to 420 in four other
seeds; no result needed a third. Mutants of that form that tie ``check_defer`` to 0, never set ``retry_q`` or
allow one retry fail the phase with 14, 14 and 216 of 944 commands answered. The form laid out checks twice more
at most, and test=latency passes on it in the simulator with all five seeds, as do test=errors, test=workload and
test=core_reset.

The planner and the stage
-------------------------

The release 1.1 planner copies the fan-in cones of every changed register. The form's first plan copied 2,246
cones (8,614 new cells, runs/017). What brought it down, each step read from the plan or the trial's paths:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Change
     - Effect
   * - every reader of the write row takes the checked row, in the RTL
     - the row's loads can move whole; 912 new cells
   * - hints whose loads are chosen by the registers they reach, several per net
     - the take splits between the crossbar and the check
   * - a kept hint: the issued read serves the retry's registers, in both senses
     - no copy of the 256-to-1 multiplexer (about 700 cells)
   * - a moved buffer or inverter keeps the tree behind it
     - pins rewired from 2,025 to 647; no new net drives 48 loads
   * - and_with hints for the stage's load, pick and pops
     - one gate on the stage load path in place of five
   * - the ready registers' input or'ed with the reset
     - 38 copied cells fewer
   * - inverting gates folded, strongest driver read
     - fewer cells on the row path

The ECO stage gained, each behind a setting that only release 1.3 gives: placement of the new cells by the
placer's wire model with every release cell held (``ECO_PLACE_BY=wire``), the clock leaf chosen near the
placed group (``ECO_LEAF_BY=place``; the leaf beside the host cells lay 180 um away and delayed the bank
registers' clock by 70 ps), new flops with more than six loads as the strongest scan flop
(``ECO_FLOP_FANOUT``), and further repair rounds on the routed wires (``ECO_REPAIR_ROUNDS``).

Trials
------

Each trial ran the stage on a copy of release 1.2's final database, outside the build folder. Setup is the stage's
own report at SS after its last repair, and area is that of the project's cell check on the stage's DEF (cells,
taps and macros; the limit at 53% is 26,704 um2).

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - Trial
     - Form and settings
     - New cells (plan)
     - Threads
     - Setup, ps
     - Area, um2
   * - 2
     - retry kept in the bank with a row mux, release placement, leaf by host
     - 912
     - 8
     - -164.1
     -
   * - 3
     - as 2, leaf by place
     - 912
     - 8
     - -140.2
     -
   * - 9
     - retry register, tags in flight a cycle late, trees kept, wire placement
     - 693
     - 6
     - -83.0
     -
   * - 10
     - as 9, inverters kept, x4 flops over 6 loads
     - 685
     - 8
     - -60.9
     -
   * - 13
     - stage's load anded with the retry, repair hook
     - 755
     - 6
     - -27.5
     -
   * - 14
     - as 13, strongest driver read, two repair rounds
     - 755
     - 6
     - +3.1
     - 81 over the release (trial's own count)
   * - 16
     - as 14, no hook, three rounds
     - 755
     - 6
     - +3.1
     - 26,707 (53.01%)
   * - 17
     - ready registers or'ed with the reset, unbuffered
     - 721
     - 6
     - -88.7
     -
   * - 19
     - as 17, the reset through a buffer of its own
     - 722
     - 8
     - +3.1
     - 26,708
   * - 20
     - two retries at most, one register of the tags in flight
     - 699
     - 8
     - +3.1
     - 26,702 (52.996%)
   * - 21
     - as 20 without the ready hint
     - 732
     - 6
     - +3.1
     - 26,701
   * - 22
     - as 20, the crossbar's registers kept off leaves whose sinks arrive before 260 ps
     - 699
     - 8
     - +3.1
     - 26,701

Trial 17 put the ready registers' new gates on a net deep in the core reset tree, whose inverter then drove
them across the die, and every path behind it slowed by 100 ps. From trial 14 on, the worst path after the last
round is release 1.2's own (3.1 ps before the ECO). Trial 20, with 8 threads as the build runs, was the first
layout that ``make eco3`` built, and trial 22, which differs from it only in the leaf of the engine crossbar's
registers (below), is the layout of release 1.3.

The first sign-off run
----------------------

``make signoff`` ran in the working checkout, with ``build/`` holding the stages of the runs above, on 8 sign-off
jobs and 8 router threads. Every stage's content stamp matched, so no layout was rebuilt; each release's GDS was
merged again and every base DEF matched its hash. The sign-off command then ran with ``--record`` on
``terrapin_lar_eco3`` (the layout of trial 20, DEF ``0c5076eb...``) and failed one check after 13,374 s::

    PASS  bench        18 of 18 items passed, 548 s
    PASS  frozen       7 of 7 items passed, 843 s
    PASS  gatesim      24 of 24 items passed, 2856 s
    PASS  slack        39 of 39 items passed, 3256 s
    PASS  drc          3 of 3 items passed, 3719 s
    PASS  mutants      2 of 2 items passed, 3804 s
    PASS  routing      6 of 6 items passed, 11114 s
    FAIL  clocks       25 of 28 items passed, 13370 s
            fail port_skew/func/SS/core_clk: 0.052606 ns (at most 0.044444),
                 u_dispatch.u_crossbar.g_engine[4].issue_wait_q$_SDFFE_PP0P_/CLK at 0.2359, mean 0.2885;
                 6 of 2608 port registers over
            fail slew/func/TT: 73.386 ps (at most 60), u_dispatch.u_crossbar.g_engine[0].issue_wait_q$_SDFFE_PP0P_/CLK;
                 4 of 34847 pins over
            fail slew/shift/TT: the same 73.386 ps
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL terrapin_lar_eco3 (not signed off): 28 passed; failed: clocks;
                 not applicable: antenna, rebuilt, levels, faults, record

Its other figures: setup +4.461 ps at ``txb_valid`` and +16.9 ps inside the core, hold +3.321 ps at ``txa_data[2]``
and +25.1 ps inside, all at SS and equal to release 1.2's at the pins; IR drop 0.905% on VDD and 0.914% on VSS;
cells added 836 (at most 1,510), moved 0, nets rerouted 2,064 (at most 4,256); cell area 20,883.2 um2; power 84.87 mW
at TT; 786 responses per 1,000 cycles and a dispatch latency slack of 4,636 ps; lines 99.8% and branches 99.7%; all
30 of 30 mutants caught; of 22 control mutants, 2 set aside as equivalent, 18 caught and 2 surviving (96 and
105), 85% by the design's own bench alone (the lane-flush bench catches one more), where 70% is required. The run wrote twenty
``terrapin_lar_eco3`` rows to runs/signoff.csv, which were not kept, since the run did not sign off.

The clock leaf of the crossbar's registers
------------------------------------------

All three misses are at the engine crossbar's ten new registers (``issue_wait_q`` of each engine and ``turn_q``).
``issue_wait_q`` drives the engine ports, so the sign-off command counts these registers among the port registers of
``core_clk``. The stage's leaf rule took, of the leaves within 20 um of the nearest, the one whose sinks arrive
earliest: ``clknet_leaf_7``, 30.6 um from the group, one of the leaves that the tree clocks early for other port
registers (234 ps against about 296 ps for the leaves around it, at the stage's SS timing). The ten registers
doubled its sinks, and its long wire gave them the slew. The stage's own timing had met, since neither rule is a
path check.

The rule now leaves out, for release 1.3, leaves whose latest sink arrives before 260 ps
(``ECO_LEAF_EARLIEST=260``), and the crossbar's registers go on ``clknet_leaf_165``, 12.1 um from them. Trial 22 ran
the stage so, and ``make eco3`` then built the same stage DEF. ``make clock-pins`` on both layouts, each with the
stage's own extraction (``eco/after.spef``), at the crossbar's ten clock pins; on the first layout it read
``issue_wait_q[4]`` 12.7 ps later than sign-off, and the worst TT slew 0.9 ps higher:

======================================  ============================  ========================
Clock at the crossbar's new registers   First layout                  Release 1.3
======================================  ============================  ========================
Leaf                                    ``clknet_leaf_7``             ``clknet_leaf_165``
Arrival at SS                           245.9 to 257.8 ps             304.5 to 313.4 ps
Slew at TT                              53.0 to 74.3 ps               40.3 to 50.6 ps
Worst slew at TT, every register clock  4 pins over 60 ps (sign-off)  50.6 ps, none over 60 ps
======================================  ============================  ========================

With the sign-off command's mean of 288.5 ps and its reading 12.7 ps below the project's, the new arrival lies
about 3 to 12 ps after the mean, where 44.4 ps is allowed. The port registers that already sat on
``clknet_leaf_165`` were not timed separately. The repair rounds that follow the leaf choice then added 22 cells
fewer (814 against 836), and setup and hold after the last round are +3.1 and +3.8 ps at the stage, as before.

A scan input moved by the patch
-------------------------------

The project's own checks had not yet run on a release 1.3 layout, since ``make signoff`` runs them after the sign-off
command passes. Run on trial 22's layout (``make checks-eco3``), the scan check stopped::

    scan_shift: error: chain 9 stops at net eco3_net_70, driven by ('OA22x2_ASAP7_75t_SL', 'eco3_cell_69')

In release 1.2, bank 0's ``write_row[9]`` drives, through ``rebuffer10779``, the write row's readers and the scan
input of the scoreboard's ``done[63]``, its successor on chain 9. The plan gives every reader of the write row the
checked row, and moves the buffer, with the tree behind it, onto the new OA22 gate that selects it. The plan
compares functions with ``scan_en`` at 0, where a scan input counts for nothing, so the scan input went along, and
in shift mode ``done[63]`` took the gate's output. The first layout has the same fault; the sign-off command traces
no chain, and its run passed the structure check. The stage now notes each scan input's source, the first net
behind it that no buffer or inverter drives, before the patch, and after the patch puts back on that net every scan
input whose source changed (``ECO_KEEP_SCAN_INPUTS``, set by release 1.3 only)::

    eco3: u_backend.u_scoreboard.done\[63\]$_SDFF_PP0_/SI put back on _019072_
    eco3: 1 scan inputs put back on their sources

``done[63]`` now reads ``write_row[9]``'s output directly. ``make eco3`` with both settings rebuilt releases 1.1 and
1.2 first, whose DEFs matched their hashes, and gave release 1.3's DEF ``5c948032...``, with 814 cells added, 285
removed and none moved, and setup +3.1 ps and hold +3.8 ps after the stage's last repair round.

On that layout the scan check traced all 20 chains and shifted them without a miss, and then failed on the chains'
length::

    scan_shift: chain 5: 2018 flops on core_clk, not inverting
    scan_shift: 2274 shift cycles, 10699 bits compared
    scan_shift: miss: scan_longest_chain 2018 is above 2000
    CHECK scan_shift FAIL

The stage stitches each group of new registers into the chain of the host register nearest to it, whatever that
chain holds, and three groups of ten joined chain 5, which held 1,988 flops in release 1.2. The specification allows
2,000.

The stage now follows every chain from its scan output back to its scan input before it stitches, and each group
joins the chain of the nearest host register whose chain then still holds at most 2,000 flops
(``ECO_CHAIN_LIMIT=2000``, set by release 1.3 only)::

    eco3: scan chains of 103, 613, 613, 1964, 1964, 1964, 1964, 1964, 1964, 1964, 1965, 1965, 1965, 1965, 1965,
          1965, 1965, 1965, 1965, 1988 flops
    eco3: 10 registers stitched after u_backend.g_bank\[1\].u_bank.mem_addr\[7\]$_DFFE_PP_,
          before u_backend.g_bank\[2\].u_bank.mem_wdata\[105\]$_DFFE_PP_
    eco3: 10 registers stitched after u_backend.g_bank\[2\].u_bank.mem_wdata\[112\]$_DFFE_PP_,
          before u_backend.u_crossbar.write_data\[5\]$_DFFE_PP_

Trial 23 ran the stage so on 6 threads, and ``make eco3`` on 8 then rebuilt releases 1.1 and 1.2 (each DEF equal to
its hash) and gave release 1.3's DEF ``3b78ed34...``: 811 cells added, 285 removed, none moved, setup +3.1 ps and hold
+3.8 ps after the stage's last repair round, and 26,701 um2 of cells, taps and macros (the limit is 26,704; 8.9% SLVT).

The project's own checks on that layout (``make checks-eco3``) all passed::

    FIGURE scan_longest_chain 1998            CHECK scan_shift PASS      (20 chains, 34,801 flops, none off a chain)
    CHECK reset_outputs_rtl PASS              CHECK reset_outputs_netlist PASS
    FIGURE core_clk_insertion_ps_slow 308.8   FIGURE core_clk_skew_ps_slow 69.3    CHECK clock_tree PASS
    lane_skew: slow: rxa span 18.6 ps, clock 90.3 to 97.8 ps over 619 sinks
    lane_skew: slow: txb -13.3 to -5.3 ps from the forwarded clock
    lane_skew: fast: txb -16.8 to -12.2 ps from the forwarded clock
    CHECK lane_skew PASS
    cell_usage: 112346 cells (8 macros), 9990 SLVT, 26701 um2 of cells, taps and macros
    FIGURE slvt_pct 8.9   FIGURE utilization_pct 53.0   CHECK cell_usage PASS

``make clock-pins`` on the final layout with the checks' own extraction read the crossbar's ten registers at 298.7 to
305.8 ps at SS and 39.6 to 45.5 ps of slew at TT, and the worst clock slew at TT over every register clock pin at
45.5 ps (``turn_q[0]``); it was not run with this extraction on the first layout, so these figures compare with the
table above only roughly.

The routed layout of release 1.3 (``make eco3-picture``, DEF ``3b78ed34...``):

.. image:: pictures/018-routed.png
   :width: 400
   :alt: routed layout of terrapin_lar, release 1.3

What was run on the final layout, and what was not
--------------------------------------------------

The sign-off command ran on the final layout with ``--only`` and without the checks that wait on its timing audit
(routing, clocks, constrained, sdc, exceptions), which took most of the first run's 3.7 hours. When this record
was written, 62 minutes in, these had passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 102 s
    PASS  structure    6 of 6 items passed, 170 s
    PASS  design       14 of 14 items passed, 268 s
    PASS  bench        18 of 18 items passed, 373 s
    PASS  equiv        6 of 6 items passed, 635 s
    PASS  crossings    7 of 7 items passed, 772 s
    PASS  frozen       7 of 7 items passed, 1015 s
    PASS  rtl          7 of 7 items passed, 2157 s
    PASS  placement    4 of 4 items passed, 2348 s
    PASS  grid         7 of 7 items passed, 2621 s
    PASS  lvs          7 of 7 items passed, 2738 s
    PASS  macros       7 of 7 items passed, 3084 s
    PASS  power        6 of 6 items passed, 3704 s

Its gatesim, parasitics, electrical, slack, corners, drc, ir and goals checks had not reported, and
the audit-bound checks were not run, so the clock checks that failed the first run have not been run on this layout;
``make clock-pins`` above stands in for them until they are. The equivalence checker's proof of the final netlist
against the patched RTL (``make equivalence-eco3``) ended INCONCLUSIVE (exit 2) after 1,109 s, which counts as a
failure: it paired no registers around 16 points and left 4,376 registers of the RTL unknown, and it names no reset.
Release 1.2's took 76 s. The cause was not looked into; ``make equivalence-eco3-netlist`` was not run. The
mutants and coverage checks were not run on the final layout, since they read only the RTL and the bench, which
the run with ``--only`` on the first layout and the new bench covered (control mutants 90%, 105 the one survivor).

Still to do for release 1.3: a whole ``make signoff`` on the final commit, the equivalence proofs, and CI to the end
(one CI run stopped when a sign-off process with the same command line was ended, and a second was stopped to
free memory for the layout's checks; its release 1.3 unit benches, lint, the tests of the project's
checks and the four faults on release 1.2 passed in a clean clone with an empty HOME).

Rebuild on a replaced machine, and the equivalence proofs
---------------------------------------------------------

The machine was replaced before the next session, with the build folder. ``make signoff``, started at 1f77d07 with an empty build folder, rebuilt releases 1.0 to 1.3 from the committed files in 71 minutes on 8 threads;
each DEF matched its recorded hash, release 1.3's at 3b78ed34.

The direct proof of the final netlist against the patched RTL, run again on the rebuilt layout (``make
equivalence-eco3``, now ``equivalence-eco3-direct``), again ended with no answer (exit 2) after 1,074 s of search,
with no relation found between the registers and the same 16 points listed, the data inputs of the engine
crossbar's ``out_payload_q`` in engines 0 and 7 and a done bit of the scoreboard. It named the four reset inputs as
a reset that the job might give. Two proofs then settled the question without it:

======================================================  ===========  =========  ============================
Proof, on the rebuilt layout                            Verdict      Time       Registers compared
======================================================  ===========  =========  ============================
ECO's synthesized netlist against the patched RTL       exit 0       184 s      35,017 against 35,007
Final netlist against the ECO's synthesized netlist,    exit 0       18 s       35,007 against 35,007
register by register, from the first frame
Same, with one output buffer of the final netlist       exit 1       11 s       difference at ``txa_valid``
inverted (``make equivalence-eco3-layout-test``)                                in frame 1
======================================================  ===========  =========  ============================

The two proofs take the final netlist to the RTL, so ``make equivalence-eco3`` now runs them in turn and passes
only on exit 0 from both. The final and synthesized netlists hold the same 34,847 register instances by name, and
the cone of ``out_payload_q[7]`` of engine 7 is the same multiplexer of the two slots' ``stored_q`` in both, with
repeaters added in the layout. Both proofs drop 768,767 instances of the final netlist, which are its fill and tap
cells. Why the direct search fails for release 1.3, where release 1.2's ended in 76 s, was not found. The direct proof
with the four reset inputs named and held for 4 cycles, as the checker suggested, also ended with no answer
(exit 2, 1,171 s), and that job is not kept, since it would prove less than the two proofs above.

Control mutant 105
------------------

Control mutant 105 of release 1.3's draw makes port B's ``open_chan_q`` load the burst channel in every cycle
without a close, which is the ``open_chan_q`` half of release 1.0's control mutant 104. The k-induction proof of
depth 4 that release 1.1 added (``tests/unit/open_channel_check.sby``), in which a shadow register loads as the
mutant does and must equal ``open_chan_q`` wherever the rewind reads it, passes on release 1.3's parser and
allocator in 2 s (``make proof-open-channel-eco3``, run by ``make checks-eco3``). With the shadow loading
``~cmd_chan`` it fails, with a trace. Two weaker changes to the shadow (loading in close cycles too, and loading
``cmd_chan ^ close_valid``) still pass, since the rewind never reads ``open_chan_q`` in the cycle after a close.

The dispatch unit bench
-----------------------

The dispatch unit bench had not built on release 1.2's or release 1.3's sources, since it did not declare the
dispatch unit's newer outputs (``chan_drained``, ``issue_pending``). Release 1.3's ``unit.patch`` declares them,
waits for the engines' counts within a bound in place of two fixed waits, and follows every dispatch to its
issue: each tag that an engine takes must appear on an allocator's issue port within 4 cycles of its first
cycle on ``eng_valid``, exactly once, ``issue_pending`` must be high meanwhile, and no tag of an open or discarded
burst may be issued. It passes (244 dispatches and 244 issues, slowest 4 cycles), and ``make unit-eco3`` runs
it. On copies of the RTL that issue at parse, drop one lane's issue, turn the rotation every other cycle, issue
each tag twice or drop the waiting term of ``issue_pending``, it fails with 851, 240, 148, 250 and 307 errors.
The bench does not check which allocator's port carries a tag, which the documents leave open, nor
``chan_drained``.

With the bench's fixed drain replaced by a counter, 32 commands queued for engine 3, with the engine always
ready, were taken in 92 core cycles on release 1.2 and 123 on release 1.3, because each output register now
holds its command until its tag has gone out on its lane's turn. No target covers the rate of one engine, and
the full-rate workload retires 786 responses per 1,000 cycles in the sign-off bench, against release 1.2's 785.

A comment in the engine crossbar said that a bank checks an unissued result for up to three cycles, which
described an earlier form. It now says twice more, as the bank does; the synthesized netlist is unchanged.

The release run
---------------

``make signoff`` ran on the replaced machine in the working checkout, started at 1f77d07 with an empty build folder.
It rebuilt releases 1.0 to 1.3 in 71 minutes, each DEF equal to its recorded hash, and the sign-off command with
``--record`` on ``terrapin_lar_eco3`` then gave, after 14,771 s at 8 jobs::

    SIGNOFF PASS terrapin_lar_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    PASS  clocks       28 of 28 items passed, 14764 s
      port_skew/func/SS/core_clk  0.033508 ns (at most 0.044444), mean 0.2878; 0 of 2608 port registers over
      slew/func/TT  50.365 ps (at most 60), u_dispatch.u_crossbar.g_engine[0].issue_wait_q$_SDFFE_PP0P_/CLK
    setup/func/SS  0.016725 ns, u_dispatch.g_port[1].u_tags.free_q[11] to u_config_regs.read_data[9]
    hold/func/SS   0.025112 ns, inside engine 4's output register
    drop/VDD  0.90543 %,  drop/VSS  0.91429 % (at most 2)
    cells_added 811 (at most 1510), cells_moved 0 (at most 0), nets_rerouted 2064

======================================  ======================  ======================
Figure                                  First run (trial 20)    Release run
======================================  ======================  ======================
Port registers from the mean arrival    52.6 ps (fail)          33.5 ps
Clock pin slew at TT                    73.4 ps (fail)          50.4 ps
Setup at the pins, inside (SS)          +4.461, +16.9 ps        +4.462, +16.7 ps
Hold at the pins, inside (SS)           +3.321, +25.1 ps        +3.321, +25.1 ps
Cells added, nets rerouted              836, 2,064              811, 2,064
======================================  ======================  ======================

``make clock-pins`` had read 45.5 ps as the worst register clock slew at TT on this layout, 4.9 ps under the
sign-off command's 50.4 ps at the same pin class. It wrote 20 figures to runs/signoff.csv.

The mutants check caught all 30 mutants and 90% of the control mutants (105 surviving, 106 set aside as
changing only a RAM's idle pins, unused reads, order of words or scan mode).

The commits from ff71a8d on landed while the run went on. They change documents, the equivalence targets, the
own checks, the dispatch unit testbench and a comment of the RTL patch, and none changes a layout or the sign-off
configuration: ``make eco3`` after the last two resynthesized release 1.3 to the same netlist and kept DEF
3b78ed34. The steps that ``make signoff`` runs after the sign-off command read the files as they stand when
they start. The same steps ran, all passing, in a second checkout whose build folder was a
copy of the release run's, at the content of the final commit (13.6 minutes)::

    CHECK scan_shift PASS              34,801 flops on 20 chains, longest 1,998
    CHECK reset_outputs_rtl PASS
    CHECK reset_outputs_netlist PASS
    CHECK clock_tree PASS              core_clk 308.8 ps insertion, 69.3 ps skew (SS)
    CHECK lane_skew PASS               RX span 18.6 ps (lane A, SS); TX -16.8 to -5.3 ps
    CHECK cell_usage PASS              53.0%, SLVT 8.9% of 112,346 cells
    eco3_frozen_bench: PASS, every release 1.3 phase fails on release 1.2 on its own fault
    equivalence-eco3: PASS, the final netlist of release 1.3 equals its synthesized netlist, which equals the
                      patched RTL
    proof-open-channel-eco3: PASS

``make signoff`` itself then ran the same steps in the release run's build folder, at the content of c472fdd,
and every one passed. Its recipe, read at its start, then proved the synthesized netlist a second time (a line
since removed), which passed again, and ``make signoff`` ended without an error after 357 minutes.

CI passed at f43fce4 in a clean clone with an empty HOME in 59.4 minutes, beside the release run; its run of the
sign-off command with ``--only`` on release 1.3's bench caught 85% of the control mutants (105 and 106
surviving), where the whole run sets 106 aside by the command's rule, without a proof. ``make handoff-eco3`` passed every view check, and
release 1.3's LEF abstract is release 1.2's byte for byte.
