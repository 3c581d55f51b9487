Engine sign-off on its second route
===================================

The engine was signed off whole on the layout of its second route, with the
fixed timing ECO, the scan-enable buffer tree and the port registers pulled
to their pins. The verdict was OPEN: every check passed but two, and both
stood in the list of open items. A second run with ``--record`` wrote the
engine's figures to runs/signoff.csv, which the record check compares from
then on, so only the slew item stays open.

::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/FF: 3 pins over; worst g_lane[6].u_lane/u_s1/_377_/B2 0.3201 ns (at most 0.32)
    OPEN  record       0 of 1 items passed
    SIGNOFF OPEN zgemm_engine (not signed off): 26 passed; open: electrical, record

==========================  ==============  ==============
Figure                      First route     Second route
==========================  ==============  ==============
Checks passed               24              26
Setup slack, worst          -5.7 ps         +4.0 ps
Hold slack, worst           +1.1 ps         +1.1 ps
Pins over the slew limit    944             3
Clock latency / skew        251 / 38 ps     248 / 33 ps
Port register skew          not passed      22.5 ps
Power                       42.5 mW         19.5 mW
Macro power                 35.6 mW         12.6 mW
Static IR drop              0.69%           0.69%
Placed cells                15,592          15,614
Utilization                 57.4%           57.5%
==========================  ==============  ==============

The power fell because sign-off now reads macro views without the kit's
placeholder clock energy, so each register file counts its specified 3 mW
once. The three slew misses are loads of one 75 um net in lane 6 behind a
BUFx10, which a threshold swap of the driver brought from 0.3213 to
0.3201 ns. A second buffer on that net needs a detailed-route ECO, which is
not built yet. The routed utilization is 3.5 points above the planned 54%,
from the clock tree, the scan-enable buffers and repair, and the own target
check holds it to 2 points.
