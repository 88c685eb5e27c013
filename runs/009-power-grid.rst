Power grid for the specification's IR drop limit
================================================

This run changes the core's M5 straps and reruns every stage from the floorplan, 8 threads, on the netlist of
runs/008 (RTL 95bbefd) at commit dfbe78a. The specification allows 2% of static drop on each rail with 3 mW in
each macro. On the layout of runs/008 the router's estimate (``make ir``: SS, the timer's default activity,
sources on the M9 straps) read 5.35% on VDD and 5.03% on VSS. It now reads 1.66% and 1.57%. The layout is saved
as build/snap/009.

Where the drop came from
------------------------

The estimate was repeated on the final database of runs/008 with one group of layers at a resistance near zero
at a time. The rails, the M5 straps and the stacks from M5 to M8 each carried about a third of the worst drop,
and the M8 and M9 mesh almost none:

=====================================  ==========  ==========
Layers at near-zero resistance         VDD         VSS
=====================================  ==========  ==========
none                                   5.35%       5.03%
M1 and M2 (rails)                      2.31%       2.61%
V1 to V4 (rail stacks)                 5.02%       4.65%
M5 (straps)                            2.10%       2.09%
V5 to V7 (stacks to M8)                3.07%       2.91%
M6 and M7 (stack pads)                 5.25%       4.92%
M8, V8 and M9 (mesh)                   5.29%       4.95%
M1, M2 and M5                          0.82%       0.84%
=====================================  ==========  ==========

The mesh is not clipped at the notch. The M8 and M9 straps of both nets run to the notch edges (VSS on M9 at
x 134.46 um and on M8 at y 134.46 um), and the worst point of lane B lies under a VDD M9 strap (x 139.86 um).
The hot spots follow the current instead. Summed at the rail stacks over 10 um squares, the cells draw about
4 uA/um2 on average, but 34 uA/um2 at lane B (x 140 to 150 um, y 100 to 110 um) and 15 to 28 uA/um2 at lane A,
where the lane logic and its clock trees sit next to the pins. One 0.12 um M5 strap of each net every 4.32 um,
with a two-cut stack to M8 every 10.8 um along it, fed those squares. The largest stack carried 1.37 mA, at
lane A. In the bank channels, 5.7 um of row between the macro halos was crossed by one or two straps of each
net, under the bank controllers and the SRAM clock buffers.

=============================  ================  ================
Place (worst VDD / VSS)        runs/008          This run
=============================  ================  ================
lane B, near (139, 103)        5.35 / 5.03%      1.61 / 1.55%
lane A, x 95 to 135, y 133+    5.00 / 4.68%      1.66 / 1.57%
cluster near (85, 160)         4.26 / 3.79%      1.65 / 1.51%
bank 0 and 1 channels          2.97 / 3.39%      0.69 / 1.02%
=============================  ================  ================

Fix
---

The core's M5 straps are now 0.216 um wide every 2.16 um, the pitch that the macro grid already used. Every rail
then has a stack every 2.16 um, each strap carries half the current through twice the width, and each crossing
with an M8 strap of its net has a stack of two rows and two columns of cuts. The two rows keep the M6 pad to the
same three tracks under each M8 strap as in runs/007.

Candidates were judged by rebuilding the grid on the final database of runs/008, which reproduced the 5.35%
and takes ten seconds, and by a global and detailed route of the clock tree database of runs/008 under the
rebuilt grid. On the placed database of this run the estimate reads 1.70% on VDD and 1.69% on VSS, against
5.68% and 5.17% with the grid of runs/008 rebuilt on it.

=========================================  ===========  ===========  ====================================
M5 straps (width at pitch), other change   VDD          VSS          Global route after repair
=========================================  ===========  ===========  ====================================
0.12 um at 4.32 um (runs/008)              5.35%        5.03%        no overflow
0.12 um at 4.32 um, M8 every 5.4 um        3.52%        3.25%        not routed
0.216 um at 4.32 um                        2.82%        2.63%        not routed
0.12 um at 2.16 um                         2.77%        2.68%        not routed
0.312 um at 4.32 um                        2.34%        2.16%        not routed
0.408 um at 4.32 um                        1.98%        1.82%        not routed
0.216 um at 2.88 um                        1.92%        1.87%        not routed
0.312 um at 4.32 um, M8 every 5.4 um       1.72%        1.73%        4 edges over on M7
0.216 um at 2.16 um, three cut columns     1.57%        1.44%        6 edges over on M7
0.216 um at 2.16 um, two cut columns       1.69%        1.63%        no overflow
=========================================  ===========  ===========  ====================================

