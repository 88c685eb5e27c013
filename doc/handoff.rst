Terrapin-LAR hand-off views
===========================

Terrapin-LAR is handed to chip integration as a hardened block: a routed
ASAP7 layout of 263.52 um square with its southwest quarter notched out,
eight fakeram_256x64 macros inside, signals on M2 to M7 and the supply on M8
and M9. The views below are built from the final stage of the flow and are
never committed.

Building the views
------------------

Run ``make handoff``. It takes the final stage in ``build/flow`` and builds
it first if needed. To hand off a saved copy of the flow's results, name its
folder::

    make handoff HANDOFF_FROM=FOLDER

The views are written into ``build/handoff`` (``HANDOFF_DIR``), with the logs
and scratch files in ``build/handoff/work``. ``HANDOFF_THREADS`` (3) sets the
router's threads and the number of timer sessions that run at once. The target
ends with ``make handoff-check``, which fails if a view is missing or empty, or
if the abstract, a timing model or an SDC file fails its check below.
``make handoff-check-test`` shows that each check fails on broken copies of
the views.

The views of release 1.1 come from the ECO layout in ``build/eco1``. Run
``make handoff-eco1``, which builds the ECO layout first if needed and writes
the same views, with the same checks, into ``build/handoff_eco1``. The views
of release 1.0 stay what ``make handoff`` builds. On the layout of runs/013
every view of release 1.1 passed its checks (the abstract, the three timing
models and the six SDC files, each within 0.1 ps of the sign-off timer's
figures), in about 5 minutes on 3 threads.

The views of release 1.2 come from its ECO layout in ``build/eco2``: run
``make handoff-eco2``, which writes them into ``build/handoff_eco2`` with the
same checks. On the layouts of the release 1.2 release run (runs/016) the
views of all three releases were built and every view passed, in 11.7
(release 1.2), 13.8 (release 1.0) and 12.0 (release 1.1) minutes on 3
threads. Release 1.2 keeps release 1.1's ports, pins, outline and clock tree,
and the three LEF abstracts came out as one file, byte for byte.

The views of release 1.3 come from its ECO layout in ``build/eco3``: run
``make handoff-eco3``, which writes them into ``build/handoff_eco3``. On the
rebuilt release 1.3 layout (runs/018) every view passed, in 27.3 minutes on 3
threads beside a sign-off run, and its LEF abstract is release 1.2's, byte for
byte. Run the
hand-off targets one after the other: two make calls that overlap in one
build folder share the content stamps' scratch files, and one of them then
stops.

Views
-----

============================  ================================================
File                          Contents
============================  ================================================
terrapin_lar.gds              The merged layout of the final stage, copied
terrapin_lar.v                The routed netlist, copied
terrapin_lar.lef              Abstract of the routed block over the L
terrapin_lar.spef             Parasitics of the routed layout, for every corner
terrapin_lar_SS.lib           Timing model at SS, 0.63 V, 100 C
terrapin_lar_TT.lib           Timing model at TT
terrapin_lar_FF.lib           Timing model at FF
terrapin_lar_func_SS.sdc      Functional mode constraints at SS, plain SDC
terrapin_lar_func_TT.sdc      The same at TT
terrapin_lar_func_FF.sdc      The same at FF
terrapin_lar_shift_SS.sdc     Scan shift mode constraints at SS, plain SDC
terrapin_lar_shift_TT.sdc     The same at TT
terrapin_lar_shift_FF.sdc     The same at FF
============================  ================================================

Constraints
~~~~~~~~~~~

The source constraints (``constraints/func.sdc`` and ``constraints/shift.sdc``)
set the engine, result, ring and scan port delays against the mean clock
arrival of the routed layout, through a helper of the sign-off command that
names a register clock pin as the reference pin of each delay. The hand-off
SDC files need neither the helper nor the reference pins, so you can read them
in any timer with the netlist, the SPEF and the kit's Liberty.

Each file is written by ``flow/handoff_sdc.tcl`` in a timer session of its own
mode and corner, on the hand-off netlist and SPEF with that corner's Liberty.
The session reads the source constraints on the built clock tree, writes them
back with ``write_sdc``, and replaces each reference pin by the clock arrival
at that pin: a ``-max`` delay takes the late arrival and a ``-min`` delay the
early one, added to an input delay and taken off an output delay. This is how
the timer itself reads a reference pin, since an output path also gets the
reconvergence credit of the whole clock path to that pin. Because the arrival
differs from corner to corner, every corner has its own file (at SS the
core_clk reference pin of runs/012 lies at 266.7 ps early and 314.7 ps late).
The writing session also records the worst setup and hold slack of every
clock group and of a path group for the ports of each interface (engine,
result, ring, scan, RX and TX, in and out).

