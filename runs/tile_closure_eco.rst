Tile closure ECO
================

The closure pass (runs/tile_closure_pass.rst) left three classes of misses
on its routed database: 559 pins over the slew limit, hold on 13 link
input paths at FF, and port skew of 51.1 ps at TT and 52.4 ps at FF on the
link strips' leaves. The ECO stage on the routed database (flow/eco.tcl of
commit d1d7ea5, with the tile's settings in flow/zgemm_tile/eco.mk) now
addresses all three, but its detailed route did not converge in three
attempts, so the tile's routed layout is still the closure pass's. The
partitions' ECO stages ran again with the changed script and wrote
byte-identical databases, netlists and views (only the dates in their GDS
and SPEF headers differ), so their sign-off runs stand.

Causes
------

The ECO's own count after its swap round was 624 slew misses on 289 nets,
read from the swapped database with the flow's extraction:

=======================================  =====  ==============================
driver                                   nets   crossing segment
=======================================  =====  ==============================
link first stage (SDFHx1)                231    92 um to the first repeater
link first repeater (BUFx8)              28     161 um across the centre
other                                    3
=======================================  =====  ==============================

The first stage drives 92 um of M6 to the repeater in its channel, which
an x1 flop cannot do within 320 ps. The buffering round, which would have
split these nets, stopped on the first of them, since placement keeps the
planned crossings dont-touch::

    [WARNING ODB-1202] InsertBufferBeforeLoads: Target net 'u_link/_0395_' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_link/_0395_
    eco: buffering round rejected (child process exited abnormally), the swapped database stands

The hold repair of that round never ran either, which left the link
inputs at -2.2 ps in the flow and -5.1 ps in sign-off.

The late port registers are the link strips' leaves. Their leaf buffers
hang 80 to 95 um from the level-5 buffers of the register tree, so most
of the leaf stage is wire (84.2 ps at FF, 112.8 ps at SS on
clkbuf_leaf_2). Wire delay does not scale with the corner, so these leaves
come later against the mean at the fast corners: eastward[14] at +46.3 ps
at SS and +52.4 ps at FF in the flow's own analysis, the same as sign-off.

Fixes
-----

* The swap round swaps the clock cells above port registers more than
  ECO_PORT_SKEW (40 ps) from the mean to SLVT, the leaves first, as long as
  no port register below a cell is early. Threshold swaps keep every
  outline, so the routed wires stay.
* The buffering round releases the planned nets, then sizes up each
  register that drives a miss through its drive strengths (SDFHx2 to x4)
  before it buffers what is left. A buffer that would land on a partition
  goes beside the driver instead.
* Hold repair keeps 5 ps more margin on the top's registers that
  partition outputs feed (a larger hold uncertainty at their clock pins),
  since the views give a latest clock-to-output time.
::

    eco: 2955 port registers
    eco: clk_core round 1, port registers from -32.8 to 52.4 ps of the mean, 245 later than 40.0 ps
    eco: clk_core round 2, port registers from -31.7 to 40.6 ps of the mean, 33 later than 40.0 ps
    eco: clk_core round 3, port registers from -31.5 to 36.0 ps of the mean, 0 later than 40.0 ps
    eco: 754 registers fed from partition outputs keep 5 ps more hold margin
    eco: 3264 nets released from dont-touch
    eco: 624 slew and 0 capacitance misses on 289 nets, worst hold slack -2.9 ps
    eco: 254 registers sized up, 2 of their nets still miss
    eco: 60 slew and 0 capacitance misses on 36 nets after sizing

The port-skew swaps took 25 BUFx8 leaves and one BUFx12 to SLVT. The
sizing took 245 link first stages to SDFHx2, 7 to SDFHx3 and 2 to
SDFHx4. 36 buffers split the remaining nets. The crossings that miss lie
in the rows of the combiner and the staging SRAMs, where the middle of
the crossing falls on a macro, so 23 buffers went beside the first
repeater and 13 into the free rows at the centre column's north and south
edges.

Attempts that failed
--------------------

=====================================  ============  ==================================================
attempt                                hold buffers  detailed route of the ECO (violations)
=====================================  ============  ==================================================
20 ps more at partition outputs        1,211         14,085, 657, 118, 106 at iteration 10, 801 at 25
5 ps more                              412           12,854, 541, 407, 55, 51 at iteration 6
5 ps more, nets at violations rerouted 412           51 after 6 iterations, 70 nets rerouted, 153, then 56
=====================================  ============  ==================================================

Each run was stopped by hand once the count had stood still for several
iterations (12 threads, about 4 minutes an iteration and 10 to 20 for the
first). In the third attempt the stage took the nets named at the
violations off after six iterations, routed them globally again and gave
them to the router with the rest; that script change was not kept.

The 20 ps margin repaired 980 endpoints, most of them result-port and
write-stage registers in the centre region, and the router never settled.
With 5 ps, the 51 violations left were M2 shorts between new wires and
nets that the ECO had not given to the router, in the centre region, the
link strips and the south edge::

    violation type: Short
        srcs: net:u_operand_stream/u_exponent/_0968_ net:u_operand_stream/u_input/net11352
        bbox = (177.9790, 165.7260) - (178.0430, 165.7440) on Layer M2

Results
-------

Before the route, in the flow's analysis of the ECO session: port
registers within -31.5 to +36.0 ps of the mean at SS and FF (52.4 ps
before), 60 slew misses on 36 nets after sizing (624 before), all of which
the buffering placed buffers on, and hold repaired to the 15 ps margin.
None of this reached a routed database. The 51 violations left by the
second attempt were all on M2 (39 shorts, 9 end-of-line keep-outs, 3
spacing), between wires of the ECO and nets that it had not given to the
router. The stage clears the guides of every untouched net, so the router
cannot move them. Keeping the guides of every net but the clock trunks,
or rerouting the neighbours of each new cell as well, is the next
attempt.

Not run
-------

No final stage, GDS, sign-off run or flat timing came from these runs.
The tile's sign-off figures in the README and in signoff/pending are still
those of the closure pass.
