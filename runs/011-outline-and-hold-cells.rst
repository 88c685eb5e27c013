Outline at 53% and hold cells by class
======================================

The layouts of runs/008 and runs/009 filled 53.5% of the L-shaped core, over the specification's 53%, and carried
about 4,400 hold cells. These runs bring the final layout under 53% inside the outline goal of 70,100 um2, and trace
every delay cell to the class of path that needs it. Each run goes from synthesis to the final layout at 8 threads
(about 7 minutes), on the RTL frozen at d91ca00.

Outline
-------

The floorplan took the multiple of 4.32 um nearest to 53%, which was 263.52 um (53.5%). The next step, 267.84 um,
gives about 51.7% but a bounding box of 71,738 um2, over the goal. The outline now keeps the smallest step that
fits and trims the core margin in rows instead.

A first trial at a margin of four rows (1.08 um) expected 52.3%, but the placed layout filled 50.7% of the core, under
the floorplan check's band of 2 points around 53%, so the margin is now the widest in whole rows that keeps the
expected figure at 53% less the estimate's error (0.1 point): six rows, 1.62 um. That trial found two more faults,
each mended before the next run:

- The router found no access point on any of the 1,112 macro pins (``DRT-0073``). The macros stood on the core edge
  at 1.62 um, which is not on the 0.048 um M4 track pitch, so their M4 pins lay between tracks. The macros now stand
  on the first M4 track above the core edge (1.632 um).
- The straps' offsets count from the core's corner, so a narrower margin moved every M5 and M8 strap. They now count
  from the die's corner, and the straps stay where they were on the track grid.

==========================  ==============  ==============
Figure                      runs/009        This run
==========================  ==============  ==============
Side S                      263.52 um       263.52 um
Core margin                 2.16 um         1.62 um
L-shaped core               49,824 um2      50,385 um2
Bounding box                69,443 um2      69,443 um2
Placed utilization          about 52%       51.3%
Final utilization           53.5%           52.8%
==========================  ==============  ==============

The growth factor from the synthesized area (with scan twins) to the final layout's cells and taps, measured on
the layout of trial E3 below, is 20,932 / (16,586 + 2,534) = 1.095. The floorplan takes it from this run on.

Hold cells by class
-------------------

``make hold-cells`` traces each delay cell of a routed layout (cells that hold repair named ``hold*``, and port
buffers that it turned into delay cells) to its worst hold path over the four scenes on the ECO's extraction, and
sorts the paths by class. Every delay cell is needed at FF. The scan hops are the shift-mode paths from one flop's
QN to the next flop's SI, which the functional scenes also time, because the flow leaves scan_en free.

===========================  =========  =========  =========  =========  =========
Class (FF)                   runs/009   D          E1         E2         E3
===========================  =========  =========  =========  =========  =========
Result inputs (core_clk)     2,777      2,712      2,412      2,585      1,536
Scan chain hops              1,673      1,743      1,021      1,001      1,112
Into an SRAM                 641        645        555        562        504
Register to register         144        168        34         29         286
RX inputs in shift mode      285        217        137        140        137
On no timed path             2          2          2          2          2
All delay cells              5,522      5,487      4,161      4,319      3,577
===========================  =========  =========  =========  =========  =========

D is the new outline with the old hold flow. The result inputs dominate: each of the 1,049 result port inputs
(``res_data``, ``res_tag``) needed one to five delay cells. Their minimum input delay is 0 ps from the mean clock
arrival, which the specification fixes, and at FF a register at the mean then needs about 33 ps of delay in front of
it: the 5% derates on about 190 ps of insertion, which no common clock path offsets at a port (19 ps), the hold
uncertainty (8 ps) and the flop's hold time (6 ps). The capture registers stood behind the result crossbar's clock
gates, about 7 ps after the mean, which made it about 40 ps. On the layout of runs/009::

    res_data[1001] to u_backend.u_crossbar.g_input[7].data_q[105]/D, fast:
      reference register clock 175.31 ps, capture clock 201.32 ps, three delay cells (68 ps), slack 29.62 ps

Three causes were found and repaired, each on its own run:

- E1: the routing stage repaired hold on global-route parasitics. There it read misses of up to 14.6 ps, and its
  repair added about 1,300 cells, but on the extracted wires of the ECO only 29 endpoints missed, by 7.5 ps at
  worst. Hold is now repaired at the clock tree stage and on the ECO's extraction only.
- E2, a check of E1: with no hold repair before the ECO, the extraction showed 1,291 missing endpoints and a worst
  of -45.7 ps, and the ECO alone then inserted about as many cells as E1 (4,319). The remaining cells are needed on
  the extracted wires, so E2 was not kept.
- E3: the eight result input clock gates take their clock from the net above their leaf buffer, so the result input
  registers are clocked one buffer stage early. They are now the earliest core_clk sinks, 239.0 ps at SS against
  the latest at 308.8 ps (the clock tree check on runs/012). The cells in front of them fell from 2,412 to 1,536.
  The registers they feed now see a launch 20 ps earlier, which asked for 252 more cells between registers. Global
  routing no longer overflows. D, E1 and E2 were routed past one gcell edge that global routing left over its
  adjusted capacity at the write queues (222.9, 127.7 um, 17 clock and signal nets), and their detailed routes
  ended with no violation.

The timing sessions also read their constraints before the parasitics, so the port budgets took their reference
register from an unannotated tree. Sign-off then read the engine ports' hold 4.5 ps below the flow. Every session now
reads both modes again after each parasitics update (runs/012). Scan hops (1,112) are now the second class. Their
chains are already ordered by leaf, and each remaining hop crosses two leaves.

Not run
-------

The trials were judged by the flow's own extraction and the cell check. Sign-off's slack and electrical checks ran
on E3 and passed, and its clock check did not finish before it was stopped. DRC, LVS and the other checks ran on the
closing layout only (runs/012).
