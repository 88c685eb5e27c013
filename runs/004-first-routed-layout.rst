First routed layout
===================

The back-end stages ran on the WQ_DEPTH 2 placement of the flow (20 stitched chains, 1,935 or 1,936 flops on
each core_clk chain, 613 on each RX chain, 103 on the ring chain) with the scripts of commit 6d59f03: clock trees,
global and detailed routing, the routed ECO, fill and the GDS merge, 8 threads. Clock and data slacks below are
from parasitics extracted after the ECO.

===================================  ==============================================
Figure                               Value
===================================  ==============================================
core_clk latency, SS (derated)       282 to 369 ps, 87 ps apart
core_clk latency, FF (derated)       190 to 243 ps
rxa_clk / rxb_clk latency, SS        86 to 104 ps / 83 to 100 ps
ring_clk latency, SS                 87 to 103 ps
global route overflow                10 gcell edges, all M6, one track each
router markers                       556, all at the lane pins
setup WNS / TNS                      -61.6 ps / -63,958 ps
hold WNS                             +6.8 ps
cells (no taps or fill)              154,084, of them 23,106 hold buffers
standard cell area                   24,153 um2, SLVT 11.9% of cells
===================================  ==============================================

.. image:: pictures/004-routed.png
   :width: 400

The placed picture (pictures/004-placed.png) shows only the outline, the macros and the pins at this size.

Global route
------------

With the layer adjustments of the placement stage the global route ended with 31 overflowing edges. The
congestion report puts all of them in one gcell row, 10 um below the north core edge, where the nets toward the
engine band run east and west::

    comment: capacity:12 usage:13 congestion:1
    bbox = (71.8200, 257.6400) - (72.3900, 258.2100) on Layer -

Freeing M2 to M4 (adjustments 0.25, 0.20 and 0.05) cleared every layer but M6, whose capacity did not move
with its adjustment (1,233,641 and 1,234,109 tracks at 0.10 and 0.05). Several of the ten hot edges lie at the
M9 strap columns, so the supply via stacks are the likely owner of the missing M6 tracks. More rounds of
congestion repair did not change the count. The stage was run on with ROUTE_PAST_OVERFLOW set, and detailed
routing closed the ten edges without a marker.

Detailed route
--------------

Detailed routing left 556 markers in every pass, and all of them are the lane pins on the two notch edges, which
touch the outline of the notch (Short and Lef58SpacingEndOfLine on M4 and M5, e.g. ``net:txa_data[60]
obstruction: (104.88, 138.239) - (104.904, 138.241) on Layer M5``). The rest of the die routed clean. The pin
placement has to keep those pins off the notch.

TX window
---------

Each lane's 67 TX flops and its clock_forward cell share one leaf, and the trunk nets run on M6 and M7 apart
from their pin stacks. The data then trailed the forwarded clock by the flops' clock-to-output time (setup -80 ps,
hold +37 ps on lane A at the clock tree stage). The clock tree stage now adds buffers behind the clock_forward
cell until the two slacks are about equal. Three buffers in each lane gave -14 and -18 ps in the estimate, but
-49 and +22 ps (lane A) and -39 and +22 ps (lane B) after routing, so the centring has to be done again on the
extracted design. The sum of the two slacks is negative in both lanes (-27 and -17 ps), so centring alone will not
meet the window. txa_valid and txb_valid (-61.6 and -56.6 ps) are driven by the core reset synchronizer, one
flop for both lanes, which no leaf can serve.

Setup and hold
--------------

The ECO took setup from -85.2 to -61.6 ps. The worst register path left is the tag allocator's credit sum
(u_dispatch.g_port[0].u_tags.credit_q, -22 ps), and the scan_en tree misses its one-period bound into the RX
and ring domains and into a few clock gates by up to -28 ps. Hold closed at both corners, but with 23,106 hold
buffers, most of them on the scan paths between neighbouring flops, where a 15 ps hold margin was asked at
the clock tree stage.

What was not run
----------------

No sign-off check, DRC or LVS deck, scan shift simulation or IR analysis ran on this layout. The GDS was merged
from the final DEF with the kit's cell layouts, and the SRAM stays a black box with its LEF pins.
