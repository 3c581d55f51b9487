Placement baseline of every level
=================================

This run took the three levels from the RTL through placement in one
``make -C flow place``, with scan flops swapped in and the chains not yet
stitched. The partitions were placed first, and the top against their
abstracts. It is the baseline that the clock tree and routing start from.

=====================  ===============  ===============  =====================
Figure                 zgemm_engine     zgemm_combiner   zgemm_tile
=====================  ===============  ===============  =====================
Cells                  14,435           21,781           32,142
Die (um)               79.06 x 73.71    132.52 x 103.95  331.56 x 165.78
Utilization            55%              46%              84% (with partitions)
WNS, global placement  -12.9 ps         -14.6 ps         +23.6 ps
WNS, legalized         -15.5 ps         -18.9 ps         +20.0 ps
WNS, after repair      +1.7 ps          +0.4 ps          +20.0 ps
RVT / LVT / SLVT       59 / 41 / 0%     67 / 33 / 0%     81 / 19 / 0%
Place stage            67 s             110 s            287 s
Whole level            2.5 min          3.6 min          6.0 min
=====================  ===============  ===============  =====================

The three levels took 12 min 51 s on 8 threads, the partitions' abstracts
included. The continuous-integration target (the combiner through
placement, its floorplan check and the early sign-off of every level) took
6 min 20 s from an empty build folder.

Every level met the placement target of -47 ps before setup repair. The
worst paths before repair were these, from ``reports/3_place_unrepaired.rpt``:

::

    zgemm_engine    term_valid (output)                       -15.54
    zgemm_engine    u_reduce_s3/g_hold_eight.held[133]/D       -8.92
    zgemm_combiner  u_round/overflow/D                        -18.92
    zgemm_combiner  u_round/sticky/D                          -13.81
    zgemm_combiner  out_data[126] (output)                     -8.11

The engine's output misses come from the partition budget, which leaves
159 ps for the clock-to-output delay, the port buffer and the wire.

A global route of each placed partition, in a session that saved nothing,
ended with no overflow (engine 108,668 um of wire, combiner 193,570 um).
The same route of the top was stopped after 25 minutes, still removing
overflow, so the top's routability is open. The placer's own estimate put
the top's worst 0.5% of routing tiles at 1.22 times their capacity. Hold,
clock skew and the fast corner were not judged in this run.
