Shift-mode hold, TX window margin and clock gates
=================================================

This run starts from the placement of runs/007 (RTL 95bbefd, SDC 8ecd500, S 263.52 um) and reruns every stage from
the clock tree on, 8 threads, at commit ce2a81b. The sign-off timing check of the last layout of runs/007 (saved as
build/snap/007) failed shift-mode hold alone, and this run closes it. It also widens the TX window and shortens the
core_clk tree. The layout is saved as build/snap/008, and the sign-off timing and electrical checks pass on it::

    PASS  electrical   13 of 13 items passed, 680 s
    PASS  slack        39 of 39 items passed, 683 s
    figures: period_ns=0.88889 setup_slack_ns=0.00406 hold_slack_ns=0.003398

Shift-mode hold
---------------

The flow timed only the functional mode. In shift mode the RX inputs keep a minimum input delay of 0 against the
lane clock's mean arrival, so a capture flop on a leaf later than the mean misses hold by the difference::

    fail hold/shift/FF: -0.010556 ns (at least 0), rxa_data[20] to u_lane_capture_a.capture_data[20]$_DFF_P_/D;
        136 of 70227 endpoints miss, by 1.206 ns in all

The functional mode never sees these paths, because its RX inputs hold for 300 ps after the edge. From the clock tree
on, every stage now reads both SDC files as two modes, with the functional mode at the slow and fast corners and
the shift mode in two scenes of its own (shift_slow, shift_fast). Hold repair then covers both. On the flow's
extraction of the old route, the shift mode missed by 3.1 ps at SS and 10.5 ps at FF on 136 endpoints, which matches
sign-off. After the ECO of this run it keeps 26.8 ps at SS and 9.5 ps at FF. Sign-off gives the RX capture flops
46.0 ps at SS and 11.5 ps at FF in shift mode.

The delay sits in front of the capture flops, so the RX capture window was measured again in the way that the
lane check does it (data less clock arrival at the 68 capture flops, each corner alone, no derates):

=====  ======  =========  =========  =========
Lane   Corner  Earliest   Latest     Span
=====  ======  =========  =========  =========
rxa    SS      -27.8 ps   +5.3 ps    33.1 ps
rxb    SS      -25.8 ps   -9.7 ps    16.2 ps
rxa    FF      -25.6 ps   -15.1 ps   10.5 ps
rxb    FF      -26.4 ps   -22.0 ps   4.4 ps
=====  ======  =========  =========  =========

Every span stays within 50 ps. The functional RX setup slack is over 200 ps, so the added delay costs nothing there.

TX window margin
----------------

On the layout of runs/007, sign-off's TX slacks differ from the ECO's for the same pins by -1.40 to +1.64 ps at SS
(-0.65 to +0.74 ps at FF), which matches the 1.1 ps hold miss at txa_data[2] that sign-off found on the first
layout of that run. The ECO now holds each lane to 2 ps on both edges.

The lane's window was too narrow for that. Its worst hold was the valid bit, which sat 6 to 8 ps earlier than any
data bit (txa_valid +1.3 ps, the next pin +7.3 ps), because its inverter and port buffer were LVT to make up for the
reset synchronizer's slower flop. The ECO now picks the thresholds of these two cells from R, L and SL for the
widest window, and then sizes the two delay cells behind the clock_forward cell as before::

    eco: txa valid bit on INVx2_ASAP7_75t_R and BUFx4_ASAP7_75t_L, window 8.5 ps wide
    eco: txa window after, setup 3.3 ps, hold 3.6 ps, delay cells BUFx2_ASAP7_75t_SL and HB3xp67_ASAP7_75t_SL
    eco: txb valid bit on INVx2_ASAP7_75t_SL and BUFx4_ASAP7_75t_R, window 12.0 ps wide
    eco: txb window after, setup 4.8 ps, hold 4.9 ps, delay cells HB3xp67_ASAP7_75t_L and BUFx3_ASAP7_75t_SL

After the last repair the lanes keep 3.5 and 3.3 ps (txa) and 4.8 and 5.0 ps (txb) at SS, and over 11 ps at FF.
Sign-off gives 4.1 and 3.4 ps (txa) and 5.1 and 4.7 ps (txb) at SS. On this layout its slacks differ from the ECO's
by -1.32 to +1.55 ps, so the 2 ps margin still covers the difference.

core_clk tree
-------------

The clock gates came from synthesis as RVT ICGx1 cells. At SS they were the slowest stage of the tree, 34 ps early
and 45 ps late on a 40 ps input slope, against about 30 ps for an SLVT buffer stage. The tree builder balances gated
branches against the rest, so it padded the ungated branches to the gates' delay. The result crossbar's registers,
which sit near the root, got the longest chains of buffers. The gates' own early-to-late spread then put the gated
command queue entries earliest. On the clock tree stage's estimate, the early-to-late gap at the gated sinks was
52 ps against 47 ps at the ungated ones.

