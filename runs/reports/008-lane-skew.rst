.. Written by scripts/lane_skew.py (make check-lanes) on the layout of runs/008, saved as build/snap/008.

Lane skew
=========

These figures come from build/snap/008/final/terrapin_lar.def with parasitics from build/checks/parasitics008/terrapin_lar.spef. Each corner is timed on its own, with every input driven by BUFx4_ASAP7_75t_R and every output loaded with 5 fF, and without the OCV derates that the timing check adds.

RX lanes
--------

For each of the 68 inputs of a lane, the data arrival at its capture flop less the lane clock's arrival at that flop is taken, both from the pins. The span over the lane must not exceed 50 ps. Early values take the faster of rise and fall, late values the slower.

====  ======  =============  ===========  =========  ======  ==========================
Lane  Corner  Earliest (ps)  Latest (ps)  Span (ps)  Result  Earliest and latest pin   
====  ======  =============  ===========  =========  ======  ==========================
rxa   slow    -27.1          6.0          33.1       met     rxa_data[60], rxa_data[22]
rxb   slow    -25.3          -9.6         15.6       met     rxb_data[23], rxb_data[0] 
rxa   fast    -23.8          -13.3        10.5       met     rxa_data[24], rxa_data[22]
rxb   fast    -24.7          -20.5        4.1        met     rxb_data[44], rxb_data[0] 
====  ======  =============  ===========  =========  ======  ==========================

TX lanes
--------

Each of the 68 outputs of a lane must switch within 50 ps of the rising edge of the forwarded clock at its pin. The times are the output's switch less the forwarded clock's edge, both from the same core_clk edge.

====  ======  =============  ===========  ======  ==========================
Lane  Corner  Earliest (ps)  Latest (ps)  Result  Earliest and latest pin   
====  ======  =============  ===========  ======  ==========================
txa   slow    -14.6          -5.1         met     txa_valid, txa_data[10]   
txb   slow    -13.2          -6.3         met     txb_data[31], txb_valid   
txa   fast    -17.3          -13.1        met     txa_data[27], txa_data[60]
txb   fast    -16.1          -12.2        met     txb_data[37], txb_valid   
====  ======  =============  ===========  ======  ==========================