The check runs ``flow/handoff_check_sdc.tcl`` in a fresh timer session for
each file, with only the netlist, the SPEF and the corner's Liberty (the
SRAM's view included). It fails if the reader prints a warning or an error,
such as an object that matches nothing, or if any of the recorded figures
differs by more than 0.1 ps (``HANDOFF_SDC_TOLERANCE``) from the fresh
session's figure. Both sessions use the same timer, so a correctly resolved
file reads exactly the same slack. The router's timer was not used, because
it read a core_clk path of runs/009 5.2 ps apart from the open timer and
would have needed a tolerance that hides a wrong delay. Note that another
timer that gives a reference pin less reconvergence credit would read the
source constraints tighter on output paths than these files.

Abstract
~~~~~~~~

``flow/handoff_layout.tcl`` writes an abstract of the final DEF for its pins,
and ``flow/handoff_abstract.py`` then replaces its obstructions. The macro is
``CLASS BLOCK`` and has all 2,757 signal pins on M4 and M5 as placed, and VDD
and VSS as M9 pins. On each of M1 to M9 the obstructions cover the L, apart
from each pin shape grown by one minimum width of its layer (the minimum
spacing of every ASAP7 routing layer), and apart from a channel on the pin's
layer from the notch edge to each of the 278 lane pins. A channel is as wide
as its pin plus one minimum width on each side. The notch holds no
obstruction on any layer.

A LEF macro outline is a rectangle, so ``SIZE`` is the full 263.52 um square,
and the notch of 131.76 um square at its southwest corner lies inside it. The
kit's technology LEF has no OVERLAP layer, so the abstract cannot give the L
itself. You must therefore allow the PCS macros to overlap the block's
rectangle at the chip level, in one of two ways:

- Add an OVERLAP layer to the chip's copy of the technology LEF and give the
  block an OVERLAP obstruction of the two rectangles of the L,
  (131.76, 0) to (263.52, 131.76) and (0, 131.76) to (263.52, 263.52), so
  that the placer and checker see the true outline.
- Or place the PCS macros as fixed instances inside the notch and exempt the
  pairs of each PCS macro and this block from the overlap check.

The PCS macros must stay inside the notch, and their pins must reach the lane
pins through the channels (port A on M5 from the south, port B on M4 from the
west). The lane pins start 0.096 um inside the notch edges, which keeps the
end-of-line rules of M4 and M5 between the chip's wire and the block.

Parasitics
~~~~~~~~~~

The same session extracts the routed layout with the kit's RC rules
(``rcx_patterns.rules``), which hold one model only. One SPEF therefore
serves SS, TT and FF, and the timing models and SDC files are built from it.

Timing models
~~~~~~~~~~~~~

``flow/handoff_timing.tcl`` writes one model a session, with only that
corner's Liberty loaded (every threshold of the cells, and the SRAM's typical
view in all three). With several corners loaded, the fast model would get the
slow corner's clock-to-output and hide hold misses at the chip. Each session
reads the final DEF, the SPEF and the functional source constraints without
their ``set_driving_cell`` line, since the slow buffer named there would add
its delay (about 25 ps) to every arc of the model. The shift mode has no
model.

The tables below are printed by ``make handoff-tables`` (with the script
``flow/handoff_tables.tcl``) from the three models into
``build/handoff/model_tables.rst``, whose first line says so. Rerun it on the
signed-off layout and paste its output here. Each range spans every bit of
the interface and both edges. A model gives each arc twice, its early times
in the group with an SDF condition, so setup is taken from the late group,
hold from the early group, and clock-to-output from the least early to the
greatest late value. The TX window compares each group's outputs with the
same group's rising forwarded clock. Outputs are loaded with 5 fF.

The SRAM has only a typical view, and the model sessions load it at every
corner. Any SS or FF figure below that a path through an SRAM macro sets is
therefore an estimate, as is the worst slack that each model session reports
where an SRAM path binds it. Whether any of these port arcs passes through an
SRAM macro was not checked, so treat the SS and FF tables as estimates until
it is.

Port arcs of the models of runs/012:

.. Generated by flow/handoff_tables.tcl (make handoff-tables) from the timing models of runs/012.

RX lanes
^^^^^^^^

=====================  ============  ============  ============
Arc                    SS (ps)       TT (ps)       FF (ps)
=====================  ============  ============  ============
rxa setup to rxa_clk   22.1 to 34.9  3.2 to 10.7   -5.0 to -0.6
rxa hold from rxa_clk  11.8 to 20.5  17.2 to 27.5  22.9 to 32.1
rxb setup to rxb_clk   22.4 to 36.1  3.5 to 12.9   -5.1 to -1.1
rxb hold from rxb_clk  12.2 to 20.7  18.0 to 27.4  23.7 to 31.5
=====================  ============  ============  ============

TX lanes
^^^^^^^^

