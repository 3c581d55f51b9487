make signoff of the register file's mend
========================================

The register file took two mends for a core reset (commits f221efb,
2fea533): its decode and STATUS read use a two-flop copy of core_in_reset,
and the start request stays up for two cycles after each START's
acknowledge, so that a start whose acknowledge followed a core reset is
taken again after it. Both change the tile's top level, so the tile and
revision B's tile were laid out again. ``make -j4 signoff`` ran on a clean
clone of commit 11fa5a5 with an empty HOME, from 20:35. **The tile's
layout did not close.** Its closure ECO ended 66 ps short of setup at SS,
and the run record below stops where the session ended.

Build folder
------------

The build folder held the partitions' layouts, built by ``make -f
flow/Makefile abstract-zgemm_engine abstract-zgemm_combiner`` from commit
4563953 at the same thread counts (7 and 7). No input of a partition stage
changed up to 11fa5a5, so make reused them by their stamps, and revision
B's combiner ECO, built from commit f221efb, likewise. The tile's
placement, clock tree and global route came from a start of the same make
at commit 2fea533, whose layout inputs equal 11fa5a5's. That start was
stopped in its detailed route to take the bench of 11fa5a5, and the make
at 11fa5a5 routed again from the global route. An earlier layout run at
f221efb, the first mend alone, was stopped in its closure ECO when the
second fault was found (a START acknowledged at the first or second
clk_cfg edge after a core reset never ran); its global route had met
setup (+0.9 ps at SS) with no overflow.

Partitions
----------

==========================  =======================================
configuration               verdict at 11fa5a5
==========================  =======================================
zgemm_engine                SIGNOFF PASS, 28 passed
zgemm_combiner              SIGNOFF PASS, 28 passed
zgemm_combiner_revb         SIGNOFF PASS, 30 passed
==========================  =======================================

Their layouts equal release 1.0's, and they read the tile's bench of
11fa5a5. The same make at 2fea533 had failed all three on the bench, whose
register port monitor still held the old core_in_reset edges, which is why
the make ran again at 11fa5a5.

Tile
----

The tile's stages up to the detailed route met their bars (threads 12):

=========================  ==========  ==============================================
stage                      time        result
=========================  ==========  ==============================================
placement                  468 s
clock tree                 263 s       clk_core skew 76.2 ps over 7,159 registers at SS
global route               335 s       no overflow, setup +0.4 ps at SS, hold +10.1 ps at FF
detailed route             2,304 s     0 violations
=========================  ==========  ==============================================

The closure ECO then lost setup where release 1.0's had kept it. Its port
skew round swaps clock cells on the leaves of late port registers toward
the mean. In release 1.0 three rounds brought every port register within
40 ps of the mean (runs/tile_closure_eco.rst). Here the leaves started
wider, and 120 port registers stayed late through all three rounds, while
the 13 swapped clock cells cost setup::

    routed: slow setup WNS -35.6 ps, TNS -88.9 ps
    swapped: slow setup WNS 4.7 ps, TNS 0.0 ps
    slew repaired: slow setup WNS -10.4 ps, TNS -14.7 ps
    eco: clk_core round 1, port registers from -36.9 to 85.2 ps of the mean, 120 later than 40.0 ps
    eco: clk_core round 3, port registers from -35.4 to 59.9 ps of the mean, 120 later than 40.0 ps
    port skew: slow setup WNS -66.0 ps, TNS -1649.9 ps
    eco: 703 slew and 2 capacitance misses remain, worst hold slack 1.2 ps
    buffered: slow setup WNS -153.9 ps, TNS -4804.4 ps
    [ERROR FLW-0124] the buffering round left a hold miss of -0.2913225228257084 ps, a setup miss of -153.8861266790497 ps, 66 slew and 0 capacitance misses, 6 buffered nets within 5% of the slew limit
    eco: buffering round rejected (child process exited abnormally), the swapped database stands

The slew stage then sized drivers on the swapped database::

    eco_slew: 314 cells changed, 87 misses left, setup -65.9 ps, hold 1.2 ps on the old wires

Its route session then stopped on a planned net that the rejected
buffering round had left dont-touch::

    [ERROR ODB-0372] Attempt to disconnect iterm u_link/westward_n\[96\]$_DFF_P_/SI of dont_touch net u_link/_0001_
    [ERROR FLW-0175] the slew round's route failed: child process exited abnormally

In release 1.0 the buffering round stood and had released those nets. The
slew stage now releases every planned net in its route session (commit
a42f89f). A first mend (commit 3ba8c10) released only the nets of the
resized cells, and its rerun stopped the same way on u_link/_0087_, a scan
net beside one of them. The slew stage at a42f89f, run alone on the same
closure ECO database (``make -f flow/Makefile slew-zgemm_tile``, 12
threads, from 22:51), passed that point and was in the detailed route of
its first round at 23:18. Its result is not recorded, since this record
landed while it ran. With setup 65.9 ps short on the swapped database,
the slew stage, which sizes only for slew, was not expected to close the
tile.

The cause lies in the clock tree of the new placement, not in the
register file, whose 95 clk_cfg registers have 5 ns and were never near a
miss. The late port registers need the tree's aim at the link strips'
leaves looked at again (flow/zgemm_tile/cts.tcl), before the closure ECO
can balance them without a setup loss.

Own checks
----------

The floorplan check ran by hand on the placed databases of this build, as
``make signoff`` runs it, and passed at every level: the engine at 52.4%
utilization with its register files 0.15 um below the core's north edge,
the combiner at 46.6%, and the tile with its 2:1 die, corners, channels
of 11.86 to 11.90 um, pin edges and link bit order. The reset decode check
on the tile's synthesized netlist passed (core_in_reset reaches only
core_reset_seen and the copy).

Not run
-------

The make ended at 22:16 with an error and without a tile layout. The
tile's final stage and GDS, its sign-off run, revision B's tile ECO and
sign-off, and the hand-off views of both tiles did not run. The own checks
that read the tile's final layout (scan, flat timing and targets, in both
revisions) failed for want of it, while the latency and four-state checks
passed on the RTL. The engine's, the combiner's and revision B's
combiner's hand-off views were written.

In this make the floorplan check did not run for the engine and the tile.
The three checks ran side by side, and the tile's check brought the
partitions' stages up to date beside the engine's own check, whose stamps
then raced::

    rm: cannot remove '/work/runD/build/flow/zgemm_engine/1_synth.stamp.next': No such file or directory
    make[1]: *** [flow/Makefile:55: check-zgemm_engine] Error 2

The combiner's check passed. make signoff now runs the checks one level at
a time, and the runs by hand above read the same databases.

Revision B's tile ECO reads STATUS bit 3 from the register port's inputs,
since the mend reshapes the synthesized read logic that its earlier form
matched. It ran only on a copy of the new tile's clock-tree database, up
to its placement of the 9 new cells (hold of the new read +50.7 ps at FF
on placement parasitics), not on a routed database, and the equivalence,
frozen and sign-off checks of revision B's tile have not run on it.
