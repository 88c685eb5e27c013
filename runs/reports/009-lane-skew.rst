.. Written by ``python3 scripts/lane_skew.py --run 009 --def build/snap/009/final/terrapin_lar.def --spef build/integration3/parasitics009/terrapin_lar.spef``.

Lane skew of runs/009
=====================

These figures come from the layout of runs/009 (build/snap/009/final/terrapin_lar.def) with parasitics extracted from it (build/integration3/parasitics009/terrapin_lar.spef). Each corner (SS and FF) is timed on its own, with every input driven by BUFx4_ASAP7_75t_R and every output loaded as the functional constraints set it, and without the OCV derates that the timing check adds. The load on every TX pin is read back from the timer and must be 5 fF.

Every lane meets its window, span and insertion budgets at SS and at FF.

RX lanes
--------

For each of the 68 inputs of a lane, the data arrival at its capture flop less the lane clock's arrival at that flop is taken, both from the pins. The span over the lane must not exceed 50 ps. Early values take the faster of rise and fall, late values the slower. The insertion is the latest arrival of the lane clock at any of its register sinks, capture flops, FIFO and scan chain included, and must not exceed 120 ps.

====  ======  =============  ===========  =========  =====================  ==============  =====  ======  ==========================
Lane  Corner  Earliest (ps)  Latest (ps)  Span (ps)  Clock at capture (ps)  Insertion (ps)  Sinks  Result  Earliest and latest pin
====  ======  =============  ===========  =========  =====================  ==============  =====  ======  ==========================
rxa   SS      -29.1          12.8         41.9       92.2 to 99.2           99.2            619    met     rxa_data[60], rxa_data[43]
rxb   SS      -25.3          -2.6         22.7       90.7 to 96.5           96.5            619    met     rxb_data[47], rxb_data[29]
rxa   FF      -24.9          -9.9         15.0       55.9 to 60.9           60.9            619    met     rxa_data[60], rxa_data[43]
rxb   FF      -24.7          -16.5        8.3        56.2 to 59.9           59.9            619    met     rxb_data[47], rxb_data[29]
====  ======  =============  ===========  =========  =====================  ==============  =====  ======  ==========================

TX lanes
--------

Each of the 68 outputs of a lane must switch within 50 ps of the rising edge of the forwarded clock at its pin. The times are the output's switch less the forwarded clock's edge, both counted from the same edge at the core_clk pin. The forwarded clock column gives that edge's early and late arrival at the TX clock pin.

====  ======  ====================  =========  =============  ===========  ======  =======================
Lane  Corner  Forwarded clock (ps)  Load (fF)  Earliest (ps)  Latest (ps)  Result  Earliest and latest pin
====  ======  ====================  =========  =============  ===========  ======  =======================
txa   SS      417.2 to 438.2        5.0        -13.6          -4.3         met     txa_data[63], txa_valid
txb   SS      422.0 to 442.6        5.0        -14.2          -6.5         met     txb_data[29], txb_valid
txa   FF      262.1 to 272.8        5.0        -17.2          -12.3        met     txa_data[31], txa_valid
txb   FF      260.3 to 270.0        5.0        -17.0          -12.5        met     txb_data[46], txb_valid
====  ======  ====================  =========  =============  ===========  ======  =======================

TX signals
----------

Earliest and latest switch of each TX signal against its forwarded clock edge at the pins, in ps.

