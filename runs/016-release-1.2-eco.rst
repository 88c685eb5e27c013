Release 1.2: one-tag rings as a functional ECO
==============================================

Release 1.2 makes a ring of one tag retire each command once, as a functional ECO on the routed database of
release 1.1 (the Terrapin-LAR specification, section Release 1.2). This record covers the fault seen on release 1.1, the
generalized ECO stage, the patch and its layout, and the sign-off runs.

The release 1.1 fault
---------------------

``make eco2-frozen-bench`` builds the release 1.1 RTL with the release 1.2 testbench and runs test=ring. Its new
phase puts all 16 channels on rings of one, two and three tags under traffic, and release 1.1 fails in it on
every one-tag ring, while the two- and three-tag rings pass::

    [26005.810 ns] rings of one, two and three tags
    [57405.172 ns] FAIL channel 0: command 6736 answered twice
    [57405.172 ns] FAIL channel 9: command 6735 answered twice
    [57419.394 ns] FAIL channel 11: command 6745 answered twice
    [57429.617 ns] FAIL engine 5: tag 579 issued to command 6764 while command 6763 holds it
    eco2_frozen_bench: PASS, the release 1.1 RTL fails on a ring of one tag: channel 0: command 6736 answered twice

A copy of the release 1.1 RTL with debugging prints in the arbiter and the scoreboard (not kept) shows the cause
that the specification reads from the RTL, cycle by cycle, on channel 0 with its one tag 0::

    [57394.061 ns] scoreboard: result written tag 0, done set at this edge
    [57394.950 ns] arbiter 0: match channel 0 head 0
    [57395.839 ns] arbiter 0: grant channel 0 tag 0, refresh_tag <= 0               (G)
    [57396.727 ns] arbiter 0: refresh load channel 0 refresh_tag 0 refresh_done 1   (G+1)
    [57396.727 ns] arbiter 0: retire_valid tag 0 channel 0                          (G+1)
    [57397.616 ns] scoreboard: free port 0 tag 0, done 1 cleared at this edge       (end of G+2)
    [57397.616 ns] arbiter 0: grant channel 0 tag 0, head_ready 1                   (second retire, G+2)
    [57399.394 ns] scoreboard: free port 0 tag 0, done 0 issued 0                   (second free of a free tag)
    [57432.283 ns] scoreboard: issue port 0 tag 0
    [57434.061 ns] scoreboard: issue port 0 tag 0                                   (issued while in use)

The refresh in G+1 reads the done bit of the tag that the grant in G retired, which the free clears only at the end
of G+2, so the head is ready again and the tag retires a second time in G+2. The trace adds one step that the
specification did not state: the second free lands on a tag that is already free, and the allocator then hands it
out twice. The same phase passes on release 1.2, where the refresh reads ``refresh_done 1, refresh_ready 0`` in the
same cycle and no second grant follows.

The retire pipeline's Murphi model, brought to the RTL's timing, finds the same fault on the release 1.1 pipeline
(``REFRESH_MASK=0``, ``RING=1``, the error ``tag retired twice``)::

    Rule "cycle", result_in: 2, other_read: false, stall: false, issue: 2 fired.   -- G: first retire
    chan[0].head_ready:false  retire_valid:true  retire_tag:0  refresh_tag:0  held[0]:false
    Rule "cycle", result_in: 2, other_read: false, stall: false, issue: 2 fired.   -- G+1: refresh
    free_reg.valid:true  free_reg.tag:0  chan[0].used:0  chan[0].head_ready:true
    Rule "cycle", result_in: 2, other_read: false, stall: false, issue: 0 fired.   -- G+2: second grant of tag 0

On the release 1.2 pipeline it passes with one tag (575 states), two (51,812) and three (1,862,329 states,
131 s).

The ECO stage, generalized
--------------------------

