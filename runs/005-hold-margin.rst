Hold margin at the clock tree
=============================

The first routed layout closed hold at both corners with 23,106 hold buffers, about one for every 1.5 scan
flops. Most of them sit on the scan paths, where each flop's SI is wired straight from its neighbour's QN, so
those paths are a clock-to-output time long and a 15 ps margin on top of the leaf-to-leaf skew needs a buffer on
nearly every one.

The clock tree stage now asks 5 ps of hold margin, as does the repair at global route (it asked 10). The ECO
keeps its 5 ps. The stages ran again from the same placement with the scripts of commit d044323.

=========================  ==================  ==================
Figure, after the ECO      margin 15 / 10 ps   margin 5 / 5 ps
=========================  ==================  ==================
hold buffers               23,106              14,739
cells (no taps or fill)    154,084             146,235
standard cell area         24,153 um2          23,562 um2
hold WNS                   +6.8 ps             +4.4 ps
setup WNS / TNS            -61.6 / -63,958 ps  -73.0 / -62,139 ps
worst path                 txa_valid           txa_valid
router markers             556                 556
=========================  ==================  ==================

The worse setup WNS is the same endpoint, txa_valid, driven by the shared core reset synchronizer (see the first
routed layout), and the TNS is lower. Hold at sign-off was not checked.
