Clock tree trial on a scan-stitched placement
=============================================

The clock tree stage was first run on a trial placement made in a separate build folder from the WQ_DEPTH 3
netlist (116,670 cells, 38,530 flops, outline side 276.48 um): scan swap, plain global placement, stitch, repair
and detailed placement, no setup repair. Data-path slack is therefore not meaningful here, only the trees are.

Gated branches
--------------

With ``clock_tree_synthesis -clk_nets`` naming the core_clk trunk's root and the RX and ring pins, the
registers behind the 192 clock gates got no tree at all (one gate drove 64 flops at 644 ps slew on a small test
design). Naming every gate output as well gave each gated net a tree of its own, but the tree builder did not
balance those trees against the main one::

    Clock core_clk
     794.99 source latency u_backend.u_crossbar.g_port[0].g_bank[0].g_entry[2].value[19]$_DFF_P_/CLK ^
    -431.10 target latency u_backend.u_crossbar.write_data[19]$_DFFE_PP_/CLK ^

Without ``-clk_nets`` the tree builder starts at the root net behind the trunk, which it may not touch (the trunk
buffers and nets are ``set_dont_touch``), places the clock gates early and balances their branches. The trunk
survives as built.

Insertion
---------

The first balanced tree used RVT buffers and a trunk buffer every 45 um, with the first one 45 um from the pin.
The port's driver then drove that first wire alone, and the five trunk buffers took 190 ps before the root. The
tree buffers were changed to SLVT (x8, x12f and x16f; about 300 cells, far below the SLVT share), the first trunk
buffer was placed at the pin with one every 110 um after it, and the leaf clusters were widened to 30 sinks and
50 um.

=================================  ==========================  =======================
Figure (tree builder's estimate)   RVT, trunk every 45 um      SLVT, trunk at the pin
=================================  ==========================  =======================
core_clk latency                   431 to 795 ps (gated)       321 to 356 ps
core_clk skew                      357 ps                      35 ps
rxa_clk / rxb_clk latency          151 to 183 ps               98 to 106 ps
ring_clk latency                   150 ps                      118 ps
=================================  ==========================  =======================

The SRAM clock pins were first hung directly on the leaf of the nearest ungated flop. That leaf then drove a
large macro pin and became the latest in the tree (444 ps). Each macro now has a leaf buffer of its own on the
same parent net.

Not settled
-----------

The insertion stays about 10 ps above the 350 ps budget in the estimate. The trunk is estimated with the M5 wire
value, and routing on M6 and M7 should take some of that back, which only extraction of the routed design
shows (see the first routed layout).
