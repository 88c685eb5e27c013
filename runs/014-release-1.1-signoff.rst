Release 1.1: sign-off of the ECO against its own synthesized netlist
=====================================================================

In runs/013 the sign-off command passed every check of ``terrapin_lar_eco1`` but its equivalence check, which
left 35 registers of the two burst parsers undecided, and the pending list held that check as a fault of the
command. This record covers the cause and its mending, the goal on nets rerouted, an attempt to run the two
configurations side by side, the clean run that signed release 1.1 off, and two review draws of mutants with the
bench runs that they led to.

The ECO's synthesized netlist
-----------------------------

The command's equivalence check proves the final netlist equal to the synthesized one. Release 1.1 named the
netlist that synthesis writes from the patched sources, whose burst parsers synthesis builds again: their CRC XOR
trees came out unlike those of the release 1.0 netlist that the ECO patches, and the check's SAT sweep could not
pair 35 of their registers, although the parsers are unchanged. A functional ECO's synthesized netlist is the
released one with the change, so the ECO now has one (``make eco1-netlist``): the patch planner of the ECO stage
runs again with release 1.0's synthesized netlist in place of the routed one, and ``flow/eco1_netlist.py``
applies its plan to that netlist's text in the ECO stage's order. In the working checkout::

    eco1_patch: plan 2: 2 nets replaced, 71 cones copied, 115 pins rewired, 558 new cells, 0 registers differ
    eco1_netlist: 558 cells added, 115 pins rewired
    eco1_netlist: 271 dead cells removed, 271 wires dropped

The sign-off command counts 94,401 cells in it, against 94,114 in release 1.0's synthesized netlist (558 added,
271 removed). The 23 new registers are
plain flops, as synthesis writes them, and take ``core_clk`` from the synthesized patched RTL, since the patch
leaves their clock to the layout's tree. The equivalence checker proved it equal to the patched RTL (``make
equivalence-eco1-netlist``: equivalent, exit 0, after 34 s on 4 threads). A first version declared the new wires
after the release cells that read them, and the checker refused the text (``a name declared twice``); the wires
now follow the declared ones.

On the routed ECO layout of the working checkout, the command's checks that read the synthesized netlist then
passed (``--only size,equiv,rtl,gatesim,structure,crossings``)::

    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 120 s
            note: nothing fails under the pending row terrapin_lar_eco1:equiv in signoff 1.6d: remove the row if its fault is mended
    PASS  crossings    7 of 7 items passed, 186 s
    PASS  gatesim      24 of 24 items passed, 340 s
    PASS  rtl          7 of 7 items passed, 431 s

The pending row was removed, so the pending list is empty. The row's reason, a fault of the command, was wrong:
the command judged the netlist that the configuration named.

The goal on nets rerouted
-------------------------

The specification (section Size of the ECO) estimates about 1,500 nets rerouted and sets the goal at twice that,
3,000, but the configuration of runs/013 held a stale ceiling of 11,200. It is now 3,000; the ECO reroutes 1,541.

Side by side
------------

The two configurations were to run side by side with pinned threads. The first clean clone, of
5ed3a55, started them side by side at 4 jobs each, pinned to cores 0-6 and 7-13. Within four minutes the machine
used 44.9 GB of its 48, of which the two sign-off processes themselves held 12.8 and 9.0 GB, three timer
sessions 2.1 to 3.2 GB and three simulator builds 1.4 to 1.8 GB. A memory guard, a script outside the repository that stops the release
configuration's run below 1.5 GB free, stopped it at 1.4 GB free, which ended the make as well. While the ECO's run later went alone at 8 jobs, beside a mutant draw on two
cores, the machine's memory in use peaked at 31.8 GB (sampled every 10 s), so the two do not fit together here, and ``make signoff`` runs them one after the
other at 8 jobs each. The same clone showed that ``make eco1`` left out the ECO's synthesized netlist: its
variable was set after the rule that lists it, so the rule saw an empty name, and the ECO's run had failed its
size and equivalence checks for want of the file. Both were mended in b784992.

Clean run, commit b784992
-------------------------

