Clean global and detailed route on the current RTL
===================================================

These runs start from synthesis of the RTL at commit 95bbefd (the credit adder, the queue search and the per-lane
TX reset synchronizers are in) and run every stage to GDS, 8 threads, without ROUTE_PAST_OVERFLOW. The first ran
the scripts of commit e33fcf1 on the constraints that still bounded scan_en from the mean core_clk arrival, and the
last ran commit 1a130c5 on the constraints of 8ecd500, which take scan_en as an asynchronous input. Synthesis gives
93,900 cells with 34,773 flops and 16,586 um2 of cells. Slacks are from the parasitics that the ECO stage extracts
after its repair.

Notch pins
----------

All 556 markers of the earlier layouts sat where a lane pin ended on the notch edge, which the router takes for an
obstruction. The pins now start 0.096 um (two M4 or M5 tracks) inside the die, clear of the 0.04 um end-to-end
spacing and the 0.048 um end-of-line keep-out. Detailed routing and the ECO's reroute end with no marker.

M6 overflow
-----------

The ten hot edges lay under an M8 strap. Each stack from an M5 strap to a 1.6 um M8 strap was a 20 by 1 via array,
which left a 0.046 by 1.54 um pad on M6 every 4.32 um along every M8 strap, for example::

    VDD via VIA56_20_1_78_78 box 72.492 257.892 72.612 259.428

so 24 M6 tracks under each strap were cut into 4.32 um pieces. The connection from M5 to M8 now takes two rows of
cuts (``-max_rows 2``), which keeps the pad to about three tracks. A first try with four rows routed clean before
repair, but after repair it left one edge, and 21 edges under the straps by the engine band when every net was
routed again. With two rows, global route ends with no overflow before and after repair. Where an incremental
route after repair overflows, the stage now routes every net again before it stops.

Hold
----

The stitch at placement ran in 5 um columns across the clock leaves, so only 10,534 of 34,207 scan hops stayed on
one leaf, and 10,191 of the other 23,673 needed a hold buffer. Hops on one leaf needed one in 4% of cases. The clock
tree stage now reorders each chain once the tree is built: each chain keeps its flops and ends and takes the flops
of one leaf in a row, in the order in which it met the leaves. The kit's HB delay cells are freed for hold repair
only (the synthesis script still bars them), and the hold margin is 0 ps at the clock tree stage and 2 ps on global
routes and after extraction, on top of the SDC's 8 ps.

::

    scan reorder: 30465 of 34707 hops within one leaf

Of the 5,247 hold cells of the last run, 5,183 are HB cells, 2,501 sit on scan inputs and 2,615 on data paths.

TX window
---------

The spread across a lane's bits came from the bits' own wiring. Some TX flops drove their pin's inverter through a
repair buffer and others did not, some inverters also drove the framer, and the flops stood where the placer put
them. Each TX pin's port buffer, inverter and flop now have one size for every bit and are fixed before global
placement on the rows next to their pin. Each flop drives only its pin's inverter and one buffer that takes the
framer's loads and the next scan input, and the inverter drives only the port buffer. The valid bits come from the
lane reset synchronizer's DFFASRHQNx1, which reached the pin about 7 ps after the slowest data bit, so their
inverter and port buffer are LVT. The clock tree stage centres each window on estimated wires with BUFx2 steps
behind the clock_forward cell, and the ECO picks the sizes of the last two delay cells on the extracted wires,
judging both edges at both corners.

==========  ======  =====================  =====================  ====================
Lane        Corner  Setup slack (ps)       Hold slack (ps)        Data-bit setup spread
==========  ======  =====================  =====================  ====================
txa         SS      1.0 to 8.8             1.3 to 13.2            6.0 ps
txa         FF      20.7 to 23.9           16.7 to 20.0           3.2 ps
txb         SS      1.4 to 9.5             0.5 to 12.6            4.7 ps
txb         FF      23.1 to 27.0           13.6 to 17.0           3.8 ps
==========  ======  =====================  =====================  ====================