============  ===========  =========  ===========  =========
Signal        SS earliest  SS latest  FF earliest  FF latest
============  ===========  =========  ===========  =========
txa_data[0]   -13.4        -9.8       -16.3        -15.1
txa_data[1]   -12.3        -9.1       -15.9        -14.8
txa_data[2]   -11.9        -8.7       -15.8        -14.7
txa_data[3]   -11.1        -7.9       -15.3        -14.4
txa_data[4]   -10.6        -7.4       -15.1        -14.2
txa_data[5]   -11.6        -8.3       -15.6        -14.6
txa_data[6]   -11.1        -7.8       -15.4        -14.4
txa_data[7]   -10.8        -7.5       -15.2        -14.3
txa_data[8]   -10.8        -7.5       -15.3        -14.3
txa_data[9]   -11.5        -8.2       -15.6        -14.6
txa_data[10]  -9.1         -5.8       -14.5        -13.6
txa_data[11]  -11.3        -8.1       -15.5        -14.6
txa_data[12]  -10.2        -7.0       -15.1        -14.2
txa_data[13]  -11.7        -8.5       -15.8        -14.8
txa_data[14]  -10.8        -7.6       -15.4        -14.5
txa_data[15]  -11.0        -7.8       -15.5        -14.6
txa_data[16]  -10.6        -7.4       -15.3        -14.4
txa_data[17]  -11.6        -8.4       -15.9        -15.0
txa_data[18]  -11.8        -8.6       -16.0        -15.0
txa_data[19]  -11.9        -8.7       -16.0        -15.1
txa_data[20]  -11.4        -8.3       -15.8        -14.9
txa_data[21]  -12.1        -8.9       -16.1        -15.3
txa_data[22]  -9.9         -6.7       -15.1        -14.3
txa_data[23]  -12.1        -8.9       -16.3        -15.4
txa_data[24]  -12.3        -9.2       -16.4        -15.5
txa_data[25]  -12.1        -9.0       -16.3        -15.4
txa_data[26]  -11.6        -8.5       -16.1        -15.2
txa_data[27]  -12.4        -9.3       -16.6        -15.9
txa_data[28]  -9.8         -6.9       -15.3        -14.7
txa_data[29]  -12.0        -8.9       -16.4        -15.7
txa_data[30]  -12.1        -9.1       -16.4        -15.7
txa_data[31]  -13.5        -10.4      -17.2        -16.3
txa_data[32]  -13.3        -9.9       -16.7        -15.6
txa_data[33]  -11.9        -8.8       -16.1        -15.2
txa_data[34]  -11.2        -7.9       -15.5        -14.6
txa_data[35]  -10.4        -7.2       -15.3        -14.5
txa_data[36]  -11.1        -7.8       -15.4        -14.4
txa_data[37]  -11.8        -8.5       -15.7        -14.7
txa_data[38]  -12.1        -8.8       -15.9        -14.8
txa_data[39]  -11.0        -7.7       -15.3        -14.3
txa_data[40]  -11.5        -8.1       -15.4        -14.4
txa_data[41]  -10.0        -6.7       -14.9        -13.9
txa_data[42]  -11.6        -8.2       -15.4        -14.3
txa_data[43]  -10.4        -7.1       -14.8        -13.8
txa_data[44]  -12.3        -8.8       -15.7        -14.5
txa_data[45]  -12.1        -8.7       -15.6        -14.5
txa_data[46]  -11.4        -8.0       -15.2        -14.1
txa_data[47]  -9.7         -6.4       -14.5        -13.6
txa_data[48]  -11.3        -7.8       -15.1        -14.0
txa_data[49]  -12.0        -8.6       -15.5        -14.3
txa_data[50]  -12.5        -9.0       -15.6        -14.4
txa_data[51]  -11.3        -8.0       -15.2        -13.9
txa_data[52]  -10.9        -7.5       -14.9        -13.8
txa_data[53]  -11.2        -7.8       -15.0        -13.8
txa_data[54]  -10.6        -7.1       -14.7        -13.6
txa_data[55]  -10.7        -7.2       -14.7        -13.6
txa_data[56]  -11.3        -7.8       -15.0        -13.8
txa_data[57]  -11.4        -7.9       -15.1        -13.9
txa_data[58]  -11.0        -7.5       -14.9        -13.7
txa_data[59]  -10.7        -7.3       -14.7        -13.5
txa_data[60]  -11.5        -8.0       -15.0        -13.8
txa_data[61]  -11.7        -8.2       -15.1        -13.9
txa_data[62]  -12.5        -8.9       -15.4        -14.1
txa_data[63]  -13.6        -9.6       -15.8        -14.4
txa_ctl[0]    -11.5        -8.6       -16.2        -15.5
txa_ctl[1]    -12.2        -9.0       -16.2        -15.3
txa_ctl[2]    -9.6         -6.6       -15.4        -14.7
txa_valid     -11.5        -4.3       -14.6        -12.3
txb_data[0]   -13.3        -9.7       -15.3        -14.0
txb_data[1]   -12.8        -9.2       -15.2        -13.8
txb_data[2]   -13.5        -9.8       -15.4        -14.0
txb_data[3]   -12.8        -9.3       -15.2        -13.8
txb_data[4]   -13.5        -9.8       -15.4        -14.1
txb_data[5]   -12.8        -9.3       -15.2        -13.9
txb_data[6]   -12.6        -9.7       -16.3        -15.5
txb_data[7]   -11.9        -8.4       -14.8        -13.6
txb_data[8]   -12.7        -9.2       -15.2        -13.9
txb_data[9]   -13.6        -10.0      -15.6        -14.2
txb_data[10]  -12.7        -9.2       -15.3        -14.0
txb_data[11]  -13.5        -9.9       -15.6        -14.3
txb_data[12]  -13.0        -9.5       -15.4        -14.1
txb_data[13]  -13.5        -9.9       -15.7        -14.4
txb_data[14]  -13.0        -9.6       -15.5        -14.3
txb_data[15]  -13.2        -10.4      -16.6        -15.8
txb_data[16]  -12.8        -9.4       -15.4        -14.2
txb_data[17]  -12.8        -9.5       -15.4        -14.2
txb_data[18]  -12.8        -9.4       -15.4        -14.2
txb_data[19]  -12.9        -9.5       -15.5        -14.2
txb_data[20]  -13.9        -10.5      -16.1        -14.9
txb_data[21]  -13.3        -10.0      -15.9        -14.8
txb_data[22]  -13.9        -10.5      -16.2        -15.0
txb_data[23]  -13.3        -10.0      -15.9        -14.8
txb_data[24]  -13.5        -10.7      -16.8        -16.0
txb_data[25]  -12.9        -9.6       -15.8        -14.6
txb_data[26]  -13.2        -9.9       -15.9        -14.7
txb_data[27]  -13.9        -10.5      -16.1        -15.0
txb_data[28]  -13.2        -9.9       -15.9        -14.7
txb_data[29]  -14.2        -10.9      -16.6        -15.5
txb_data[30]  -13.6        -10.5      -16.4        -15.4
txb_data[31]  -13.9        -10.7      -16.5        -15.5
txb_data[32]  -13.4        -10.1      -16.1        -15.0
txb_data[33]  -13.7        -10.4      -16.2        -15.1
txb_data[34]  -13.6        -10.3      -16.2        -15.1
txb_data[35]  -13.9        -10.6      -16.3        -15.2
txb_data[36]  -13.5        -10.3      -16.2        -15.1
txb_data[37]  -13.3        -10.4      -16.7        -16.0
txb_data[38]  -12.8        -9.6       -15.9        -14.8
txb_data[39]  -13.2        -10.0      -16.0        -14.9
txb_data[40]  -14.0        -10.6      -16.3        -15.2
txb_data[41]  -13.3        -10.1      -16.1        -15.0
txb_data[42]  -13.8        -10.3      -16.1        -14.8
txb_data[43]  -13.1        -9.8       -15.8        -14.6
txb_data[44]  -12.8        -9.5       -15.6        -14.5
txb_data[45]  -12.5        -9.2       -15.5        -14.4
txb_data[46]  -14.0        -11.0      -17.0        -16.2
txb_data[47]  -12.4        -9.1       -15.4        -14.3
txb_data[48]  -13.2        -9.8       -15.8        -14.6
txb_data[49]  -13.2        -9.7       -15.6        -14.4
txb_data[50]  -12.7        -9.4       -15.4        -14.2
txb_data[51]  -13.6        -10.0      -15.7        -14.5
txb_data[52]  -12.7        -9.4       -15.3        -14.1
txb_data[53]  -12.9        -9.6       -15.4        -14.2
txb_data[54]  -12.6        -9.2       -15.3        -14.0
txb_data[55]  -13.8        -10.8      -16.9        -16.1
txb_data[56]  -12.0        -8.6       -14.9        -13.7
txb_data[57]  -12.6        -9.2       -15.2        -14.0
txb_data[58]  -13.2        -9.6       -15.5        -14.1
txb_data[59]  -12.6        -9.1       -15.2        -13.9
txb_data[60]  -13.4        -9.8       -15.5        -14.2
txb_data[61]  -12.7        -9.2       -15.2        -13.9
txb_data[62]  -13.0        -9.5       -15.4        -14.0
txb_data[63]  -12.6        -9.2       -15.2        -13.9
txb_ctl[0]    -13.6        -10.5      -16.4        -15.4
txb_ctl[1]    -13.0        -10.2      -16.6        -15.9
txb_ctl[2]    -13.1        -10.0      -16.2        -15.2
txb_valid     -13.5        -6.5       -14.9        -12.5
============  ===========  =========  ===========  =========