Release 1.1's stage (``flow/eco1.tcl``) became ``flow/release_eco.tcl``, with the release as a parameter: the base
layout's folder, the patch series, the prefix of new names (``eco2_``, since release 1.1's database holds
``eco1_`` names), the unit beside which new cells start, and the leaves that earlier releases loaded. The clock-leaf
and scan steps run only when the plan adds registers, and a ``move`` line hands every load of a release pin's net to
a new cell. Release 1.1's patches moved to ``eco/release-1.1`` and are applied in the order of its series file.
Through the new stage and rules, with release 1.0 unchanged, ``make eco1`` rebuilt release 1.1 in 6.5 minutes and
gave its DEF byte for byte (``12c13425...``, now recorded in ``eco/release-1.1.def.sha256``). Its synthesized
netlist, written by ``flow/eco_netlist.py`` (from ``flow/eco1_netlist.py``), differs from runs/015's only in its
first comment line, and its frozen table only in the two lines of its header.

The patch
---------

The planner (``flow/eco_mask.py``, ``make eco2-patch``) makes one plan for the layout and the synthesized netlist.
It finds each port's scoreboard read by simulation, as the net whose 5,120 simulated values equal the done bit that
``refresh_tag`` selects, at the same driver pin in release 1.1's routed and synthesized netlists::

    eco_mask: port 0 refresh_done: routed: the read leaves the array at _144671_/Y
    eco_mask: port 0 refresh_done: base: the read leaves the array at _144671_/Y
    eco_mask: port 1 refresh_done: routed: the read leaves the array at _141586_/Y
    eco_mask: port 1 refresh_done: base: the read leaves the array at _141586_/Y
    eco_mask: plan: 46 new cells, 2 reads masked
    eco_mask: the patched RTL changes exactly the 16 registers behind the reads
    eco_mask: routed: solver: 16 of 16 registers proved equal
    eco_mask: base: solver: 16 of 16 registers proved equal
    eco_mask: wrote build/eco2/patch/patch.txt: 46 new cells, 88 changed nets, about 124 nets rerouted

Each read's loads move to an OA21 gate that takes the read and the OR of ten XOR gates of ``refresh_tag`` against
``retire_tag``. The released gates at the 16 ``head_ready`` D pins stay as they are.

A first plan of 26 cells fed the XOR gates from the register outputs directly. The stage placed each XOR gate
between its ``refresh_tag`` and ``retire_tag`` registers, which lie up to 55 um apart, and the longer wire on the
``refresh_tag`` outputs, which also select the scoreboard read, cost the refresh path about 50 ps (the output of
``refresh_tag[3]`` of port 0 went from one load to two, with 7.1 fF). The routed layout missed setup by 34.6 ps,
and repair of the new cells left 11.0 ps at ``head_ready[5]``. The plan now reads each ``refresh_tag`` register
through a buffer of its own, and the stage (``ECO_PLACE_BY=release``) starts each new cell at the mean place of the
release cells on its nets alone: the buffers beside their registers, the XOR gates beside ``retire_tag``, and each
OA21 gate between the read's driver and its load. That layout met setup before repair.

The layout
----------

``make eco2`` applied the plan with every release 1.1 cell fixed, placed the 46 new cells (20 BUFx2, 20 XOR2x1,
4 OR5x1 and 2 OA21x2, all RVT), routed the 88 changed nets and repaired the new cells, in 4.5 minutes on 8 threads::

    eco2: 46 cells added, 0 of them registers
    eco2: 0 dead release cells removed
    eco2: no new registers, so no clock leaf is loaded
    eco2: new cells placed, no release cell moved
    eco2: no new registers, so no scan chain changes
    eco2: routed: setup 3.1 ps, hold 3.8 ps
    eco2: after: setup 3.1 ps, hold 3.8 ps

Repair added no cell. The stage's DRC reports are empty. The setup slack at the ``head_ready`` D pins, at SS in the
functional mode with the stage's own extraction, before and after:

=====================  ===================  ===================
``head_ready`` D pins  Release 1.1          Release 1.2
=====================  ===================  ===================
port 0                 88.8 to 100.7 ps     47.9 to 59.8 ps
port 1                 101.6 to 114.4 ps    56.5 to 73.4 ps
=====================  ===================  ===================