The clock tree stage now puts all 160 gates on SLVT ICGx2 before the tree is built. On the estimate the insertion
fell by 22 ps and the skew by 7 ps. A tighter -max_skew (15 ps) had cut the skew by the same amount but added 16 ps of
insertion, so it was left at 60 ps.

Figures from the ECO's extraction, at SS with the 5% derates:

==============  ==========================  ==========================
Edge            runs/007 (1a130c5)          This run
==============  ==========================  ==========================
rising          254 to 339 ps, skew 85 ps   237.0 to 316.7 ps, 79.7 ps
falling         up to 351 ps                249.8 to 333.6 ps, 83.8 ps
==============  ==========================  ==========================

Without derates, as the clock check measures it, core_clk spans 249.5 to 301.7 ps at SS (52.2 ps) and 169.9 to
200.0 ps at FF (30.2 ps). Routing takes about 7 ps more skew than the estimate. The earliest sinks after routing
are still gated command queue entries (u_dispatch.g_port[1].u_queue.g_entry[8]), and the latest are now gated result
crossbar entries behind three BUFx8 stages. A repair of the routed tree on its own gave 78.9 ps for 8 ps more
insertion, and was not kept.

Net names
---------

The last layout of runs/007 had three instances that shared a name with a net (core_clk_trunk_0 to 2). Sign-off's
extraction also left those three nets without parasitics, so its clock arrivals lacked the trunk's wires. The trunk
nets are now named apart, sign-off annotates every net of this layout, and the final stage stops if any instance
shares a name with a net::

    final: no instance shares a name with a net

Static IR drop
--------------

``make ir`` runs the router's own estimate on the final database, with M8 and M9 at the extraction rules'
resistance, 3 mW in each macro, the timer's default activity at SS and sources on the M9 straps::

    Net              : VDD
    Total power      : 1.34e-01 W
    Worstcase IR drop: 3.37e-02 V
    Percentage drop  : 5.35 %

VSS drops 5.03%, and the average on both rails is 0.6%. The drop stays under 1.5% over most of the core. The worst
places are the two lanes along the notch edges (3 to 5.4%, worst at x 134, y 101 um in lane B) and the bank
channels (2 to 3%).

To find where the drop arises, the same analysis was repeated with the via layers' resistance set near zero. With
V5 to V7 at 0.1 mohm the worst VDD drop falls to 3.09%, and with V2 to V4 as well to 2.69%. The two-row stacks from
the M5 straps to the M8 mesh therefore take about 2.3 points of the drop at the lanes, and the rails and straps most
of the rest. More cut rows there would trade against the M6 tracks under the M8 straps, which runs/007 freed by
cutting the stacks to two rows.

Results
-------

=================================  ======================  ======================
Figure                             runs/007, last run      This run
=================================  ======================  ======================
global-route overflow              0, and 0 after repair   0, and 0 after repair
router markers                     0                       0
setup WNS / TNS                    +1.0 / 0 ps             +3.5 / 0 ps
hold WNS, functional               +0.5 ps                 +3.3 ps
hold WNS, shift (SS / FF)          not timed               +26.8 / +9.5 ps
TX window, SS (txa, txb)           1.0/1.3, 1.4/0.5 ps     3.5/3.3, 4.8/5.0 ps
sign-off setup / hold              +1.4 / -10.6 ps         +4.1 / +3.4 ps
sign-off shift hold misses         136 endpoints           none
hold cells                         5,247                   4,388
cells (no taps or fill)            113,038                 112,236
standard cell area                 20,868 um2              20,817 um2
utilization (cells, taps, macros)  53.6%                   53.5%
SLVT share of cells                7.2%                    7.1%
=================================  ======================  ======================

.. image:: pictures/008-routed.png
   :width: 400

Open and unchecked
------------------

- The static IR drop estimate is 5.35% on VDD and 5.03% on VSS, over the 2% limit. It rests on default activity,
  and the sign-off check, which uses the workload's activity, has not been run on this layout.
- core_clk skew with derates keeps 0.3 ps at SS on rising edges, and the falling edges spread 83.8 ps.
- In shift mode scan_en holds every clock gate open through its SE pin, and the flow's timer then passes no edge
  through the gates, so shift paths between gated registers get hold repair only from the functional mode, where
  scan_en is free. Sign-off times them and found no miss.
- Only the sign-off timing and electrical checks were run on this layout. No scan shift simulation, equivalence
  run or full sign-off was made.