==========================  ==============  ==============  ==============
Arc                         SS (ps)         TT (ps)         FF (ps)
==========================  ==============  ==============  ==============
core_clk to txa signals     419.8 to 450.4  316.6 to 339.4  261.0 to 279.3
core_clk to txa_clk rising  434.1 to 455.4  331.9 to 347.4  276.4 to 288.5
txa signals from txa_clk    -14.3 to -5.1   -15.3 to -7.9   -15.4 to -9.3
core_clk to txb signals     414.7 to 444.2  313.8 to 335.3  259.7 to 277.0
core_clk to txb_clk rising  428.9 to 449.6  330.8 to 345.8  277.8 to 289.5
txb signals from txb_clk    -14.2 to -5.4   -17.0 to -10.5  -18.1 to -12.5
==========================  ==============  ==============  ==============

Engine and result ports
^^^^^^^^^^^^^^^^^^^^^^^

====================================================  ===============  ==============  ==============
Arc                                                   SS (ps)          TT (ps)         FF (ps)
====================================================  ===============  ==============  ==============
eng_ready setup                                       -17.3 to 79.9    -39.3 to 25.0   -50.5 to -9.8
eng_ready hold                                        166.7 to 188.2   149.5 to 167.9  143.9 to 158.7
core_clk to eng_valid, eng_key, eng_profile, eng_tag  370.9 to 582.3   284.6 to 447.1  238.3 to 374.6
res_valid, res_data, res_tag setup                    -173.7 to 117.5  -144.0 to 73.7  -129.3 to 51.7
res_valid, res_data, res_tag hold                     23.2 to 244.8    57.8 to 194.2   80.3 to 172.0
core_clk to res_ready                                 433.1 to 582.0   327.5 to 452.3  269.9 to 383.2
====================================================  ===============  ==============  ==============

Checks
------

``flow/handoff_check_lef.tcl`` reads the abstract back in OpenROAD on the
technology LEF. It checks the class, that every pin has a shape, that signal
pins lie on M2 to M7, and that VDD and VSS have M9 shapes. It then fails if
any obstruction lies in the notch, if a lane pin is not on a notch edge or
has an obstruction on its layer in its channel, if the number of lane pin
shapes is not 278, or if on any of M1 to M9 the obstructions, the grown pin
shapes and the channels together leave any part of the L open.
``make handoff-check-lef-test`` builds three broken copies, one with the
first M3 obstruction removed, one with an M2 obstruction in the notch and one
with an M5 obstruction in front of rxa_valid, and passes only if the check
fails on each.

``flow/handoff_check_lib.tcl`` loads the three models in the timer, each as a
corner of its own, and links a probe netlist around the block that connects
the single-bit ports of every clock domain. It checks that core_clk, rxa_clk,
rxb_clk and ring_clk are register clocks in every model, that a few arcs
exist, and that every clock-to-output delay shrinks from SS to TT to FF.
``make handoff-check-test`` links the views into a scratch folder, empties
the FF model, and passes only if the check then fails.

The SDC check is described above. ``make handoff-check-sdc-test`` builds two
broken copies of the functional SS file, one with a delay on a port that the
block does not have, and one with the engine outputs' ``-max`` delay put back
to the source's 445 ps as if its reference pin had been dropped. It passes
only if the check fails on both.

Results on runs/012
-------------------

``make handoff`` after ``make signoff`` in the clean checkout of the release
commit (17823d9) built every view and passed every check in 5 min 38 s, with
three threads. Its views are the same files, byte for byte, as those built
earlier from a saved copy of the same layout, whose step times are given
below. The abstract check found the L covered on M1 to M9
and all 278 lane channels clear, and each of the six SDC files matched its 29
figures within 0.1 ps. The same check failed on the abstract as the writer
gives it (obstructions over the whole notch, every lane channel blocked, and
3,200 to 37,300 um2 of the L open per layer between routed shapes).
``make handoff-check-test`` failed each broken copy as it must, in 1 min 23 s.

================================  ===================================
Step                              Time
================================  ===================================
Abstract and SPEF                 7 s
Six SDC files                     101 to 129 s each, three at once
SS, TT and FF models              18 to 31 s each
Checks                            about 2.5 min, mostly the SDC files
The whole target                  7 min 52 s
================================  ===================================

The times were taken on a machine shared with other jobs.

What is not checked
-------------------

- The models have not been compared with flat timing of the block's netlist
  and SPEF inside a chip, nor with the sign-off command's own parasitics.
- The setup and hold slack of the model and SDC sessions comes from the
  router's extraction and is not a sign-off figure.
- The abstract has not been placed and routed in a chip. The check does not
  look for obstructions over pins other than the lane pins.
- The GDS and netlist are copies that are judged by sign-off, not here.
- The shift mode has no timing model.
