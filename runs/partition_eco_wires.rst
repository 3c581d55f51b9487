Wires lost in the timing ECO
============================

Sign-off found the combiner's final database open on eight nets, and its
layout short of two wires against the database.

::

    fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 37.917 um, on M2 at 56.994 39.303 um
    fail opens: 8 of 23354 nets open: e0_term_s3[8] (hold4257/A on M1 at 11.431 82.962 um does not reach port e0_term_s3[8]), ...
    fail rules/Min_Area/M2: 8402 in .../routing/violations.txt
    fail SS: 8 of 23345 loaded nets have no or partial parasitics (unrouted or open?)

The eight nets are exactly the inputs and outputs of the four cells that the
ECO swapped to SLVT (``hold4257``, ``hold4306``, ``hold4307`` and
``u_merge/place3784``). They carry wires in ``5_route.odb`` and none in
``5_eco.odb``. The ECO swaps cells with the global router running
incrementally, and the router's callback takes the wires off every net of a
swapped cell. The same stage also wrote its database after extraction,
which drops the detailed router's patches. That fits the thousands of
minimum-area and via enclosure errors that the routing and DRC checks
counted on the combiner. The two wires that the GDS lacks were not traced
further.

The engine's final database had the same fault on the 31 nets of its 14
swapped cells, among them the scan enable and a clock leaf. Its sign-off
passed because that run read an older database.

The ECO now decides the swaps as before, then reads an untouched copy of
the routed database into a second session database, swaps the same cells
there and writes that copy as ``5_eco.odb``. A threshold-voltage swap keeps
the cell's outline and pins, so the routed wires serve the new cell.

=============================  ==========  ==========
Combiner, ECO database         Before      After
=============================  ==========  ==========
Nets without wires             17          9
Swapped cells                  4           4
=============================  ==========  ==========

The nine nets left without wires are the supplies and unconnected nets,
as in ``5_route.odb``. The figures come from a rerun of the ECO on the
first routed combiner, before the ECO also took on slew. The rebuilt engine
passes the LVS and routing checks with this ECO, as the record of the
second route shows. The combiner's own LVS, routing and DRC were not
checked again, because its second route did not finish.
