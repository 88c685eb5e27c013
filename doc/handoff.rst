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

    make handoff HANDOFF_FROM=build/snap/007

The views are written into ``build/handoff`` (``HANDOFF_DIR``), with the logs
and scratch files in ``build/handoff/work``. The target ends with
``make handoff-check``, which fails if a view is missing or empty, or if the
abstract or a timing model fails its check below. ``make handoff-check-test``
links the views into a scratch folder, empties the FF model, and passes only
if the check then fails.

Views
-----

========================  ==================================================
File                      Contents
========================  ==================================================
terrapin_lar.gds          The merged layout of the final stage, copied
terrapin_lar.v            The routed netlist, copied
terrapin_lar_func.sdc     Functional mode constraints, copied
terrapin_lar_shift.sdc    Scan shift mode constraints, copied
terrapin_lar.lef          Abstract of the routed block
terrapin_lar.spef         Parasitics of the routed layout, for every corner
terrapin_lar_SS.lib       Timing model at SS, 0.63 V, 100 C
terrapin_lar_TT.lib       Timing model at TT
terrapin_lar_FF.lib       Timing model at FF
========================  ==================================================

The SDC files source the sign-off command's helper (``/opt/signoff/sdc.tcl``),
which sets the engine, result, ring and scan port delays against the mean
clock arrival of the routed layout. You must therefore read them with the
block's routed netlist and parasitics, and the helper must be installed where
you time the block.

Abstract
~~~~~~~~

``flow/handoff_layout.tcl`` reads the final DEF and writes the abstract with
``write_abstract_lef`` at its default bloat factor. The macro is
``CLASS BLOCK`` and has all 2,757 signal pins on M4 and M5 as placed, and
VDD and VSS as M9 pins. The M8 straps are obstructions, because the power
grid puts its pins on M9 alone. Every layer from M1 to M9 carries
obstructions grown from the routed shapes.

A LEF macro outline is a rectangle, so ``SIZE`` is the full 263.52 um square.
The kit's technology LEF has no OVERLAP layer, so the L cannot be given as a
polygon. Instead the writer covers the notch with an obstruction on every
layer, and the check confirms that it does. Note that this closes the notch
to the chip as well. The PCS macros planned for the notch would overlap the
block's rectangle, and the chip router cannot reach the lane pins on the notch
edges from inside the notch. You must settle this at the chip level before
the PCS macros are placed (for example with a technology LEF that has an
OVERLAP layer, or an abstract with routing channels cut into the notch in
front of the lane pins).

Parasitics
~~~~~~~~~~

The same script extracts the routed layout with the kit's RC rules
(``rcx_patterns.rules``), which hold one model only. One SPEF therefore
serves SS, TT and FF, and the timing models are built from it.

Timing models
~~~~~~~~~~~~~

``flow/handoff_timing.tcl`` writes one model a session, with only that
corner's Liberty loaded (every threshold of the cells, and the SRAM's typical
view in all three). With several corners loaded, the fast model would get the
slow corner's clock-to-output and hide hold misses at the chip. Each session
reads the final DEF, the SPEF and the functional SDC without its
``set_driving_cell`` line, since the slow buffer named there would add its
delay (about 25 ps) to every arc of the model. The shift mode has no model.

Checks
------

``flow/handoff_check_lef.tcl`` reads the abstract back in OpenROAD on the
technology LEF. It checks the class, that every pin has a shape, that signal
pins lie on M2 to M7, that VDD and VSS have M9 shapes, and that each of M1 to
M9 has obstructions covering the whole notch.

``flow/handoff_check_lib.tcl`` loads the three models in sta, each as a corner
of its own, and links a probe netlist around the block that connects the
single-bit ports of every clock domain. It checks that core_clk, rxa_clk,
rxb_clk and ring_clk are register clocks in every model, that the arcs below
exist, and that every clock-to-output delay shrinks from SS to TT to FF.

Results on the saved layout 007 (latest delay of each arc):

==============================  ========  ========  ========
Arc                             SS (ps)   TT (ps)   FF (ps)
==============================  ========  ========  ========
core_clk to txa_valid, clk-q    445.2     336.7     278.2
core_clk to txb_valid, clk-q    446.9     340.4     283.4
core_clk to txa_clk             487.3     368.2     304.9
core_clk to txb_clk             494.2     377.2     315.7
rxa_clk to rxa_valid, setup     -12.9     -19.1     -20.5
rxa_clk to rxa_valid, hold      64.2      55.9      50.4
rxb_clk to rxb_valid, setup     -12.1     -17.8     -20.9
ring_clk to ring_in_valid       178.1     110.0     70.8
ring_clk to ring_out_valid      325.2     229.2     175.4
==============================  ========  ========  ========

The abstract passed with 2,757 signal pins and the notch fully covered on M1
to M9. The whole target took one minute on that layout:

============================  ==========  ========
Step                          Size        Time
============================  ==========  ========
GDS, netlist and SDC copies   266 MB      a few s
Abstract and SPEF             3.8 MB,     6 s
                              195 MB
SS model                      7.5 MB      16 s
TT model                      7.3 MB      18 s
FF model                      7.3 MB      16 s
Checks                                    2 s
============================  ==========  ========

What is not checked
-------------------

- The models have not been compared with flat timing of the block's netlist
  and SPEF inside a chip, nor with the sign-off command's own parasitics.
- The setup and hold slack that each model session reports comes from the
  router's extraction and is not a sign-off figure.
- The abstract has not been placed and routed in a chip, and the GDS and
  netlist are copies that are judged by sign-off, not here.
- The shift mode has no timing model, and the SDC files are not resolved
  into plain SDC.