``make signoff`` in a fresh clone of b784992 with ``build/`` a link to an empty folder rebuilt every stage of
release 1.0 to GDS and the ECO to GDS in 18 minutes. The release 1.0 DEF matched its recorded hash, as the ECO
stage checks, and the ECO's DEF was the same, byte for byte, as that of runs/013 (SHA-256 12c13425...). The
ECO's synthesized netlist came out as in the working checkout (558 cells added, 115 pins rewired, 271 dead cells
removed). The command then ran on ``terrapin_lar_eco1`` with ``--record`` (88 minutes at 8 jobs)::

    PASS  size         2 of 2 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 238 s
    PASS  frozen       7 of 7 items passed, 352 s
            note: placement: frozen.except allows 273 changes
            note: clock_tree: frozen.except allows 23 changes
    PASS  rtl          7 of 7 items passed, 737 s
    PASS  gatesim      24 of 24 items passed, 832 s
    PASS  slack        39 of 39 items passed, 1400 s
    PASS  drc          3 of 3 items passed, 1463 s
    PASS  mutants      2 of 2 items passed, 1514 s
    PASS  routing      6 of 6 items passed, 4761 s
    PASS  clocks       28 of 28 items passed, 5267 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS terrapin_lar_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure that it wrote equals runs/013's but those of the synthesized netlist (94,401 cells, 94,215 logic
cells, against 93,130 and 93,011 of the resynthesized patched RTL): setup +4.5 ps and hold +3.3 ps at SS, power
84.5 mW, IR drop 0.91% on each rail, cells added 554, removed 273, resized and moved 0, nets rerouted 1,541,
line and branch coverage 99.8% and 99.7%, 30 of 30 mutants and 20 of 20 control mutants caught.

The release 1.0 configuration ran next in the same clone (93 minutes at 8 jobs; in its last hour a CI run and
mutant draws shared the machine). On its layout, the release run's byte for byte, it passed again and wrote the
same figures to runs/signoff.csv::

    PASS  routing      6 of 6 items passed, 4900 s
    PASS  clocks       28 of 28 items passed, 5574 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS terrapin_lar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then passed on both layouts (``make checks`` and ``checks-eco1``: scan shift through all
20 chains, four-state reset on RTL and netlist, clock tree, lane skew and cells). The lane skew report of the ECO
layout has the figures of runs/reports/013-lane-skew.rst, line for line. The equivalence checker proved the ECO's
final netlist (``make equivalence-eco1``: exit 0 after 35 s) and its synthesized netlist (``make
equivalence-eco1-netlist``: exit 0 after 37 s) equal to the patched RTL, and ``make signoff`` ended with exit 0.
The only file that the run changed was runs/signoff.csv, in the one row of the ECO's synthesized cells (94,401
for 93,130).

Review draws of mutants
-----------------------

The command draws its mutants from a fixed seed. Two other draws (``--only mutants --seed 2`` and ``--seed 3``)
were run on the patched design and the bench of b784992 in the working checkout, as a review of the bench. Each
passed the command's bars, with these survivors:

======  =========  ==============================================================  =====================================
Draw    Mutant     Change                                                          Outcome
======  =========  ==============================================================  =====================================
2       22         bit 0 of ``cfg_size - 1`` stuck at 1 in a port A retire         killed by the odd-ring phase of
                   arbiter's ring end (``retire_arbiter``)                         ``test=ring_check``
2       25         ``pick_valid`` of bank 0 stuck at 0 in ``pick_open``            survives; open
                   (``result_crossbar``)
2       97 (ctl)   bit 63 stuck at 1 where the parser takes a burst's channel      survives; open
                   from a control word (port A)
2       102 (ctl)  a control bit stuck at 0 in port B's CRC step                   survives; open
2       103 (ctl)  ``echo_seen`` stuck at 0 in a port B allocator's refill         survives; open
2       105 (ctl)  the write-field capture condition stuck at 1                    survives; reasoned unobservable
                   (``config_regs``)
3       10         port B's burst command count held in reset                      survives; open, see below
                   (``burst_parser``)
3       23         a queue entry's valid inverted in port B's ``queued_for``       survives; open
3       29         one bit of a constant inverted in port A's ``move_entry``       survives; open
3       91 (ctl)   the write-field capture condition inverted (``config_regs``)    survives; reasoned unobservable
3       107 (ctl)  an engine select bit stuck at 1 in port A's ``eligible``        survives; open
======  =========  ==============================================================  =====================================

Mutant 22 lies in logic that an even ring size hides, on one channel's ring end. The earlier runs give odd ring
sizes to few channels of port A (channels 2, 3 and 4 at some point of a run), and it went unseen there. A new
phase at the end of ``test=ring_check`` gives every channel a ring of 57 to 63 tags, at an odd base on every other
channel, and runs traffic until each ring has answered three times its size. As a run of its own
(``test=odd_rings``, seed 13) it took 5,600 cycles, and with it the seed-2 draw caught 29 of 30 general mutants.

