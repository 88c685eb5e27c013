Release 1.1: ring checks as a functional ECO
============================================

Release 1.1 adds the ring size and overlap checks of ``CHAN_CFG`` and the ``CFG_REJECTS`` counter, and widens the
tag allocator's end sum to 12 bits, as a functional ECO on the routed database of release 1.0 (the specification,
section Release 1.1). This record covers the release 1.0 fault seen in simulation, the patch and its layout, and
the sign-off run of both configurations.

The release 1.0 fault
---------------------

``make eco1-frozen-bench`` builds the release 1.0 RTL with the release 1.1 testbench and runs test=ring_check.
Release 1.0 loads the first wrapping write, and the run stops there::

    [2584.810 ns] ring write 00 = 840103ff
    [2864.810 ns] FAIL channel 0: status 00010000, expected state 0
    [2981.381 ns] FAIL channel 0: credit-reset flag while disabled
    [3144.810 ns] FAIL channel 0: CHAN_CFG reads 840103ff, expected 00400000
    [3424.810 ns] FAIL CFG_REJECTS is 0, expected 1
    write of base 1023 size 1025 not rejected, stopping
    BENCH FAIL

The same script on the patched RTL sees BENCH PASS and fails, as it must. The ring unit testbench, patched for
release 1.1, fails on the release 1.0 RTL as well (508 errors, among them both E1 writes), and passes on the patched
RTL.

The RTL
-------

A first form of the check walked the channels through a 16-to-1 select of its own and added 63 um2 in synthesis.
The form kept walks them through the register read path (``read_data`` and the read multiplexer) and takes each
channel's drained flag from the allocator. It adds 23 registers and 30.9 um2 in synthesis. A second form of the
allocator's legality test, with the 12-bit end summed in one compare, gave a patch whose legality cone was 176 ps
short of the clock at the routed stage, because the patched legality net drove the loads of the buffers that
repeated the old one. The patch plan now replaces the old net ahead of its buffers (the net that reaches the most
changed registers first), and the legality cone's loads stay behind those buffers.

The patch
---------

``make eco1-patch`` planned the patch from the synthesized patched RTL and the routed release netlist::

    eco1_patch: registers: 537 differ in simulation, 23 added, 34236 alike
    eco1_patch: registers: 951 changed after the proofs
    eco1_patch:   net6571 by _082066_ (36.5% of values differ): 765 more registers right, 0 wrong
    eco1_patch:   _074534_ by _082066_ (50.6% of values differ): 115 more registers right, 0 wrong
    eco1_patch: plan 2: 2 nets replaced, 71 cones copied, 82 pins rewired, 550 new cells, 0 registers differ
    eco1_patch: solver: 8524 checks in all

Simulation alone missed 414 changed registers of the allocators, whose legality test differs only on a drained,
disabled channel, and the solver found them. The two legality nets of the allocators (one each) took 880 changed
registers' new function, so their cones stay as they were. The 71 other changed registers are those of the
configuration registers' capture and read path, whose cones were copied.

The layout
----------

``make eco1`` applied the patch, placed, routed and repaired the new cells (flow/eco1.tcl):

============================================  ==============  ==============
Figure                                        Release 1.0     Release 1.1
============================================  ==============  ==============
Cells added                                                   554
Cells removed (left dead by the patch)                        273
Release cells resized or moved                                0
Nets rerouted (sign-off frozen check)                         1,541
Cells, taps and macros                        26,600 um2      26,630 um2
Utilization of the L (own cell check)         52.8%           52.9%
SLVT share                                    8.8%            8.8%
Setup, worst (ECO extraction)                 +3.1 ps         +3.1 ps
Hold, worst (ECO extraction)                  +3.8 ps         +3.8 ps
core_clk insertion and skew, SS (own check)   308.8, 69.8 ps  308.9, 69.3 ps
TX window at the pins, SS and FF              -16.8 to -5.3   -16.8 to -5.3
RX span, worst                                18.6 ps         18.6 ps
Longest scan chain                            1,965           1,988
============================================  ==============  ==============

The 23 new registers hang on ``clknet_leaf_43_core_clk_trunk_net_2``, the leaf beside the configuration registers
whose sinks arrive earliest (293.1 ps at SS against the tree's latest 320.6 ps in the ECO's extraction), which held
30 configuration registers and now holds 53 sinks. They are stitched into the chain of ``u_config_regs.drops[5]``,
ahead of ``u_config_regs.discards[33]``, which makes that chain 1,988 flops long and flips its inversion, and the
shift simulation passed through all 20 chains. Before repair the routed ECO missed setup by 147.5 ps, at the
write fields of the configuration registers (``cfg_write_size[3]``), whose copied cones take the capture anew.
Repair added three buffers for slew and one delay cell and sized new cells, and with its 5 ps margin the TX pins
are again the worst paths, as in release 1.0.

