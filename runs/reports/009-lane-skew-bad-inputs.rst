Lane check on bad inputs
========================

The lane check was run on bad copies of its inputs for the layout of
runs/009, once for each kind of miss that it judges. Each run had to end in
``CHECK lane_skew FAIL`` with exit code 1, and each did. The bad inputs were
made in the build folder and are not kept, because the parasitics alone are
230 MB.

Parasitics
----------

The extracted parasitics were copied with the ground capacitance of the nets
of ``rxa_data[5]`` and ``txb_data[7]`` multiplied by 300 (0.44 fF to 0.13 pF,
and 0.26 fF to 79 fF), and the check was run on the copy at both corners::

    rxa   SS      -29.1          194.0        223.1      92.2 to 99.2           99.2            619    missed  rxa_data[60], rxa_data[5]
    txb   SS      422.0 to 442.6        5.0        -14.2          +115.3       missed  txb_data[29], txb_data[7]
    lane_skew: miss: rxa_span_ps_slow 223.1 ps is above 50.0 ps
    lane_skew: miss: txb_latest_ps_slow 115.3 ps is above 50.0 ps
    lane_skew: miss: rxa_span_ps_fast 86.3 ps is above 50.0 ps
    CHECK lane_skew FAIL

The TX window of ``txb`` at FF (+40.0 ps) stayed inside its 50 ps, so only
three of the four bad figures missed.

Arrival tables
--------------

The timer's tables of the good run were copied, with the load on
``txa_data[3]`` raised to 8 fF and the latest arrival of one ``rxb_clk``
sink raised to 130 ps at SS. The check takes unchanged inputs' tables as they
stand, so it judged the edited ones::

    lane_skew: miss: rxb_insertion_ps_slow 130.0 ps is above 120.0 ps
    lane_skew: miss: slow: txa has 1 of 69 pins not loaded with 5 fF, such as txa_data[3] with 8.0 fF
    CHECK lane_skew FAIL

=====================================  ===========  ===========
Figure at SS                           Good input   Bad input
=====================================  ===========  ===========
``rxa`` span                           41.9 ps      223.1 ps
``txb`` latest switch                  -6.5 ps      +115.3 ps
``rxb_clk`` insertion                  96.5 ps      130.0 ps
load on ``txa_data[3]``                5.0 fF       8.0 fF
=====================================  ===========  ===========

A missing parasitics file ends the check with an error (exit 2), which the
project's bad-case runner already covers. None of these cases is part of that
runner, because each needs the routed layout and its 230 MB of parasitics.
