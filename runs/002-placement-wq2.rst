First placement on the L-shaped floorplan
=========================================

Commit 5d95063, WQ_DEPTH 2, in a clean clone: synthesis, floorplan, power grid, scan swap, global placement, scan
stitch (20 chains), repair and detailed placement, 8 threads.

=====================================  ==================================
Figure                                 Value
=====================================  ==================================
synthesized cells                      110,457 (34,123 flip-flops)
outline side S                         267.84 um (L-shaped core 51,508 um2)
placed cells                           126,347 and 6,948 taps
utilization (cells, taps, macros)      52.9%
setup WNS / TNS at SS, register paths  -55.5 ps / -996.7 ps
hold WNS at FF, ideal clocks           -5.1 ps
global-route estimate                  27.5% of capacity, overflow 29
=====================================  ==================================

The worst register path runs from the command queue's valid bits of port A to the tag allocator's credit counter,
about 25 levels with a carry chain. Before repair the TX framer's CRC fold (crc_lag to tx_data, -294 ps) was worst,
since the TX output flops stand at the lane pins and the CRC logic follows them across the die. Repair closed that
path at placement.

The TX window paths (-178 ps and -126 ps) compare each TX output with its forwarded clock, which has no latency
before the clock tree, and are judged after it.

The hot spot of the global-route estimate (95% at one gcell) is at the inner corner of the L, where the lanes, the
parsers and the command queues meet. The overflow of 29 is on M4 and M6.

Fix that followed: the command queue and the credit sum were changed in the RTL (register the queue-to-slot move,
keep the payload in place), to be judged at the next placement.