Faults found on the way, each mended before the next run:

- The ECO routed its new pins onto the old wires of the nets that it changed, and sign-off found 39 nets with no or
  partial parasitics. Every net that the patch or repair changes now has its wires cleared and is routed whole.
- New register names were stored with plain bus brackets, which the DEF and the router read as a bus, so 41 nets
  of the new registers stayed unrouted. They are now escaped as the database stores the release's names.
- Sets of net names iterated in the order of Python's hash seed, so two runs of the same patch plan chose
  different released nets among equals. The plan now fixes the seed and repeats exactly.

Sign-off
--------

The layout came from commit 08e67b3 in a fresh clone with ``build/`` a link to an empty folder: ``make signoff``
rebuilt release 1.0 to GDS (its DEF equal to the release run's, byte for byte, as the ECO stage checks) and the
ECO to GDS, with the same patch and the same DEF as in the working checkout. The first attempt ran both
configurations side by side, and the kernel killed the ECO's run for memory once the machine's 48 GB were used
(``Out of memory: Killed process 974 (python3)``); the disk had also filled with earlier build folders, which were
removed. ``make signoff`` now runs the configurations one after the other. The ECO's configuration was then run
alone in the same clone (87 minutes at 8 jobs)::

    PASS  frozen       7 of 7 items passed, 350 s
            note: placement: frozen.except allows 273 changes
            note: clock_tree: frozen.except allows 23 changes
    PASS  lvs          7 of 7 items passed, 607 s
    PASS  slack        39 of 39 items passed, 1181 s
    PASS  drc          3 of 3 items passed, 1517 s
    PASS  mutants      2 of 2 items passed, 1554 s
    PASS  routing      6 of 6 items passed, 4752 s
    PASS  clocks       28 of 28 items passed, 5212 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN terrapin_lar_eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt,
        levels, faults, record

The open check is the command's equivalence of the final netlist with the resynthesized patched RTL. On the same
layout in the working checkout it left 35 registers of the two burst parsers undecided::

    ERROR equiv        5 of 6 items passed, 918 s
            error registers: 35 of 34796 registers' next states are undecided: u_burst_parser_a.burst_doomed,
            u_burst_parser_a.burst_open, u_burst_parser_a.close_commit, u_burst_parser_a.close_valid, ...

The parsers are unchanged by the ECO, but the resynthesis rebuilt their CRC XOR trees unlike those of the release
netlist that the ECO patches, and the command's SAT sweep at a conflict limit of 50,000 does not close them. Its
own solver run again on the saved miter at 20 and 40 times that limit had no answer after 15 minutes. The row
stands in the pending list with the reason ``tool:``. In its place the equivalence checker proves the final ECO
netlist equal to the patched RTL (``make equivalence-eco1``: equivalent, exit 0, after 26 s), and the command's
rtl check of the same netlist against the patched RTL passes, with 174 framer CRC points resting on random runs as
in release 1.0.

Figures of the run: setup +4.5 ps and hold +3.3 ps at the TX pins (SS), as in release 1.0; power 84.5 mW at TT;
IR drop 0.91% on each rail; port registers 33.4 ps from the mean core_clk arrival (limit 44.4); clock pin slew
at TT 46.9 ps, up from 35.4 ps, on the leaf that carries the new registers (limit 60); cells added 554, moved 0,
nets rerouted 1,541. After the run the project's own checks passed on both layouts in the same clone (scan shift,
four-state reset on RTL and netlist, clock tree, lanes and cells), and so did the equivalence proof.

The release 1.0 configuration was stopped with the first attempt and then run alone in the same clone, after
the ECO's (78 minutes at 12 jobs). On its layout, the release run's byte for byte, it passed again and wrote the
same figures to runs/signoff.csv::

    PASS  routing      6 of 6 items passed, 4230 s
    PASS  clocks       28 of 28 items passed, 4667 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS terrapin_lar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not run
-------

The abstract of release 1.1 has not been placed in a chip. The 16-bit wrap of ``CFG_REJECTS`` was run only in the
ring unit testbench, not at the top. The size-1 ring fault that the testbench found (review table, F7) is present
in both releases and is not mended here.