The window binds at SS on both edges. In the first run, with one cell type for every bit but the valid bits on
RVT cells, the data bits spread 5.4 ps at SS and the lanes ended at 0.0 and +0.3 ps (lane A) and +0.8 and +1.8 ps
(lane B).

scan_en
-------

In the first run scan_en was bounded to one core period into the lane and ring flops and the clock gates' test
enables, but its 355 ps input delay counted from the mean core_clk arrival (about 338 ps), which left about 140 ps,
SE setup (53 to 58 ps at SS) included, to reach a lane FIFO. A balanced tree of strong buffers from the die's centre
to every SE pin took 183 ps (-43.5 ps). With those sinks left to setup repair it missed by 9.5 ps::

    u_lane_fifo_b.memory[1][53]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_R)  832.21  841.68   -9.46 (VIOLATED)

With scan_en bounded as an asynchronous input, the stitch hangs every SE pin that scan_en reaches (34,887) on a
tree of BUFx4 leaves of up to 32 loads, two levels of BUFx12f and a BUFx16f root, found by query after timing-driven
placement has buffered the net, and removes the placer's buffers. The worst scan_en endpoint now has 359 ps to spare.

Results
-------

=================================  ======================  ======================  ======================
Figure                             Run 005 (d044323)       First run (e33fcf1)     Last run (1a130c5)
=================================  ======================  ======================  ======================
outline side S, core               267.84 um, 51,508 um2   267.84 um, 51,508 um2   263.52 um, 49,824 um2
utilization (cells, taps, macros)  57.0%                   52.7%                   53.6%
global-route overflow              9 edges on M6           0, and 0 after repair   0, and 0 after repair
router markers                     556                     0                       0
setup WNS / TNS                    -73.0 / -62,139 ps      -9.5 / -3,043 ps        +1.0 / 0 ps
worst path                         txa_valid               scan_en to a lane FIFO  txa_data[10]
worst register path                not recorded            +19.8 ps                +46.7 ps
hold WNS                           +4.4 ps                 +0.3 ps                 +0.5 ps
hold cells                         14,739                  5,470                   5,247
cells (no taps or fill)            146,235                 119,163                 113,038
standard cell area                 23,562 um2              21,335 um2              20,868 um2
SLVT share of cells                12.7%                   11.6%                   7.2%
core_clk latency SS, rise          282 to 369 ps           255 to 339 ps           254 to 339 ps
core_clk latency FF, rise          190 to 243 ps           169 to 229 ps           167 to 228 ps
RX latency SS, rise                83 to 104 ps            90 to 118 ps            86 to 105 ps
=================================  ======================  ======================  ======================

Run 005 used older RTL, so its cell counts are not a like-for-like comparison. The growth from the scanned synthesis
area (16,586 + 2,534 um2) to the final cells and taps was 1.126 in the first run and 1.103 in the last, whose setup
repair no longer buffers scan_en hard. The floorplan sizes S with the last factor, and picks the multiple of
4.32 um that comes nearest to 53%, so the figure can miss it by up to about 0.9 points.

.. image:: pictures/007-routed.png
   :width: 400

Open and unchecked
------------------

- core_clk skew is 85 ps at SS on rising edges (254 to 339 ps), over the 80 ps target, and the falling edge reaches
  351 ps. The tree builder reports 28 ps of its own skew. The earliest registers are command queue entries behind
  their clock gates, and the latest sit in the result crossbar's banks. A tighter -max_skew (45 ps) gave the same
  tree.
- The TX window and hold are met with 0.5 to 1.0 ps to spare at SS on the router's extraction, which sign-off's may
  not match.
- The supply stacks from M5 to M8 have two cuts on each via layer. Static IR drop was not analysed.
- No sign-off check, scan shift simulation or equivalence run was made on these layouts.