A stack of three or four columns leaves an M7 pad 0.19 to 0.27 um wide at every crossing, and a few M7 edges
then overflowed. The last row is the grid that was kept. The wider straps and their larger rail stacks take
20% of M5's global-route resources (1,518,209 to 1,219,868) and 12% of M3's (1,629,558 to 1,427,831). M6 and
M7 lose about 1% each. Global route still ends clean::

    route: 0 gcell edges overflow after global route
    route: 0 gcell edges overflow after repair

TX window after the last repair
-------------------------------

The first ECO of this run ended with hold at -1.1 ps at SS on txb_data[46]. The ECO had centred the window
(setup 4.3 ps, hold 4.6 ps) by resizing txb's last two delay cells, but the larger HB3xp67 pushed its neighbour
from (135.38, 105.57) to (136.35, 106.38) um when the repair legalized the cells, and both nets were routed
again. The ECO now checks each window on the final wires, and where one keeps less than the 2 ps margin it
swaps only the thresholds of those two cells, which keeps their footprints and wires::

    eco: txb window on the final wires, setup 5.7 ps, hold 3.2 ps, delay cells HB3xp67_ASAP7_75t_SL and BUFx2_ASAP7_75t_L
    eco: after: setup 4.5 ps, hold 3.2 ps

Results
-------

Slacks are from the ECO's extraction. The IR figures are the router's estimate on the final database, but for the sign-off row.

=================================  ======================  ======================
Figure                             runs/008                This run
=================================  ======================  ======================
IR drop estimate, VDD / VSS        5.35 / 5.03%            1.66 / 1.57%
mean drop, VDD / VSS               0.60 / 0.62%            0.17 / 0.17%
sign-off IR drop, VDD / VSS        1.56 / 1.80%            0.90 / 0.92%
global-route overflow              0, and 0 after repair   0, and 0 after repair
router markers                     0                       0
setup WNS / TNS                    +3.5 / 0 ps             +4.5 / 0 ps
hold WNS, functional               +3.3 ps                 +3.2 ps
hold WNS, shift (SS / FF)          +26.8 / +9.5 ps         +27.4 / +9.5 ps
TX window, SS (txa, txb)           3.5/3.3, 4.8/5.0 ps     4.5/4.2, 5.7/3.2 ps
hold cells                         4,388                   4,412
cells (no taps or fill)            112,236                 112,484
standard cell area                 20,817 um2              20,859 um2
utilization (cells, taps, macros)  53.5%                   53.5%
SLVT share of cells                7.1%                    9.6%
=================================  ======================  ======================

runs/008 started from the placement of runs/007, and this run placed the design afresh. Its repairs took more
SLVT cells (10,759 against 7,982), still far under the 35% limit.

Sign-off computes the drop at TT with the testbench workload's activity and feeds each supply at its 24 M9 pin
shapes. On the layout of runs/008 it read 1.56% on VDD and 1.80% on VSS, with the worst VSS point in the channel
of bank 0 at (181.1, 43.7) um, which left little of the specification's 2% for a parent level. The grid, power,
IR, slack, electrical and routing checks were run on build/snap/009 and pass::

    PASS  ir           2 of 2 items passed, 1811 s
    figures: wire_length_um=1.1453e+06 power_mw=84.433 period_ns=0.88889 setup_slack_ns=0.00398 hold_slack_ns=0.003136

It reads 0.90% on VDD and 0.92% on VSS. The worst points are now the supply pins of the macros (bank 0's low
half on VDD, bank 3's low half on VSS), whose own grid was not changed.

.. image:: pictures/009-routed.png
   :width: 400

Open and unchecked
------------------

- The router's estimate rests on the timer's default activity at SS, and sign-off's on the macros' 3 mW and
  the workload's activity at TT. Current density was not judged.
- The macro grid keeps 0.12 um M5 straps every 2.16 um with one column of cuts to M8. The macros' supply pins
  now hold the worst drop at sign-off, and which part of their path takes it was not analysed.
- Only the sign-off grid, power, IR, slack, electrical and routing checks were run on this layout. No DRC, LVS,
  scan shift simulation, equivalence run or full sign-off was made.
