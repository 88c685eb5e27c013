Full sign-off of the layout of runs/008
=======================================

The sign-off command ran every check on the layout of runs/008 (flow at commit ce2a81b, saved as build/snap/008)
with 4 cores: ``signoff run signoff/terrapin_lar.toml -j 4 -D layout=build/snap/008``, run ``full008``. It took
88 minutes, most of it in the timing audits of the two modes at SS. The project's own checks (``make checks``) ran
on the same layout.

Verdict::

    PASS  lock size structure design placement equiv crossings bench coverage rtl grid lvs parasitics
          electrical slack corners macros power gatesim ir drc mutants routing clocks constrained exceptions
          sdc goals
    N/A   rebuilt frozen antenna levels faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for terrapin_lar: run once with --record, and commit it
    SIGNOFF FAIL terrapin_lar (not signed off): 28 passed; failed: record

Figures from the run::

    bench_responses_per_kcycle=785 bench_rx_stall_cycles=0 bench_dispatch_latency_slack_ps=4661
    synth_cells=94114 die_area_um2=69443 cell_area_um2=20817 wire_length_um=1.1359e+06 power_mw=84.018
    period_ns=0.88889 setup_slack_ns=0.00406 hold_slack_ns=0.003398 exceptions=43 max_delays_ns=0.88889

Static IR drop, at the typical corner with the workload's activity and 3 mW in each macro, fed at the 24 M9 pin
shapes of each supply::

    VDD  Total power 8.40e-02 W  Worstcase IR drop 1.09e-02 V  Percentage drop 1.56 %
    VSS                          Worstcase IR drop 1.26e-02 V  Percentage drop 1.80 %

The router's own estimate on the same layout (runs/008) read 5.35%, at SS with the timer's default activity. The
two differ in corner, activity and feed, and only the sign-off figure is judged. The grid of runs/009 was made
after this run and brings the router's estimate to 1.66% and 1.57%; it was not judged by a whole run.

The project's own checks on the same layout passed, but for utilization, which the cell check holds to 53% at most:

==========================  =================================================================
Check                       Figures
==========================  =================================================================
scan shift                  20 chains, 34,727 scan flops, longest 1,965, no chain failing
reset outputs, RTL          no control output unknown in 3,423 core and 304 ring samples
reset outputs, netlist      the same on the routed netlist
clock tree                  core_clk 293.6 ps insertion, 50.7 ps skew at SS (190.8 and 29.1 at FF);
                            rxa_clk 97.7 ps, rxb_clk 96.8 ps, ring_clk 91.4 ps at SS
lane skew                   RX spans 33.1 and 15.6 ps at SS, 10.5 and 4.1 ps at FF; TX signals
                            -17.3 to -5.1 ps from the forwarded clock (reports/008-lane-skew.rst)
cell usage                  SLVT 7.1% of 112,244 cells; utilization 53.5% of the L-shaped core, missed
==========================  =================================================================

The sign-off command reports utilisation_pct 39.6 over a core of 67,185 um2, the rectangle around the L; the
project's cell check divides by the L-shaped core (49,824 um2), which is what the specification's 53% means.

Open: the record check needs a row in runs/signoff.csv, which only a whole run with ``--record`` writes, and the
utilization is half a point over 53%; both stand in signoff/pending. The exceptions check notes that the same-edge TX window multicycles need the project's own
argument, which the specification gives (section Timing exceptions).