The worst refresh path, from ``refresh_tag[3]`` of port 0 to ``head_ready[5]``, went from 88.8 ps to 47.9 ps. Its
steps that changed are the OA21 gate (33.6 ps, with 3.0 fF on its output) and the register's output, which now also
drives the buffer (95.7 ps with 1.5 fF)::

     2    1.5   40.8   95.7  394.8 v u_backend.g_port[0].u_arbiter.refresh_tag[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     1    0.6   11.6   22.4  962.8 v _144671_/Y (OR2x2_ASAP7_75t_SL)
     1    3.0   28.9   33.6  996.4 v eco2_cell_22/Y (OA21x2_ASAP7_75t_R)
     4   14.8   40.7   20.0 1016.5 ^ _144672_/Y (INVx5_ASAP7_75t_SL)
                             47.9   slack (MET)

The rest of the retire loop is untouched, and the design's worst setup path (3.1 ps at the stage, 4.5 ps at
sign-off, a TX pin) is the same path as in release 1.1.

The bench and the mutants
-------------------------

The release 1.2 bench keeps twelve runs. ``test=ring`` gains two phases. All 16 channels take rings of one, two and
three tags under traffic (channel 15 alone on tag 1,023, so its head steps from the last tag back to its base), a
one-tag ring grows to five and to 64 tags and back, and every response must come once, in order, with its own
result. Then each port runs a ring of exactly 513 tags through two wraps. Every run passes on release 1.2, and the
sign-off bench check took 8.9 s of simulation for all twelve (``test=ring`` 133,551 cycles, against 29,355 in
release 1.1). Release 1.1's bench steered clear of one-tag rings: the last layout of its ring check used sizes from
2 up, and its only one-tag ring (base 1,023) was loaded and disabled with no traffic. That layout now gives channel
12 one tag.

Release 1.1's patched ``tb/bench.json`` lists eleven runs, without ``test=ring_check +seed=12``, which its
sign-off configuration runs. Release 1.2's ``bench.patch`` adds it, so ``tb/run.sh`` in the release 1.2 sources runs
all twelve; release 1.1's patches were left as signed off.

Three mutants of the mask line are kept in ``tests/cases`` and run by ``make eco2-mask-mutants``. The first form of
the bench caught two. The compare that ignores tag bit 9 survived, because the retired and the next tag differ by
512 only where a ring of 513 tags wraps, and the 513-tag phase was added for it::

    eco2_mask_mutants: unchanged: BENCH PASS
    eco2_mask_mutants: eco2_mask_equal: caught, [4990.739 ns] FAIL channel 3: 40 commands still waiting
    eco2_mask_mutants: eco2_mask_high_bits: caught, [4990.739 ns] FAIL channel 3: 40 commands still waiting
    eco2_mask_mutants: eco2_mask_low_bits: caught, [83261.940 ns] FAIL channel 5: no response for 1000 cycles after 513 on its ring of 513 tags
    eco2_mask_mutants: PASS, test=ring catches all 3 mutants of the refresh mask

The sign-off command's own draw on release 1.2 lands no mutant in the changed line (``refresh_ready`` in
``retire_arbiter.sv``, in the release run below). The review draws of runs/014
and runs/015, run again on release 1.2 with the final bench (``--only mutants --seed 2`` and ``--seed 3``), leave
the survivors that they left on release 1.1 (25, 97 and 105 of seed 2, 91 of seed 3), and neither draws a mutant in
the mask.

Before and after
----------------

The release 1.1 figures are those that runs/013 and runs/014 recorded for its layout, but for the ``head_ready``
and refresh rows, which the release 1.2 stage timed on that layout before its patch. The release 1.2 figures are
those of the release run below. Slack, clock pin slew and cell area are the sign-off command's; ``core_clk`` insertion and skew, the TX
window and utilization are the project's own checks.

=============================================  ==================  ==================
Figure                                         Release 1.1         Release 1.2
=============================================  ==================  ==================
Cells added, removed, resized, moved                               46, 0, 0, 0
Nets rerouted (sign-off frozen check)                              96
Cell area at sign-off                          20,811.1 um2        20,816.8 um2
Cells, taps and macros (own cell check)        26,630 um2          26,635 um2
Utilization of the L (own cell check)          52.9%               52.9%
Setup, worst, every mode and corner            +4.5 ps (SS)        +4.5 ps (SS)
Hold, worst, every mode and corner             +3.3 ps (SS)        +3.3 ps (SS)
``core_clk`` insertion and skew, SS            308.9, 69.3 ps      308.9, 69.3 ps
Clock pin slew at TT                           46.9 ps             46.9 ps (46.86)
TX window at the pins, SS and FF               -16.8 to -5.3 ps    -16.8 to -5.3 ps
``head_ready`` D pins, setup (ECO extraction)  88.8 to 114.4 ps    47.9 to 73.4 ps
Refresh path, worst setup (ECO extraction)     88.8 ps             47.9 ps
Power at TT                                    84.52 mW            84.53 mW
=============================================  ==================  ==================

