make signoff of release 1.0 in one invocation
=============================================

``make -j4 signoff`` ran on a clean clone of commit bc25cba with an empty
build folder and an empty HOME. It started at 20:00 and rebuilt both
revisions of every level from synthesis: the engine and the combiner to
GDS with their views, the tile to GDS with its closure ECO and its slew
stage, revision B's combiner and tile by their ECOs on revision A's
layouts, then the sign-off run of every configuration, the project's own
checks on both revisions and the hand-off views of both revisions. Each
level ran at the thread count of its signed-off route (engine 7, combiner
7, tile 12, revision B combiner 4, revision B tile 12). It ended at 01:17
after 317 minutes with exit 0, with no step by hand. It is the first
``make signoff`` that holds the fixes of the first release run
(runs record make_signoff_release): guides for rerouted nets without
them in revision B's tile ECO and a retry loop that fails on other errors
(commit 3519ebe), the tile's bump feed in both tile configurations
(c3bde51), revision B's GDS without date headers (78ec0c5), and the
tile's sign-off after the partitions' runs with each run's exit status
caught (1779184).

Stage times
-----------

========================================  ==========  ===========
stage (threads)                           time        peak memory
========================================  ==========  ===========
engine, detailed route (7)                557 s       7.4 GB
combiner, detailed route (7)              1,470 s     12.2 GB
revision B combiner ECO (4)               862 s       11.6 GB
tile, placement (12)                      473 s       2.7 GB
tile, clock tree                          320 s       1.6 GB
tile, global route                        261 s       2.0 GB
tile, detailed route                      2,802 s     29.2 GB
tile, closure ECO                         3,457 s     31.9 GB
tile, slew stage in 2 rounds              3,367 s     33.0 GB
tile, final                               73 s        1.7 GB
revision B tile ECO (12)                  1,258 s     30.8 GB
========================================  ==========  ===========

The tile's stages gave the first release run's results line for line. The
closure ECO ended with 96 slew misses, setup 7.0 ps and hold 10.7 ps, and
the slew stage's two rounds left 38 and then 13 misses, each round's first
route stopped once by the same pin without access point and ended clean at
the second attempt::

    eco_slew: 0 open nets, 38 slew and 0 capacitance misses, setup 6.7 ps, hold 10.6 ps (96 misses before)
    eco_slew: 0 open nets, 13 slew and 0 capacitance misses, setup 6.7 ps, hold 10.6 ps (38 misses before)

Revision B's tile ECO ran through make at its first attempt. It added the
synchronizer's cells in the register file, gave the eight nets that run
under them guides over their old wires, and routed clean::

    eco: 4 cells added, 0 moved, 0 removed
    eco: 21 nets to reroute, 13 of them with changed pins, 8 under new cells
    eco: 8 nets got guides over their old wires
    eco: 21 nets routed, 0 router violations
    revision B: slow setup WNS 6.7 ps, TNS 0.0 ps
    revision B: fast hold WNS 10.6 ps, TNS 0.0 ps

The flow's reports of revision B's tile still warn (STA-1650) that the
parasitics file names synchronizer nets that the timer does not find, as
the first release run describes.

The combiner's GDS has the same bytes as the first release run's. The
engine's and the tile's GDS have the same size but not the same bytes.
The engine's synthesized netlist names some wires after the source path,
which holds the checkout's folder (``/work/runC/rtl/engine_reduce.v``),
and is otherwise the same. The tile's synthesized netlist is the same,
and its GDS holds the engine's; no other cause of its difference was
looked for. The sign-off figures below are the same to the last digit.

Sign-off
--------

==========================  ===================================================================================
configuration               verdict
==========================  ===================================================================================
zgemm_engine                SIGNOFF PASS, 28 passed (setup +3.697 ps at SS, hold +3.129 ps at FF, drop 0.69%)
zgemm_combiner              SIGNOFF PASS, 28 passed (setup +2.99 ps, hold +4.402 ps, drop 0.14%)
zgemm_tile                  SIGNOFF OPEN, 29 passed, open: electrical (setup +6.686 ps, hold +10.616 ps)
zgemm_combiner_revb         SIGNOFF PASS, 30 passed (setup +2.735 ps, hold +4.335 ps, 23 ECO cells)
zgemm_tile_revb             SIGNOFF OPEN, 30 passed, open: electrical (setup +6.668 ps, hold +10.616 ps)
==========================  ===================================================================================

