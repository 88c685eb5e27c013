.. Written by ``python3 scripts/lane_skew.py --def build/eco2/final/terrapin_lar.def --spef build/checks_eco2/parasitics/terrapin_lar.spef --run 016``.

Lane skew of runs/016
=====================

These figures come from the layout of runs/016 (build/eco2/final/terrapin_lar.def) with parasitics extracted from it (build/checks_eco2/parasitics/terrapin_lar.spef). Each corner (SS and FF) is timed on its own, with every input driven by BUFx4_ASAP7_75t_R and every output loaded as the functional constraints set it, and without the OCV derates that the timing check adds. The load on every TX pin is read back from the timer and must be 5 fF.

Every lane meets its window, span and insertion budgets at SS and at FF.

RX lanes
--------

For each of the 68 inputs of a lane, the data arrival at its capture flop less the lane clock's arrival at that flop is taken, both from the pins. The span over the lane must not exceed 50 ps. Early values take the faster of rise and fall, late values the slower. The insertion is the latest arrival of the lane clock at any of its register sinks, capture flops, FIFO and scan chain included, and must not exceed 120 ps.

====  ======  =============  ===========  =========  =====================  ==============  =====  ======  ==========================
Lane  Corner  Earliest (ps)  Latest (ps)  Span (ps)  Clock at capture (ps)  Insertion (ps)  Sinks  Result  Earliest and latest pin
====  ======  =============  ===========  =========  =====================  ==============  =====  ======  ==========================
rxa   SS      -36.1          -17.4        18.6       90.9 to 97.8           97.8            619    met     rxa_data[22], rxa_data[60]
rxb   SS      -36.7          -18.7        18.0       91.9 to 98.0           100.2           619    met     rxb_data[57], rxb_data[3]
rxa   FF      -28.7          -22.7        6.0        55.3 to 59.5           59.5            619    met     rxa_data[22], rxa_data[60]
rxb   FF      -29.2          -24.1        5.1        56.0 to 59.9           61.7            619    met     rxb_data[14], rxb_data[8]
====  ======  =============  ===========  =========  =====================  ==============  =====  ======  ==========================

TX lanes
--------

Each of the 68 outputs of a lane must switch within 50 ps of the rising edge of the forwarded clock at its pin. The times are the output's switch less the forwarded clock's edge, both counted from the same edge at the core_clk pin. The forwarded clock column gives that edge's early and late arrival at the TX clock pin.

====  ======  ====================  =========  =============  ===========  ======  =========================
Lane  Corner  Forwarded clock (ps)  Load (fF)  Earliest (ps)  Latest (ps)  Result  Earliest and latest pin
====  ======  ====================  =========  =============  ===========  ======  =========================
txa   SS      424.6 to 445.2        5.0        -14.4          -5.8         met     txa_data[2], txa_data[49]
txb   SS      422.0 to 442.0        5.0        -13.3          -5.3         met     txb_data[33], txb_valid
txa   FF      260.8 to 271.1        5.0        -14.1          -9.3         met     txa_data[27], txa_valid
txb   FF      264.0 to 274.2        5.0        -16.8          -12.2        met     txb_data[24], txb_valid
====  ======  ====================  =========  =============  ===========  ======  =========================

TX signals
----------

Earliest and latest switch of each TX signal against its forwarded clock edge at the pins, in ps.

