make signoff from a clean checkout
==================================

``make -j4 signoff`` ran on a clean clone of commit 951c10b, on a new
machine with an empty build folder and an empty HOME, and rebuilt every
level from synthesis: the engine and the combiner to GDS with their views,
the tile to GDS with its closure ECO, revision B's combiner by its ECO,
then the sign-off runs, the project's own checks and the hand-off views.
Each level ran at the thread count of its signed-off route (engine 7,
combiner 7, tile 12, revision B combiner 4). Revision B's tile was not
part of this commit's ``make signoff``.

The first invocation (``make -j3``, 01:07) was ended by the kernel after
52 minutes, while the tile's detailed route stood at 23 GB and a
development run of the slew stage shared the machine::

    Out of memory: Killed process 17295 (openroad.bin) total-vm:23741512kB, anon-rss:22892448kB
    make[2]: *** [/work/run1/flow/level.mk:150: /work/run1/build/flow/zgemm_tile/5_route.odb] Error 137

It was started again in the same checkout with ``make -j4`` (02:01), so
that the tile's flow would not wait behind three sign-off runs. The stages
that had finished were up to date by their stamps, so the run went on from
the tile's detailed route. Every sign-off run and every own check ran in
the second invocation, which ended at 04:08 with exit status 0 after 2 h 7
min.

Stage times of the tile (12 threads)
------------------------------------

=================  ==========  ===========
stage              time        peak memory
=================  ==========  ===========
detailed route     2,720 s     29.6 GB
ECO                2,947 s     31.8 GB
final              58 s        1.7 GB
GDS                11 s        0.8 GB
=================  ==========  ===========

The ECO reproduced its earlier run: 1,771 nets changed, every signal net
rerouted from its guides, the router's violations by iteration
12653, 1855, ... down to 0, then::

    eco: 96 slew and 0 capacitance misses, setup 7.0 ps, hold 10.7 ps
    eco: the buffering round stands with 96 slew and 0 capacitance misses, 4 buffered nets within 5% of the slew limit (624 misses before)

So the ECO stage's acceptance rule, which was added after its earlier run,
now ran through make and kept the same database.

Sign-off
--------

==========================  =================================================================================
configuration               verdict
==========================  =================================================================================
zgemm_engine                SIGNOFF PASS, 28 passed (setup +3.7 ps at SS, hold +3.1 ps at FF, drop 0.69%)
zgemm_combiner              SIGNOFF PASS, 28 passed (setup +3.0 ps, hold +4.4 ps, drop 0.14%)
zgemm_tile                  SIGNOFF OPEN, 29 passed, open: electrical (setup +7.0 ps, hold +10.8 ps)
zgemm_combiner_revb         SIGNOFF PASS, 30 passed (setup +2.7 ps)
==========================  =================================================================================

The record check passed at every level, so each figure lies within 2% of
runs/signoff.csv. The tile's figures are the recorded ones to the last
digit (setup 6.982 ps, hold 10.75 ps, 793,919 um of wire, 129.22 mW). The
tile stays open on slew alone, as the pending row says::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 76 pins over; worst link_west_306_repeater_2/A 0.455 ns (at most 0.32), link_west_14_repeater_2/A 0.4453 ns (at most 0.32)
    SIGNOFF OPEN zgemm_tile (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

Every own check passed on the run's layouts::

    scan: 35 chains shift in zgemm_engine, zgemm_combiner, zgemm_tile
    flat_timing: worst slack (ps)
      mode   corner    setup     hold  engine-comb setup   engine-comb hold
      func   SS          6.2      0.5              581.3                0.5
      shift  SS        380.9      0.5             9644.3                0.5
      func   FF        204.2      3.1              742.8                4.3
      shift  FF        658.6      3.1             9805.8                4.3
    targets: zgemm_engine static drop 0.69%
    targets: zgemm_combiner static drop 0.14%
    targets: zgemm_tile static drop 1.07%
    latency: 16 elements, maximum 15 cycles (element 0.0), limit 16
    four_state: 400 clk_core and 75 clk_cfg samples known, STATUS read 00000000

Hand-off views
--------------

``make handoff`` ran for the first time at the tile and wrote every view
of the three revision A levels to build/handoff: GDS, LEF, the netlist,
SPEF, the scan chain table, Liberty at the slow, typical and fast corners
and SDC for the func and shift modes. The views were not read back.

Not run
-------

Revision B's tile, which this commit's ``make signoff`` did not include.
The run is not a PASS: the tile's slew misses stand in signoff/pending.
