Release 1.0: whole sign-off from a clean checkout
=================================================

The layout of this run is the flow of commit ebbb29c on the RTL frozen at d91ca00: the outline of runs/011 (S
263.52 um, core margin 1.62 um), the result input registers clocked one buffer stage early, hold repaired at the
clock tree stage and on the ECO's extraction only, and every timing session reading its constraints again once the
parasitics change. The ECO keeps 3 ps of hold margin and 2 ps on both edges of each TX window, from the correlation
below.

Each run is ``make signoff`` in a fresh clone with ``build/`` a link to an empty folder, at 8 threads: synthesis and
every stage to GDS (7 minutes), the sign-off command with ``--record`` (``-j 8``), then the project's own checks. The
layout came out identical in both runs and in an earlier run of the same flow in the working checkout (the same
DEF and netlist, byte for byte), on which the correlation below was first taken.

First run, commit cfff0ee
-------------------------

Every check passed but ``record``, which failed only because its pending row was still listed::

    PASS  routing      6 of 6 items passed, 5422 s
    PASS  clocks       28 of 28 items passed, 5996 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row terrapin_lar:record: remove the row
            note: 20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL terrapin_lar (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
        rebuilt, levels, faults

The run took 110 minutes. ``make`` stopped at the failure, so the project's own checks were run on the same
build afterwards (``make checks LANE_RUN=012``). The figures it wrote were committed as runs/signoff.csv and the
pending list was emptied (c4770de).

Second run, commit 17823d9
--------------------------

With the pending list empty and runs/signoff.csv committed, the same command ran again in a fresh clone of
17823d9. It built the same layout and passed every check, and the project's own checks passed after it::

    PASS  lvs          7 of 7 items passed, 479 s
    PASS  slack        39 of 39 items passed, 1287 s
    PASS  mutants      2 of 2 items passed, 1369 s
    PASS  drc          3 of 3 items passed, 1378 s
    PASS  ir           2 of 2 items passed, 1610 s
    PASS  routing      6 of 6 items passed, 5668 s
    PASS  clocks       28 of 28 items passed, 6331 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS terrapin_lar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    checks passed

The run took 117 minutes: 7 for the flow, 106 for the sign-off command (the routing check alone 94, and the
timing audits of the clocks, sdc, constrained and exceptions checks 105, side by side) and 4 for the own checks.
It rewrote runs/signoff.csv with the same figures, which is why the record check had nothing to compare (not applicable). ``make handoff`` then built every view from it and passed its
checks in 6 minutes.

Figures
-------

=====================================  ==================  ==================================
Figure                                 Limit               Measured
=====================================  ==================  ==================================
Setup, worst (func, SS, txa_data[49])  0                   +4.5 ps
Hold, worst (func, SS, txa_data[2])    0                   +3.3 ps
Hold at FF (u_ring_node)               0                   +8.3 ps
Port registers from the mean (SS)      44.4 ps             33.5 ps (result input registers)
Clock pin slew (TT)                    60 ps               35.4 ps
IR drop, VDD and VSS                   2%                  0.91% and 0.91%
Power at TT, workload activity                             84.5 mW (49.4 mW in the macros)
Die area                               70,100 um2          69,443 um2
Cells                                  188,000             93,928 (94,114 synthesized)
Utilization of the L                   53%                 52.8% (own cell check)
Delay cells                                                3,987 (``make hold-cells``)
Responses retired, workload            780 per 1,000       785 per 1,000 cycles
Dispatch latency slack                 0                   4,661 ps
Line and branch coverage               90%                 99.7% and 99.4%
Mutants, all and control               85% and 70%         30 of 30 and 18 of 20
=====================================  ==================  ==================================

The project's own checks on this layout: every scan chain shifts (20 chains, 34,727 flops, longest 1,965), no
control output is unknown after reset in the RTL or the netlist, core_clk spans 239.0 to 308.8 ps at SS (69.8 ps)
and 159.6 to 200.6 ps at FF, the RX clocks reach at most 100.2 ps, and the per-lane report
(runs/reports/012-lane-skew.rst) gives an RX span of at most 18.6 ps and TX switching from -16.8 to -5.3 ps against
the forwarded clock into 5 fF.

Flow against sign-off
---------------------

``make correlation`` times the ECO's own extraction at the worst endpoints that sign-off reports for each mode,
corner and check, and for each TX lane (slacks in ps):

=====  ======  =====  ========  ==========================================================  ========  ========  ======
Mode   Corner  Check  Group     Endpoint                                                    Sign-off  Flow      Diff
=====  ======  =====  ========  ==========================================================  ========  ========  ======
func   SS      setup  register  u_dispatch.g_port[1].u_queue.move_engine_q[1]$_DFFE_PP_/D      66.00     56.29   +9.71
func   SS      setup  txa       txa_data[49]                                                    4.50      3.13   +1.37
func   SS      setup  txb       txb_valid                                                       4.50      4.15   +0.35
func   SS      hold   register  u_dispatch.u_crossbar.g_engine[4].out_payload_q[40]$_DFF_P     25.10     25.55   -0.45
func   SS      hold   txa       txa_data[2]                                                     3.30      3.76   -0.46
func   SS      hold   txb       txb_data[24]                                                    4.30      4.31   -0.01
func   FF      setup  register  u_lane_capture_a.capture_data[60]$_DFF_P_/D                   273.30    272.20   +1.10
func   FF      setup  txa       txa_valid                                                      20.70     20.27   +0.43
func   FF      setup  txb       txb_valid                                                      23.70     23.57   +0.13
func   FF      hold   register  u_ring_node.stage_data[0]$_DFF_P_/D                             8.30      8.48   -0.18
func   FF      hold   txa       txa_data[27]                                                   15.20     15.28   -0.08
func   FF      hold   txb       txb_data[24]                                                   12.60     12.63   -0.03
shift  SS      setup  register  u_config_regs.cfg_write_base[8]$_DFFE_PP_/D                   474.70    465.27   +9.43
shift  SS      hold   register  u_dispatch.u_crossbar.g_engine[4].out_payload_q[40]$_DFF_P     25.10     25.55   -0.45
shift  FF      setup  register  u_config_regs.cfg_write_enable$_DFFE_PP_/D                    688.40    684.60   +3.80
shift  FF      hold   register  u_ring_node.stage_data[0]$_DFF_P_/D                             8.30      8.48   -0.18
=====  ======  =====  ========  ==========================================================  ========  ========  ======

Sign-off reads at worst 0.46 ps below the flow. Before the timing sessions read their constraints again after the
parasitics, the same comparison on the layout of trial E3 (runs/011) read the hold at ``eng_ready[2]`` 4.55 ps below
the flow. With the constraints read again it read 2.70 ps below, the rest coming from the two extractions of the
clock tree. The ECO's margins are set from these measurements: hold 3 ps (2.70 ps measured), each TX window edge
2 ps (1.32 ps on runs/008, 0.46 ps here), and register setup none, since sign-off read every setup endpoint above the
flow (by 0.13 to 9.71 ps).

Hold cells
----------

===========================  =======
Class (FF)                   Cells
===========================  =======
Result inputs                1,710
Scan chain hops              1,296
Into an SRAM                 507
Register to register         335
RX inputs in shift mode      136
Ring input                   1
On no timed path             2
All delay cells              3,987
===========================  =======

The 3 ps hold margin added about 400 cells to the 3,577 of trial E3.

Not run
-------

The faults, frozen, rebuilt and levels checks have nothing to judge in this configuration, and no antenna rule
applies to the kit (not applicable in the verdict). The abstract has not been placed in a chip.
