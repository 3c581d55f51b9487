make signoff again on the release run's build
=============================================

``make -j4 signoff`` ran a second time in the release run's checkout and
build folder (runs record make_signoff_release), at commit d09e22d, from
16:33 to 18:36 (123 minutes), and ended with exit 2 because of the
tile's sign-off (below). Revision A's stages were up to date by their content
stamps and rebuilt nothing. Revision B's stages follow file dates, and
flow/revb.mk had changed since they were built, so this make rebuilt
revision B's combiner and tile from their ECO stages on. It is the first
``make signoff`` that runs revision B's tile ECO with the fixes of commits
3519ebe and c3bde51 and the own checks of revision B (``own-checks-revb``)
in the same invocation as everything else.

Revision B rebuilt
------------------

The combiner's revision B ECO (1,090 s, 4 threads, beside three sign-off
runs) gave the same netlist, LEF and Liberty as the release run's, and
the same GDS once the stream's date headers are cleared; its SPEF differs
only in its date line. Revision B's GDS streams did not clear their dates;
commit 78ec0c5 makes them do so, as revision A's do. The tile's revision
B ECO routed in one attempt (1,188 s, 29.9 GB)::

    eco: 8 nets got guides over their old wires
    eco: 21 nets routed, 0 router violations

and gave the same netlist as the hand run of the release record, and the
same GDS once the date headers are cleared.

Sign-off
--------

==========================  =========================================================
configuration               verdict
==========================  =========================================================
zgemm_engine                SIGNOFF PASS, 28 passed
zgemm_combiner              SIGNOFF PASS, 28 passed
zgemm_tile                  SIGNOFF FAIL, 27 passed, failed: levels, record (a race; repeated below)
zgemm_combiner_revb         SIGNOFF PASS, 30 passed
zgemm_tile_revb             SIGNOFF OPEN, 30 passed, open: electrical (revision A's 13 slew pins)
==========================  =========================================================

Revision B's tile now passes the record check too, against the figures
that its hand run recorded (setup 6.668 ps, hold 10.616 ps, 129.23 mW),
so 30 checks pass and only the slew item is open.

Revision A's tile failed for a fault of ``make signoff``, not of the
layout::

    FAIL  levels       0 of 2 items passed, 0 s
            fail zgemm_engine: no run of its own has judged this GDS; see 'signoff help levels'
            fail zgemm_combiner: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 40.829, recorded as 129.22 (within 2.58)

With every layout already built, the tile's sign-off started at once,
beside the partitions' runs, and a run empties its folder when it starts.
The tile's run reads the partitions' reports for its levels check and for
each partition's power, found none, and counted the partitions' power as
zero. In the release run the partitions' runs had ended hours before the
tile's layout was done. The make also lost the run's exit status, since
the recipe's shell stops at the first failing command and so never wrote
build/logs/signoff_zgemm_tile.rc (``exit missing``); the summary still
failed the make. Commit 1779184 makes the tile's sign-off wait for the
partitions' runs and catches the status before writing it.

The tile's sign-off then ran again by hand in the same build, with the
partitions' reports in place (``signoff run signoff/zgemm_tile.toml -j
12``, 18:46 to 19:10)::

    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN zgemm_tile (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

Its figures are the release run's to the last digit (setup 6.686 ps, hold
10.616 ps, 129.23 mW, 793,890 um of wire), and only the 13 slew pins at SS
are open.

Own checks
----------

Every own check passed on revision A's layouts: scan shift on 35 chains,
flat timing with the release run's figures (at SS setup +6.2 ps, hold
+0.5 ps, at FF setup +203.2 ps, hold +3.1 ps), latency and four-state.
Flat timing read the tile's sign-off folder of the failed run, whose
netlist and parasitics that run had written in full. The targets check
passed too, but its IR shares (1.53% and 0.98%) read the failed run's
tile drop, 0.85%, which left the partitions' currents out. Run again by
hand after the tile's repeated sign-off (``tclsh scripts/check_targets.tcl
--stage final``), it gave the release run's 1.76% and 1.21% (tile 1.07%).

``own-checks-revb`` passed on revision B's layouts: 35 chains shift, flat
timing at SS setup +6.2 ps and hold +0.3 ps, at FF setup +202.9 ps and
hold +3.1 ps, and the targets with the IR shares 1.76% and 1.21%. The
hand-off views of revision B were written again from the rebuilt
layouts.

What this run does not show
---------------------------

It started from the release run's build, not from a clean checkout, so it
rebuilt no stage of revision A. The hand-off views were rewritten only
where their inputs had changed.
