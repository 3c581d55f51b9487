Slew stage trial on the combiner
================================

The tile's closure ECO routes the whole tile again from its guides, and
that route moves the link crossings, so 76 pins at SS come over the 320 ps
slew limit again (runs record tile_closure_eco). The worst are crossings
that an ECO BUFx4 drives from beside the BUFx8 repeater it follows
(0.455 ns on link_west_306_repeater_2/A). A new stage after the ECO,
flow/eco_slew.tcl, takes the routed database, sizes the driver of every
net that misses, and routes the nets of the changed cells alone. The tile
runs it with flow/zgemm_tile/slew.mk, and its final stage then reads
5_slew.odb. The partitions have no slew settings and keep reading 5_eco.odb.

How the stage works
-------------------

The stage runs three OpenROAD sessions, since a session reads one design
and extraction drops the router's patches:

1. The timing session extracts the routed database and finds the pins
   within 1% of their limit. It steps each driver up one drive strength of
   its own function and threshold (to x16 at most), then to SLVT once no
   larger cell is left, and looks for misses again after each step, on the
   input nets of the larger cells too (five steps at most). Clock nets and
   partitions are left alone.
2. The routing session applies the chosen cells to an untouched copy of the
   routed database, legalizes the resized cells with every other cell
   locked, and routes the nets of the changed cells and every net whose M1
   or M2 wires cross a resized cell. The other nets keep their wires, and
   the clock trunks keep their own wires and rules.
3. The check session extracts the new route and keeps it only with no
   open net, fewer slew misses, no capacitance miss, no hold miss and no
   new setup miss.

The tile runs two rounds (``SLEW_ROUNDS``). The second round's timing
session reads the first round's database, and its routing session applies
the edits of both rounds to the ECO's database again, since a round's own
output keeps the guides of the nets that it routed only. A second round
that fails its checks leaves the first round's database.

Trial
-----

No routed tile was at hand when the stage was written, so it was tried on
the combiner's routed database from the clean build of commit 951c10b,
with the miss threshold lowered to 55% of the limit (``SLEW_GUARD=0.45``)
so that it had work to do. Three threads.

The first two trials ended with 20 open nets in the check session, and
the router had reported none::

    eco: 301 nets routed, 0 router violations
    eco_slew: 20 open nets, 203 slew and 0 capacitance misses, setup 2.1 ps, hold -0.3 ps (1773 misses before)
    [ERROR FLW-0173] the slew round left 20 open nets, first at clkbuf_1_1__f_u_merge\/control_clock/Y, ...

The 20 nets had neither wires nor guides in the written database. Two
causes were found:

* The incremental global route gives new guides only to nets whose pins
  changed. A net that only runs under a resized cell lost its wires and got
  no guides, so the router skipped it. The stage now reconnects a pin of
  every net that it reroutes, which marks the net for the global router.
* The router's callback takes the wires off every net of a swapped cell,
  also for a threshold swap, which keeps the outline. Those nets were not
  in the reroute list and lost their guides with the other nets. The
  stage now reroutes the nets of every changed cell.

The shared routing procedure (flow/eco_common.tcl) now also fails when any
signal net with two or more pins is left without wires, so such a route
can no longer pass on the router's count alone.

The third trial passed its own checks:

=====================================  =================  =================
figure                                 combiner, 5_eco    after the stage
=====================================  =================  =================
pins over 55% of the slew limit        1,773              215
cells changed                          --                 79 (11 moved)
nets rerouted                          --                 321 (120 under
                                                          resized cells)
router violations by iteration         --                 2821, 188, 101, 2,
                                                          2, 0
open nets                              0                  0
setup at SS                            +3.1 ps            +1.8 ps
hold at FF                             +4.4 ps            +2.5 ps
stage time, peak memory                --                 1,042 s, 10.7 GB
=====================================  =================  =================

The detailed route took 14 min on 3 threads. Hold fell by 1.9 ps, because larger and faster drivers shorten the
early paths as well. At the tile the ECO leaves +10.8 ps of hold.

Not run
-------

The combiner trial used a threshold far below the real one, so it says
nothing about the tile's misses, and it ran one round. The tile's runs are
in runs record tile_slew_stage. The combiner's database from
the trial was not signed off and is not used by any level.