Mutant 10 led to a phase that gives each burst fault alone to port B, as the first part of ``test=errors`` does for
port A. It did not kill the mutant. With the parser's command count held in reset on both ports by hand, that
phase and ``test=errors`` still passed and still saw each burst of nine commands discarded, so some other check
throws that burst away; it has not been traced, and the mutant stays open.

Both phases were first added as runs 13 and 14 of their own (9fc6620, 403eb68). CI on 403eb68 then failed the
command's design check, ``bench/runs: 14 runs (at most 12)``, since a bench has twelve runs at most. The two
phases now end runs 12 and 3 instead (``test=ring_check`` and ``test=errors``), whose watchdogs grew from 200 to
300 us and from 60 to 100 us; the twelve runs take 10.7 s together on one core each.

Mutants 91 and 105 change when the configuration registers take a write's fields from the ring node. The ring
node holds those fields from one launch to the next, launches only after the last acknowledge has fallen, and
after a ring reset only after a whole frame (60 ns, against the 16.9 ns of the check), so taking them in other
cycles takes the same values. This is reasoning from the RTL only; no proof at the level of the ring node and
configuration registers, which needs both clocks, was run. The other survivors lie in logic that release 1.1
does not change and were not analysed. None of the survivors lies in the logic that release 1.1 adds.

With both phases in place (43d5f47), the command's design, bench, coverage and mutant checks passed in the working
checkout. Bench 18 of 18 items, lines 99.8% and branches 99.7% as before. The seed-2 draw caught 29 of 30
general and 16 of 20 control mutants, with the survivors above but 22. The command's own draw caught 30 of 30
general mutants, and of the control mutants it listed 105 (a port B retire arbiter's disabled flag stuck at 0 in
``credit_ok``) as a survivor, which the clean run's mutant check had set aside as equivalent. Its proof log
ends after about 15 s of progress there, where the clean run's proof of the same mutant ended ``Property
proved`` after 33 s. The same happened in both CI runs below, while both whole runs of the configuration set the
mutant aside; only runs with ``--only`` cut its proof short. The cause was not found.

CI
--

``.ci/run`` in a fresh clone of 403eb68 with an empty ``HOME`` failed the command's design check (``bench/runs:
14 runs (at most 12)``), as above. In a fresh clone of 43d5f47, with an empty ``HOME``, on cores 4-10 beside the
release configuration's sign-off run, it passed in 27.5 minutes: lint, the unit benches, both configurations'
design, bench, coverage and mutant checks, the flow through placement, its early sign-off, equivalence of the
placed netlist, the tests of the project's checks and the four-state reset check. Its mutant check of the ECO
configuration also listed control mutant 105 as a survivor, as in the working checkout.

Whole run with the new phases
-----------------------------

The whole ECO configuration then ran again at bf0ef22, with the two new phases, in the working checkout on its
unchanged layout (``make eco1`` rebuilt only the patched RTL's synthesis and the ECO's synthesized netlist, both
as before), without ``--record`` and with nothing else on the machine: SIGNOFF PASS, 30 checks passed, the
record check comparing its figures with runs/signoff.csv (22 of 22 items), in 103 minutes at 8 jobs. Its mutant
check set control mutant 105 aside as equivalent again (95% of control mutants by the design's own bench).

Refactors after that run
------------------------

Three later commits change no output. The port B fault phase and the first part of ``test=errors`` share one
task (5d42c52): all twelve runs printed the same logs as before, line for line, and the design and bench checks
passed. The ECO netlist script finds the wires to drop in one pass (afd178d), and the two patch plans share their
options in the make rules (d2979e3): ``make eco1-netlist`` rebuilt the ECO's synthesized netlist the same, byte
for byte. CI in a fresh clone of d2979e3, with an empty ``HOME`` and nothing else on the machine, passed in 23.2
minutes, and its mutant check of the ECO configuration again listed control mutant 105 as a survivor, its proof
cut at about 15 s.

Not run
-------

The release 1.1 abstract has not been placed in a chip. ``CFG_REJECTS``'s 16-bit wrap
runs only in the ring unit testbench. The size-1 ring fault of both releases (review table, F7) is not mended.