The worst setup and hold slacks equal release 1.1's to the femtosecond (0.004461 and 0.003321 ns in
runs/signoff.csv). In release 1.2 the worst setup path runs from ``u_txb_reset.reset_stage2_reg`` to ``txb_valid``
and the worst hold path from ``tx_data[2]`` of port 0 to ``txa_data[2]``, both at SS. The fast corner leaves +20.7 ps of
setup and +8.3 ps of hold, and the shift mode +452 ps and +8.3 ps.

The release run
---------------

``make signoff`` ran in a clean clone of 5ef76be with ``build/`` linked to an empty folder, on 8 sign-off jobs and
8 router threads. It rebuilt release 1.0 from its RTL and releases 1.1 and 1.2 through the ECO stage, and each
final DEF equalled its recorded hash::

    eco1: the base layout matches release 1.0
    eco2: the base layout matches release 1.1
    eco2: the layout matches release 1.2

The sign-off command then ran once, with ``--record``, on ``terrapin_lar_eco2`` (134 minutes at 8 jobs)::

    PASS  bench        18 of 18 items passed, 156 s
    PASS  frozen       6 of 6 items passed, 417 s
    PASS  rtl          7 of 7 items passed, 937 s
    PASS  gatesim      24 of 24 items passed, 1200 s
    PASS  slack        39 of 39 items passed, 1480 s
    PASS  drc          3 of 3 items passed, 1881 s
    PASS  ir           2 of 2 items passed, 1991 s
    PASS  mutants      2 of 2 items passed, 1994 s
    PASS  routing      6 of 6 items passed, 6925 s
    PASS  clocks       28 of 28 items passed, 8059 s
    PASS  sdc          25 of 25 items passed, 8063 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS terrapin_lar_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its goals and frozen table::

    cells_added    46 (at most 92)      cells_moved   0 (at most 0)     nets_rerouted  96 (at most 248)
    frozen: ports, pins, pin_order, outline, placement, clock_tree: 0 changes each
    cells_removed 0, cells_resized 0

Its gatesim check ran all twelve bench runs, ``test=ring`` with its one-tag and 513-tag phases among them, on the
synthesized and the final netlist, each from four start states (three seeds and all ones), and all 24 passed. Its
other figures: line and branch coverage 99.8% and 99.7%; 30 of 30 mutants and 19 of 20 control mutants
caught (95%, at least 70), with control mutant 104 the one survivor, as it was in release 1.0's run (release 1.1's
run caught all 20); 785 responses per 1,000 cycles with no RX stall; dispatch latency slack 4,661 ps; IR drop 0.905% on
VDD and 0.914% on VSS; port registers 33.3 ps from the mean ``core_clk`` arrival (limit 44.4); router DRC 0. The
run added the twenty ``terrapin_lar_eco2`` rows to runs/signoff.csv, the only file that it changed.

The project's own checks then passed on the release 1.2 layout (``make checks-eco2``)::

    FIGURE scan_longest_chain 1988          CHECK scan_shift PASS       (20 chains, 34,750 flops, none off a chain)
    FIGURE unknown_control_outputs_rtl 0    CHECK reset_outputs_rtl PASS
    FIGURE unknown_control_outputs_netlist 0  CHECK reset_outputs_netlist PASS
    FIGURE core_clk_insertion_ps_slow 308.9   FIGURE core_clk_skew_ps_slow 69.3
    FIGURE rxb_clk_insertion_ps_slow 100.2    CHECK clock_tree PASS
    lane_skew: slow: rxa span 18.6 ps, clock 90.3 to 97.8 ps over 619 sinks
    lane_skew: fast: txb -16.8 to -12.2 ps from the forwarded clock
    CHECK lane_skew PASS
    cell_usage: 111820 cells (8 macros), 9817 SLVT, 26635 um2 of cells, taps and macros
    FIGURE slvt_pct 8.8   FIGURE utilization_pct 52.9   CHECK cell_usage PASS

