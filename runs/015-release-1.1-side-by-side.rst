Release 1.1: both configurations side by side, and a review of the bench
=========================================================================

Release 1.1 was signed off in runs/014 with the two sign-off runs of ``make signoff`` one after the other,
because side by side at 4 jobs each they had used 44.9 GB of the machine's 48 within four minutes. This record
covers a clean run with the two side by side at 3 jobs each, and a review of the release 1.1 testbench against
the survivors of two review draws of mutants, which found that the interface promised the refilled credit limit
one control word early.

Side by side
------------

``make signoff`` now starts the two configurations together, ``terrapin_lar_eco1`` pinned to cores 0-6 and
``terrapin_lar`` to cores 7-13, each with 3 tools at a time (``SIGNOFF_SIDE_JOBS``). ``SIGNOFF_SIDE = 0`` runs
them one after the other at ``SIGNOFF_CORES`` jobs, as before. In a fresh clone of d3120c2 with ``build/`` a link
to an empty folder, the target rebuilt release 1.0 and the ECO to GDS in 30 minutes and then ran both
configurations with ``--record``. Both passed, with the figures of runs/014, and the target's own checks and
proofs passed after them (exit 0 after 3 hours 11 minutes)::

    terrapin_lar_eco1 (cores 0-6, 3 jobs)
    PASS  frozen       7 of 7 items passed, 310 s
    PASS  equiv        6 of 6 items passed, 758 s
    PASS  bench        18 of 18 items passed, 1135 s
    PASS  mutants      2 of 2 items passed, 4987 s
    PASS  clocks       28 of 28 items passed, 9268 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS terrapin_lar_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    terrapin_lar (cores 7-13, 3 jobs)
    PASS  routing      6 of 6 items passed, 2956 s
    PASS  sdc          25 of 25 items passed, 9747 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS terrapin_lar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Neither run changed runs/signoff.csv. The release 1.0 DEF matched its recorded hash (126947e8...) and the ECO's
DEF was that of runs/013 byte for byte (12c13425...). The own checks (``make checks`` and ``checks-eco1``) and
both equivalence proofs of the ECO's netlists passed as in runs/014.

At 3 jobs each the two runs took 155 and 162 minutes, against 88 and 93 minutes one after the other at 8 jobs
in runs/014, so the sign-off part of the target took 162 minutes in place of 181.

Memory in use, sampled every 10 s by a script outside the repository, peaked at 47.0 GB of the machine's 47.0 GB
(22:41:20), while each configuration's routing check held a tile session of 9.0 and 7.6 GB beside the two
sign-off processes of 13.8 and 10.1 GB and a timing audit of 3.4 GB. It stood at 44 GB or more in 15 samples,
all in the first 40 minutes of the two runs, and at about 32 GB in the last hour, when only the timing audits
ran. No process was killed, but the margin was nil: a machine with less memory, or any other work beside
the two runs, needs ``SIGNOFF_SIDE = 0``. Lower jobs would not help much, since each run's routing tile and
its own process make up most of the peak.

Review of the bench
-------------------

The survivors of the review draws of runs/014 (seeds 2 and 3) were taken up in the release 1.1 bench, with every
new check stated from the interface and the specification. Each kill was first shown on a copy of the patched
RTL with the one expression changed by hand, where the same run passes unchanged. The new phases are:

* ``test=stall``: a deep-queue phase on each port, with the port's XOFF words lost on the link. 24 commands
  pass through the queue, 32 then wait for engines 0 to 3 while a command to engine 5 must pass them, engine 0
  takes two of its commands while four more arrive for the others, and with every engine held 48 commands must
  fit with no discard before the next burst is discarded whole. Commands of one port to one engine must leave
  in their arrival order (the interface, sections Engine ports and Where requests meet).
* ``test=latency``: a phase that puts each engine last in a burst, with the closing word right behind the
  last key word, after the queue has been used.
* ``test=errors``: in the fault phase of each port, illegal control bits 110 on the last key word with a
  closing word that opens an empty burst, and a burst of nine commands sent while the port is in RESYNC.
* ``test=ring``: channel 0 of each port restarts with its first echo only in a control word that fails its CRC.
* A refill check in every run: after the flag of a channel clears, its credit limit must be refilled from
  its free tags (at most 127) until the host sends on it.

