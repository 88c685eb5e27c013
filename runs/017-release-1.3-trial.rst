Release 1.3: the four port faults, a trial that did not close
=============================================================

Release 1.3 is to mend four faults at the ports of release 1.2 as one functional ECO on its routed
database. This record covers the faults shown on release 1.2, the mends tried, their size, the bench
runs on each and one trial ECO layout. Nothing here is signed off, and release 1.2 stays the newest
release. The patches, the planner's hints and the ECO stage's changes are on the branch
``release-1.3-wip`` (up to commit 013096d), not on main, with each form of the hold in
``eco/release-1.3/variants/``.

The faults on release 1.2
-------------------------

The bench gains one phase per fault, each run at the end of an existing run, since the sign-off bench
holds twelve runs at most: two at the end of test=errors, one at the end of test=core_reset and one at
the end of test=ring. Built with the release 1.2 RTL in the simulator, each run passes up to its first
new phase and then fails on its own fault::

    [63289.910 ns] phase: flags that end without READY
    [64373.259 ns] FAIL channel 1: responses-sent total 231 reported with its flag clear after a restart, expected 0
    [68109.910 ns] phase: results for tags of open and discarded bursts
    [68188.418 ns] FAIL channel 7: command 34721 answered with 78ce8865..., expected c8632640...
    [68225.307 ns] FAIL channel 7: 1 responses sent while its burst was open
    [6292.910 ns] phase: results in the first cycle after a core reset
    [6653.426 ns] FAIL res_ready 00 at the third edge after core_rst_n rose, the first cycle after the reset, expected ff
    [118625.810 ns] phase: two ring reads in flight
    [120775.810 ns] FAIL read of 00 not answered in 12 tries

The mends of the restart pulse (on every exit from FLAG), the result crossbar's ready register (reset
to ones) and the ring node (no read of another address launched while a read result waits) are a few
gates each, and their phases pass with them. The fourth fault is the one that did not close.

Results for tags of open and discarded bursts
---------------------------------------------

The layout leaves about 69 um2 below the specification's 53% (26,635 of the 26,704 um2 that 53% of the
50,385 um2 core allows), which rules out the direct mends:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mend
     - Size, in synthesis unless noted
   * - a list of each port's open tags, checked at every bank write
     - 1,637 cells and 211 um2 more than release 1.2
   * - each port's open burst as one or two tag ranges, checked at every bank write
     - about 4 um2 for each range check alone, and 16 of them (two ports, four banks, two ranges
       when a burst wraps its ring)
   * - the tags issued at dispatch to an engine, and a write whose tag is not yet issued held in the
       bank's write stage for up to three cycles
     - 266 cells and 10.0 um2; in the trial layout below, 635 cells added and 475 removed, 27 um2 and
       52.92% utilization

Issuing a burst's tags at its commit, one a cycle, races the engines, which see all of a burst's
commands at once. The third form issues each tag when its command is loaded into its engine's output
register, through two lanes of four engines that take turns, and holds the output register until its
tag has gone, so a tag is issued at most six cycles after the load. The earliest result reaches its
bank four cycles after the load, so the bank holds a write whose tag is not yet issued. Four ways of
holding it were tried:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Hold
     - Outcome
   * - on the tag's own issued state, read through the scoreboard in the same cycle
     - the twelve runs of release 1.2's bench pass in Verilator (786 responses per 1,000 cycles,
       latency slack 4,636 ps) and the four new phases pass in the simulator; the trial layout misses
       setup by 503 ps, because the scoreboard's 256-to-1 issued read now sits in front of the stage
       load of 136 data flops per bank in the result crossbar
   * - while any tag is in flight, with the issued state read a cycle earlier
     - off the critical path, but ordinary results wait too, and test=errors counts 77 drops on port B
       where the bench expects 69 (783 responses per 1,000 cycles)
   * - only while a late tag is in flight (one that waited two cycles or more for its lane, which
       takes its engines in rotation), with the issued state read a cycle earlier
     - test=errors counts 75 drops on port B against 69; with the hold switched off, the same run
       passes, so even these rarer holds move the drop count
   * - no hold, but a command shown to its engine only from the cycle before its lane's turn
     - test=latency fails: commands reach their engines 5.12 and 6.12 core cycles after the FIFO write
       of their closing word

Trial ECO layout
----------------

The release 1.1 planner copies the fan-in cones of every changed register. Here the bank's write take
feeds some 2,600 registers of the result crossbar and banks, so the planner first copied 2,167 cones
(3,678 new cells). The planner gained hints, which name a released net by its function of registers
and replace it. With the write take, the stage load and the stage free of each bank hinted, 84 nets are
replaced and 169 cones copied (565 new cells). The ECO stage gained several host units, each with its
own leaf and scan chain, and the handling of the hold marks that an earlier ECO leaves in its
database. The trial on the release 1.2 database, with the first hold above, gave::

    eco3: before: setup 3.1 ps, hold 3.8 ps
    eco3: 565 cells added, 18 of them registers
    eco3: 475 dead release cells removed
    eco3: routed: setup -2714.8 ps, hold -21.5 ps
    eco3: after: setup -503.1 ps, hold 3.8 ps
    u_backend.u_crossbar.write_data[72]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1106.40 1609.45 -503.05 (VIOLATED)

On release 1.2's own layout the paths that a different hold would lengthen have this setup slack at SS::

    u_backend.g_bank[2].u_bank.mem_we$_SDFF_PP0_/D            132.65 (MET)
    u_backend.u_scoreboard.done[198]$_SDFF_PP0_/D             95.73 (MET)
    u_backend.u_crossbar.write_data[223]$_DFFE_PP_/D          68.60 (MET)

The drop count of test=errors thus depends on when ordinary results are written, to within a cycle,
which the interface does not bound, so any hold of an ordinary result fails that run, and the bench
engines, at four cycles or more, never answer fast enough to race a tag's issue. A fifth form leaves
the stage load alone: a write whose tag is not yet issued, while a tag is in flight, stays in the
bank's own address and data registers and is checked again through the scoreboard's port, up to three
times. Ordinary results are never held, and every run of the bench passes with it in the simulator,
the four new phases among them (786 responses per 1,000 cycles, latency slack 4,636 ps). Its synthesis
adds 462 cells and 54 registers. Its patch plan, though, copies the cones of 2,214 registers (8,614
new cells): the scoreboard's state flops read the check row through logic that the planner does not
reach even when the row's loads are hinted one by one, so the check's new row and valid reach them
only through copied cones. No layout was tried with it.

Not run
-------

No sign-off, project check or equivalence proof was run on any release 1.3 form. The bench with the
new phases ran in the simulator only; in Verilator the new phases add about two seconds to a bench that
already takes 40.2 seconds on release 1.2 (the sign-off command asks for under 40 seconds together).
The retire and ring unit benches pass on the first form; the dispatch unit bench does not build on any
release since 1.1. Release 1.2's ECO stage rerun with the changed stage script gave the same database;
release 1.1's stage was not rerun.