Its lane skew report has the figures of runs/reports/016-lane-skew.rst, which the working checkout wrote from the
same layout, line for line; only the title and the run named in it differ. ``make eco2-mask-mutants`` caught all
three mutants of the mask, as above, and the equivalence checker proved the final netlist (``make
equivalence-eco2``: exit 0 after 76 s, 1,443 outputs and 600 macro pins compared, scan_en held at 0) and the
synthesized netlist (``make equivalence-eco2-netlist``: exit 0 after 671 s) equal to the patched RTL.

An earlier release run, ``make signoff`` in a clean clone of 46a9ab5 on a machine that was replaced before its
records landed, rebuilt the same three layouts (release 1.2's DEF ``8ae4c685...``, which 5ef76be then recorded),
gave SIGNOFF PASS on ``terrapin_lar_eco2`` with 29 checks passed and ended with exit 0; its memory peaked at 29.9 GB.
Its logs and recorded rows went with that machine, so the run above on 5ef76be, which adds only the check of release
1.2's own hash, stands as the release run and gave the rows in runs/signoff.csv.

``make signoff`` ended with exit 0 after 3 hours 10 minutes: 33 minutes of rebuild, 134 of sign-off and 23 of own
checks, mask mutants and proofs. The machine's used memory, sampled every 30 s, peaked at 30.3 GB of 47 GB, as the
sign-off run started. A CI run in another clone shared the machine during the first 21 minutes of the rebuild, and
the hand-off views below were built beside its final 35 minutes.

Hand-off views
--------------

The release run's three layouts were copied into the working checkout's build folder, where ``make handoff-eco2``,
``make handoff`` and ``make handoff-eco1`` built and checked the views of releases 1.2, 1.0 and 1.1 from them, on 3
threads each. Every view passed its checks in each (the abstract read back, the three timing models, each written in
a session of its own, and the six SDC files, each within 0.1 ps of the timer session that wrote it), in 11.7, 13.8
and 12.0 minutes. The three LEF abstracts are the same file, byte for byte (``afd21d82...``). The views of release
1.2 keep release 1.1's ports and pins, and its models give, at SS, TT and FF::

    handoff: Liberty: core_clk -> txa_valid Reg Clk to Q: SS 442.4 ps TT 334.5 ps FF 275.7 ps
    handoff: Liberty: rxa_clk -> rxa_valid setup: SS 32.4 ps TT 8.6 ps FF -2.0 ps
    handoff: Liberty: rxa_clk -> rxa_valid hold: SS 16.9 ps TT 24.6 ps FF 29.7 ps

The first attempt started ``make handoff`` and ``make handoff-eco1`` side by side in one build folder. Both
rewrote the content stamps of ``build/flow`` at once, and ``make handoff-eco1`` stopped at once when the other had
removed a stamp's scratch file (``rm: cannot remove 'build/flow/stamps/eco.new'``); no stage ran again and no
layout changed: ``make handoff`` went on from the saved databases, and the base checks of the later targets
found the layouts of releases 1.0 and 1.1 at their recorded hashes. The stamps' scratch files are shared by every make call in a build folder, so two calls on one folder
must not overlap; the two targets then ran one after the other.

CI
--

CI (``.ci/run``, with an empty HOME and ``TERM=dumb``) passed on 5ef76be in a clean clone in 21.1 minutes, beside
the release run's rebuild. Its release 1.2 part caught the one-tag fault on the release 1.1 RTL
(``eco2_frozen_bench: PASS``) and passed the release 1.2 bench, coverage and mutant checks; in that draw, too,
control mutant 104 was the one survivor.

What was not run
----------------

- ``make signoff-releases``: the configurations of releases 1.0 and 1.1 were not run on their rebuilt layouts in this
  release. Those layouts are the ones that their release runs signed off, byte for byte (runs/012, runs/014).
- The frozen-bench fault of release 1.0 (``make eco1-frozen-bench``) and release 1.1's bench checks were not run,
  as they left CI with this release; release 1.2's bench holds every run and phase of release 1.1's.
- The views were built and checked, not placed in a chip, and release 1.2's port timing was not measured for the
  integration notes.
- Control mutant 104 rests on the induction proof of release 1.1 (runs/014); the equivalence checker was not run on
  it again.