============  ===========  =========  ===========  =========
Signal        SS earliest  SS latest  FF earliest  FF latest
============  ===========  =========  ===========  =========
txa_data[0]   -11.2        -8.2       -12.1        -11.2
txa_data[1]   -13.7        -10.5      -13.2        -12.1
txa_data[2]   -14.4        -11.0      -13.4        -12.3
txa_data[3]   -11.6        -8.6       -12.2        -11.3
txa_data[4]   -11.7        -8.8       -12.4        -11.4
txa_data[5]   -12.6        -9.6       -12.8        -11.8
txa_data[6]   -11.4        -8.4       -12.2        -11.3
txa_data[7]   -10.7        -7.7       -11.9        -11.1
txa_data[8]   -11.5        -8.6       -12.3        -11.4
txa_data[9]   -12.1        -9.1       -12.6        -11.6
txa_data[10]  -11.2        -8.4       -12.1        -11.3
txa_data[11]  -10.9        -8.1       -12.0        -11.2
txa_data[12]  -10.8        -7.9       -12.0        -11.2
txa_data[13]  -11.7        -8.8       -12.5        -11.6
txa_data[14]  -11.0        -8.1       -12.1        -11.3
txa_data[15]  -12.2        -9.2       -12.7        -11.8
txa_data[16]  -10.7        -7.8       -12.1        -11.3
txa_data[17]  -12.6        -9.7       -13.0        -12.1
txa_data[18]  -9.3         -6.4       -11.5        -10.7
txa_data[19]  -12.8        -9.9       -13.2        -12.3
txa_data[20]  -11.9        -9.1       -12.7        -12.0
txa_data[21]  -11.4        -8.5       -12.5        -11.7
txa_data[22]  -11.8        -9.0       -12.7        -11.9
txa_data[23]  -12.4        -9.6       -13.2        -12.4
txa_data[24]  -10.0        -7.2       -11.9        -11.2
txa_data[25]  -12.8        -10.0      -13.3        -12.6
txa_data[26]  -12.0        -9.3       -12.9        -12.2
txa_data[27]  -13.4        -10.8      -14.1        -13.5
txa_data[28]  -11.7        -9.1       -13.0        -12.4
txa_data[29]  -11.8        -9.0       -12.6        -11.8
txa_data[30]  -10.3        -7.6       -12.2        -11.5
txa_data[31]  -12.8        -9.8       -12.9        -12.0
txa_data[32]  -12.9        -9.8       -12.7        -11.6
txa_data[33]  -12.0        -9.0       -12.3        -11.3
txa_data[34]  -11.3        -8.3       -11.9        -10.9
txa_data[35]  -10.3        -7.4       -11.5        -10.6
txa_data[36]  -11.7        -8.6       -12.0        -11.0
txa_data[37]  -10.5        -7.5       -11.6        -10.7
txa_data[38]  -11.8        -8.7       -12.0        -10.9
txa_data[39]  -11.2        -8.1       -11.8        -10.7
txa_data[40]  -11.2        -8.1       -11.7        -10.6
txa_data[41]  -10.8        -7.7       -11.5        -10.5
txa_data[42]  -11.1        -7.9       -11.5        -10.4
txa_data[43]  -10.1        -7.0       -11.2        -10.2
txa_data[44]  -10.9        -7.6       -11.3        -10.2
txa_data[45]  -11.3        -8.1       -11.6        -10.4
txa_data[46]  -10.6        -7.4       -11.2        -10.1
txa_data[47]  -10.9        -7.7       -11.4        -10.2
txa_data[48]  -10.8        -7.6       -11.3        -10.1
txa_data[49]  -8.9         -5.8       -10.5        -9.4
txa_data[50]  -12.3        -9.0       -11.8        -10.6
txa_data[51]  -12.4        -9.0       -11.9        -10.6
txa_data[52]  -11.2        -7.9       -11.3        -10.1
txa_data[53]  -11.4        -8.1       -11.4        -10.2
txa_data[54]  -10.9        -7.6       -11.2        -10.0
txa_data[55]  -12.3        -8.9       -11.8        -10.5
txa_data[56]  -12.5        -9.1       -11.8        -10.5
txa_data[57]  -11.4        -8.1       -11.4        -10.1
txa_data[58]  -11.2        -7.9       -11.3        -10.0
txa_data[59]  -10.8        -7.5       -11.1        -9.8
txa_data[60]  -11.2        -7.9       -11.3        -10.0
txa_data[61]  -11.6        -8.3       -11.5        -10.2
txa_data[62]  -12.5        -9.0       -11.8        -10.4
txa_data[63]  -14.0        -10.1      -12.3        -10.9
txa_ctl[0]    -12.7        -9.8       -12.9        -11.9
txa_ctl[1]    -12.6        -9.6       -12.8        -11.9
txa_ctl[2]    -12.1        -9.2       -12.6        -11.7
txa_valid     -13.5        -6.2       -11.7        -9.3
txb_data[0]   -12.5        -8.9       -15.0        -13.6
txb_data[1]   -11.6        -8.2       -14.7        -13.4
txb_data[2]   -12.5        -8.9       -15.0        -13.6
txb_data[3]   -11.6        -8.3       -14.7        -13.4
txb_data[4]   -12.4        -8.8       -15.0        -13.7
txb_data[5]   -11.6        -8.2       -14.7        -13.4
txb_data[6]   -12.8        -10.0      -16.5        -15.7
txb_data[7]   -11.3        -8.0       -14.6        -13.3
txb_data[8]   -11.5        -8.2       -14.7        -13.4
txb_data[9]   -12.6        -9.0       -15.2        -13.8
txb_data[10]  -11.6        -8.2       -14.8        -13.5
txb_data[11]  -12.6        -9.0       -15.2        -13.8
txb_data[12]  -12.0        -8.6       -14.9        -13.6
txb_data[13]  -12.4        -8.9       -15.2        -13.9
txb_data[14]  -11.7        -8.4       -14.9        -13.7
txb_data[15]  -12.2        -9.5       -16.4        -15.6
txb_data[16]  -11.5        -8.2       -14.8        -13.6
txb_data[17]  -11.7        -8.4       -14.9        -13.7
txb_data[18]  -12.8        -9.3       -15.4        -14.1
txb_data[19]  -11.9        -8.6       -15.1        -13.8
txb_data[20]  -12.6        -9.2       -15.4        -14.2
txb_data[21]  -12.1        -8.8       -15.2        -14.0
txb_data[22]  -12.3        -9.0       -15.3        -14.1
txb_data[23]  -11.8        -8.5       -15.1        -13.9
txb_data[24]  -13.1        -10.3      -16.8        -16.0
txb_data[25]  -11.7        -8.5       -15.2        -14.1
txb_data[26]  -12.0        -8.8       -15.3        -14.2
txb_data[27]  -12.9        -9.5       -15.7        -14.5
txb_data[28]  -12.2        -9.0       -15.4        -14.2
txb_data[29]  -13.1        -9.8       -16.0        -14.8
txb_data[30]  -12.5        -9.4       -15.7        -14.6
txb_data[31]  -13.2        -10.1      -16.2        -15.2
txb_data[32]  -12.4        -9.4       -15.9        -14.9
txb_data[33]  -13.3        -10.1      -16.2        -15.2
txb_data[34]  -12.6        -9.6       -16.0        -14.9
txb_data[35]  -13.2        -10.0      -16.2        -15.1
txb_data[36]  -12.5        -9.5       -15.9        -14.9
txb_data[37]  -12.7        -10.0      -16.6        -15.9
txb_data[38]  -11.3        -8.1       -15.0        -14.0
txb_data[39]  -12.2        -9.0       -15.5        -14.4
txb_data[40]  -12.8        -9.5       -15.7        -14.6
txb_data[41]  -12.0        -8.8       -15.4        -14.2
txb_data[42]  -12.8        -9.5       -15.7        -14.5
txb_data[43]  -12.5        -9.2       -15.6        -14.4
txb_data[44]  -12.5        -9.2       -15.4        -14.2
txb_data[45]  -12.2        -8.9       -15.3        -14.1
txb_data[46]  -12.5        -9.7       -16.4        -15.7
txb_data[47]  -11.9        -8.6       -15.2        -14.0
txb_data[48]  -11.9        -8.7       -15.2        -14.0
txb_data[49]  -12.8        -9.4       -15.5        -14.3
txb_data[50]  -11.9        -8.7       -15.2        -14.0
txb_data[51]  -12.5        -9.1       -15.3        -14.0
txb_data[52]  -11.6        -8.4       -14.9        -13.7
txb_data[53]  -12.2        -8.9       -15.2        -13.9
txb_data[54]  -11.7        -8.4       -14.9        -13.7
txb_data[55]  -12.2        -9.5       -16.3        -15.5
txb_data[56]  -12.0        -8.8       -15.0        -13.8
txb_data[57]  -12.1        -8.8       -15.1        -13.8
txb_data[58]  -12.3        -8.9       -15.2        -13.9
txb_data[59]  -11.4        -8.2       -14.8        -13.5
txb_data[60]  -11.3        -8.0       -14.7        -13.5
txb_data[61]  -11.4        -8.2       -14.7        -13.5
txb_data[62]  -12.0        -8.7       -15.0        -13.7
txb_data[63]  -11.3        -8.0       -14.7        -13.5
txb_ctl[0]    -12.6        -9.6       -16.0        -15.0
txb_ctl[1]    -12.6        -10.0      -16.7        -16.0
txb_ctl[2]    -12.2        -9.3       -15.8        -14.9
txb_valid     -12.2        -5.3       -14.5        -12.2
============  ===========  =========  ===========  =========