The refill check, written from the interface's words that the first control word with the flag clear may still
show a limit of 0, failed on the unchanged design ten times in five runs (``test=errors``, ``rx_reset``,
``core_reset``, ``retire`` and ``ring_check``), each time in the control word right after the clearing one
(with a debugging print of each report)::

    DBG 486.238 report 4 limit 0 flags 00000000     (flag clears)
    DBG 487.127 report 5 limit 0 flags 00000000
    [487.127 ns] FAIL channel 13: credit limit 0 reported 1 control words after its flag cleared, expected its 64 free tags
    DBG 488.016 report 6 limit 64 flags 00000000

The block takes the limit into a control word a cycle before the flag, so the limit lags the flag by two words.
A host then waits one core cycle longer for credit than the interface said, which loses nothing, so the
interface and the integration notes now allow a limit of 0 in the clearing word and the next one, and the block
is unchanged (review table, F8). The release 1.0 RTL is the same in this path, read from the RTL patch and not
run. The check at the corrected bound passes in every run (c1f639a) and still catches control mutant 103.

With every phase in place (69f8065), all twelve runs pass on the patched design in the two-state simulator.
Four runs grew, in simulated core cycles, and the others are as before, as are the figures that the runs
print (785 responses per 1,000 cycles, 4,661 ps of least latency slack):

=================  ========  ========
Run                Before    After
=================  ========  ========
``test=latency``   4,065     5,865
``test=errors``    62,108    71,299
``test=stall``     13,511    24,503
``test=ring``      27,578    29,355
=================  ========  ========

The command's review draws (``--only mutants --seed 2`` and ``--seed 3``) ran on the bench of b6deb3b and again
after each later phase. On the final bench:

.. list-table::
   :header-rows: 1
   :widths: 6 10 40 44

   * - Draw
     - Mutant
     - Change
     - Outcome
   * - 2
     - 25
     - bank 0's ``pick_valid`` stuck at 0 in ``pick_open`` (``result_crossbar``)
     - survives: by reading, bank 0 picks again while a read holds its write stage, which only reorders its writes, and no rule bounds that order or time
   * - 2
     - 97 (ctl)
     - bit 63 stuck at 1 where port A's parser takes a burst's channel
     - survives: reasoned equivalent at the ports, since the channel is read only with a command, and none follows a word with ``sop`` = 0 before a ``sop`` = 1 word reloads it
   * - 2
     - 102 (ctl)
     - a control bit stuck at 0 in port B's CRC step
     - killed (``test=errors``, control bits 110)
   * - 2
     - 103 (ctl)
     - ``echo_seen`` stuck at 0 in a port B refill
     - killed (refill check, seven runs)
   * - 2
     - 105 (ctl)
     - the write-field capture condition stuck at 1
     - survives; reasoned unobservable (runs/014)
   * - 3
     - 10
     - port B's burst command count held in reset
     - killed (``test=errors``, nine in RESYNC)
   * - 3
     - 23
     - a queue entry's valid inverted in ``queued_for``
     - killed (``test=latency``, each engine last)
   * - 3
     - 29
     - entry 20's compare takes entry 4 in port A's ``move_entry``
     - killed (``test=stall``, engine 0 step)
   * - 3
     - 91 (ctl)
     - the write-field capture condition inverted
     - survives; reasoned unobservable (runs/014)
   * - 3
     - 101 (ctl)
     - port B's ``report_valid`` inverted in channel 0's ``echo_seen``
     - killed (``test=ring``, echo with a bad CRC)
   * - 3
     - 107 (ctl)
     - entry 16's engine bit stuck at 1 in ``eligible``
     - killed (``test=stall``, deep queue)

On the final bench (9933555, whose bench is that of 69f8065), the seed-2 draw caught 29 of 30 general and 18 of
20 control mutants, and the seed-3 draw 30 of 30 and 19 of 20, with the survivors in the table. On the bench of
796a067 the seed-3 draw had caught 18 of 20 control mutants, with 101 among the survivors. On that of b6deb3b, the command's own draw caught 30 of 30 and 20 of 20, 3 control
mutants set aside as proved equivalent.