The tile's record check passed all 16 figures against runs/signoff.csv.
Its only open item is the slew limit, on revision A's 13 pins::

    OPEN  electrical   7 of 13 items passed, 93 s
            fail slew/func/SS: 13 pins over; worst link_east_25_repeater_1/A 0.4077 ns (at most 0.32), link_west_297_repeater_1/A 0.4046 ns (at most 0.32)
    SIGNOFF OPEN zgemm_tile (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

Port skew is 39.9 ps at SS (limit 46.9 ps), clock slew 33.8 ps at TT, the
drop at the bump sites 1.07% on VDD, power 129.23 mW and wire 793,894 um.

Revision B's tile misses the slew limit on revision A's 13 pins to the
last digit and passes every other check, the record check among them
(16 figures against runs/signoff.csv)::

    PASS  frozen       6 of 6 items passed, 152 s
    PASS  drc          3 of 3 items passed, 1533 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN zgemm_tile_revb (not signed off): 30 passed; open: electrical; not applicable: antenna, rebuilt, faults

The frozen check finds 4 cells added, none moved, removed or resized.
Mutants catch 30 of 30 and 15 of 20 control mutants, coverage is 99.40%
of lines and 99.06% of branches, power 129.23 mW and wire 794,241 um. Its
sign-off ran from 00:22 to 00:48.

Own checks
----------

Every own check passed on revision A's layouts and RTL, and the checks
that read layouts passed on revision B's (``make own-checks-revb``, which
puts revision A's engine beside revision B's combiner and tile):

=============================  =====================================  =====================================
check                          revision A                             revision B
=============================  =====================================  =====================================
scan shift                     35 chains; tile chain 26 85 flops      35 chains; tile chain 26 87 flops
flat timing, func at SS        setup +6.2 ps, hold +0.5 ps            setup +6.2 ps, hold +0.3 ps
flat timing, func at FF        setup +203.2 ps, hold +3.1 ps          setup +202.9 ps, hold +3.1 ps
engine to combiner             setup +580.9 ps, hold +0.5 ps at SS    setup +581.0 ps, hold +0.3 ps at SS
utilization                    54.9% and 47.9%                        the same
channels                       11.86 to 11.90 um                      the same
SLVT                           1.9%, 1.8%, 2.2%                       combiner 1.8% of 23,177 cells
IR shares                      1.76% and 1.21%                        1.76% and 1.21%
latency                        15 cycles                              not run by make
four-state                     pass                                   not run by make
=============================  =====================================  =====================================

Revision B's chain 26 shifts two more flops, the synchronizer's, ahead of
STATUS bit 3, and the combiner's longest chain 547 flops against 544.
The new path from the combiner's status flag to the synchronizer has
+641.4 ps of setup at SS and +762.0 ps at FF in the shift mode, where the
tile's constraints time it.

Hand-off views
--------------

The make's last step wrote the hand-off views of all five level
revisions, in build/handoff/LEVEL and build/handoff/LEVEL_revb for the
combiner and the tile: GDS, LEF, Liberty at the slow, typical and fast
corners, the final netlist, SPEF, the scan chain table and the SDC of the
func and shift modes, ten files each. Revision B's tile views carry the
flow's STA-1650 warnings on the synchronizer's nets named above, so its
Liberty arcs do not hold those nets' wire parasitics; the nets lie inside
the tile, between clk_cfg registers.

Release bars
------------

``make release`` is not part of ``make signoff``. Its command, ``signoff
run --release`` with an ``--out`` folder of its own for each
configuration, ran by hand on this build, beside the make's last hour and
after it (2 or 3 threads, 8 for revision B's tile):

==========================  ==========================================
configuration               verdict with --release
==========================  ==========================================
zgemm_engine                SIGNOFF PASS, 28 passed
zgemm_combiner              SIGNOFF PASS, 28 passed
zgemm_combiner_revb         SIGNOFF PASS, 30 passed
zgemm_tile                  SIGNOFF FAIL, 29 passed, failed: electrical
zgemm_tile_revb             SIGNOFF FAIL, 30 passed, failed: electrical
==========================  ==========================================

Both tiles fail only on the open slew item, which the release bars do not
accept.

Not run
-------

The latency and four-state checks read the RTL and ran on revision A's
only; on revision B's RTL they were run by hand at commit bc25cba
(``--files 'build/revb/rtl/*.v' --files 'models/*.v'``) and passed, with
15 cycles of latency and no unknown value in 400 clk_core cycles. The
hand-off views were not read back into a chip-level run, and the tile's
drc covers the windows that sign-off draws, not the whole die.
