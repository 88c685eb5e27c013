RTL freeze
==========

The RTL is frozen at commit d91ca00. Later RTL changes need a reason from a report, a review or a failing test,
and each is recorded here.

The last changes before the freeze, each with its reason:

=========  ==============================================================  ======================================
Commit     Change                                                          Reason
=========  ==============================================================  ======================================
c0baf05    a disabled channel retires only while it still holds tags       testbench finding: a drained channel
                                                                           freed another channel's tag
6ec6f3f    credit limit refilled a cycle after a report                    placement, runs/006 (-78 ps)
76e034d    each TX valid bit follows its own lane's reset synchronizer     routed layout, runs/004 (TX window
                                                                           -57 to -62 ps on tx?_valid)
37a05c5    queue search out of the tag accept                              placement, runs/006 (-70 ps)
95bbefd    credit registers branch on the registered channel state         placement, runs/006 (-90 ps)
d91ca00    scoreboard write masks only for valid writes                    testbench finding: no result retired
                                                                           in a four-state simulation
=========  ==============================================================  ======================================

At the freeze the testbench's eleven runs pass, and the sign-off command's coverage and mutant checks (run
tb2, commit d9f3c63 of the testbench) give:

==========================  ===================  =====================
Figure                      Result               Bar
==========================  ===================  =====================
line coverage               99.7% (928 of 931)   90%
branch coverage             99.4% (335 of 337)   90%
mutants, general draw       30 of 30 caught      26 of 30
mutants, control draw       18 of 20 caught      14 of 20
==========================  ===================  =====================

The two control survivors are a load condition of the tag allocator's open channel, which every command of a
burst shares (argued equivalent at the ports), and the lane FIFO's write acknowledge leaving on the same RX edge as
the pointer clear, which only moves the first word taken after a core reset by one RX cycle, a cycle that the
interface does not fix. Coverage runs in CI from here on.

The outline at the freeze is a square of side S = 263.52 um with its south-west quarter notched out (bounding box
69,443 um2, L-shaped core 49,824 um2), from the layout of runs/007 at 53.6% utilization.
