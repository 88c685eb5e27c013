First synthesis and the write-queue depth
=========================================

The first synthesis of the full RTL (commit c353f72, WQ_DEPTH 3, CQ_DEPTH 32, SS libraries with LVT, RVT and
SLVT, registers kept by name and polarity, 8 threads) gave 114,326 cells, 38,094 of them flip-flops, against a plan
of about 48,000. The synthesis estimate missed core_clk by 158 ps, on the command queue's entry clock-gate enable.

Trial syntheses with scratch copies of the constants package, same script:

========  ========  =======  ======  ======  ==============  =============
WQ_DEPTH  CQ_DEPTH  cells    logic   flops   std area (um2)  estimate miss
========  ========  =======  ======  ======  ==============  =============
2         32        108,816  74,970  33,678  17,427          134 ps
3         32        114,326  76,032  38,094  18,895          158 ps
4         32        122,747  80,037  42,478  20,712          106 ps
3         16        95,130   62,148  32,814  16,107          134 ps
2         16        89,644   61,110  28,398  14,600          83 ps
========  ========  =======  ======  ======  ==============  =============

Each step of WQ_DEPTH moves about 4,400 flip-flops and 6,000 cells, so no depth in the range 2 to 4 reaches 48,000.
WQ_DEPTH 2 comes nearest and was chosen. The full-rate workload run of the testbench still returned 785 responses per
1,000 core cycles at depth 2 (goal 780), so the throughput target holds.

Unit syntheses (each unit alone, same libraries) showed where the cells go: the result crossbar 24,700 (15,000
flip-flops), each command queue 19,500 (5,300 flip-flops), the tag scoreboard 11,700, the engine crossbar 8,000,
each tag allocator 4,200 and each TX framer 4,100. The command queue was then restructured so that its payload no
longer moves between entries (see the next runs). CQ_DEPTH stays at 32, which the specification derives from the
XOFF round trip. The design remains far above the planned 48,000 cells, and this stands as an open point.