Mutant 29 survived the first form of the deep-queue phase. The command's mutant changes one compare, that of
payload entry 20, so entry 20 is freed when entry 4 leaves the queue, while the hand copy had changed the compare
of every entry. Freeing a waiting entry does harm only if a new command is written into it before it leaves,
which needs more than 20 entries in use and two new commands after entry 4 has gone. The engine 0 step does that
(796a067). With entry 20's compare changed by hand, ``test=stall`` then fails::

    [1920.478 ns] FAIL engine 0: command 79 arrived as key 00000000000000000000004f87ccf6cf profile 3b7d75, sent as key 00000000000000000000004f87ccf6cf profile 3b7d75 engine 3

Control mutant 101 was caught in ``test=errors`` on the bench of runs/014 and survived the first new bench, whose
fault steps changed that run's traffic; which word had caught it was not traced. By reading, the mutant moves
channel 0 of port B to READY in a FLAG cycle without a good control word while the last control word's echo bit
is set: in the cycle after the echoing word, which only delays READY, or at a control word that failed its CRC
but carried the echo. The interface uses no echo of a word that fails its CRC, so ``test=ring`` now restarts
channel 0 of each port with its first echo only in such a word, sent between bursts, and checks that the flag
stays set until a good word echoes (69f8065). With the change made by hand, the run fails::

    [24407.871 ns] FAIL channel 8: flag cleared after an echo in a control word that failed its CRC

A first form of that phase sent the word while other channels' bursts were in flight. The word closed a burst
in progress, which was discarded and put the port into RESYNC, so the phase failed on the unchanged design as
well. It now runs after the run's traffic has drained and waits until the port is idle.

Whole run on the final bench
----------------------------

The whole ECO configuration then ran on the final bench, at 2220492 in the clone of the side-by-side run, on its
unchanged layout (``make eco1`` rebuilt only the patched sources and their synthesis, to the same netlist), at 8
jobs on cores 0-7 beside CI, and without ``--record``, so that the record check compared its figures with
runs/signoff.csv. It passed in 91 minutes::

    PASS  bench        18 of 18 items passed, 126 s
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  frozen       7 of 7 items passed, 383 s
    PASS  gatesim      24 of 24 items passed, 916 s
    PASS  mutants      2 of 2 items passed, 1486 s
    PASS  routing      6 of 6 items passed, 5144 s
    PASS  sdc          25 of 25 items passed, 5473 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS terrapin_lar_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lines and branches stayed at 99.8% and 99.7%, and its own draw caught every general mutant and 95% of the control
mutants by the bench alone.

A reading of the new phases afterwards found two waits that went on silently when they timed out: the engine 0
step did not check that engine 0 took its two commands, and the bad-CRC echo did not check that the port had
gone idle. Both now fail (234ac1c). Each failure was seen on a copy with the wait cut short (``engine 0 took 0
of 2 commands``, ``port still busy after 1000 cycles``), and all twelve runs pass with the same cycle counts.
On 234ac1c, in the same clone, the checks that the bench feeds passed (``--only
lock,design,bench,coverage,mutants,gatesim``: bench 18 of 18, gatesim 24 of 24, lines 99.8% and branches 99.7%,
mutants 100% and control mutants 95% by the bench alone). That run is partial; the whole configuration was not
run again after this change.

Hand-off views
--------------

``make handoff-eco1`` in the clone of the side-by-side run built the release 1.1 views from its ECO layout and
passed every check of them in 6.5 minutes (``handoff: every view passed``). The netlist, abstract, parasitics,
the three timing models and the six SDC files equal those of the working checkout, byte for byte. The GDS files
have the same 25,775,409 records and differ only in the 279 library and structure headers, which hold the times
at which the file was written.

CI
--

``.ci/run`` in a fresh clone of 2220492 with an empty ``HOME``, on cores 8-14 beside the whole run above, passed
in 27.4 minutes. Its mutant check of the ECO configuration caught 100% of the general and 95% of the control
mutants by the bench alone. CI passed again in a fresh clone of 234ac1c, with an empty ``HOME``, in 21.8
minutes. The later commits change only the records.

Not run
-------

The four-state simulator did not run the new phases. No proof backs the reasoning on mutants 25, 91, 97 and 105
of the review draws. The release 1.0 design was not run with the refill check. The release 1.1 abstract has not been placed in a
chip.
