First make signoff of release 1.0
=================================

``make -j4 signoff`` ran on a clean clone of commit 4803c30, on a new
machine with an empty build folder and an empty HOME. It started at 06:24
and rebuilt both revisions of every level from synthesis: the engine and
the combiner to GDS with their views, the tile to GDS with its closure ECO
and its slew stage, revision B's combiner and tile by their ECOs on
revision A's layouts, then the sign-off run of every configuration, the
project's own checks and the hand-off views of both revisions. Each level
ran at the thread count of its signed-off route (engine 7, combiner 7,
tile 12, revision B combiner 4, revision B tile 12). It is the first
``make signoff`` that holds the slew stage and revision B's tile. It ran in
one invocation and ended at 11:40 after 317 minutes with exit 2: every
configuration but revision B's tile had its verdict, the own checks had
passed and the hand-off views of revision A and of revision B's combiner
were built, but revision B's tile ECO had failed (below). Revision B's tile
was then built, signed off and released by hand in the same checkout and
build folder, after two fixes to its ECO stage.

Stage times of the tile (12 threads)
------------------------------------

=====================  ==========  ===========
stage                  time        peak memory
=====================  ==========  ===========
placement              440 s       2.7 GB
clock tree             287 s       1.6 GB
global route           235 s       2.0 GB
detailed route         2,694 s     29.6 GB
ECO                    3,149 s     31.5 GB
slew stage, 2 rounds   3,661 s     33.3 GB
final                  66 s        1.7 GB
revision B ECO         1,142 s     29.7 GB
=====================  ==========  ===========

The tile's global route ended with no overflow (M6 at 34% of its
capacity). The ECO kept its earlier result::

    eco: 96 slew and 0 capacitance misses, setup 7.0 ps, hold 10.7 ps
    eco: the buffering round stands with 96 slew and 0 capacitance misses, 4 buffered nets within 5% of the slew limit (624 misses before)

The slew stage ran through make for the first time and repeated its
development run (runs record tile_slew_stage) cell for cell: 51 cells
changed in the first round and 69 in both rounds, the same pin without
access point stopped each round's first route once, and each second
attempt ended clean::

    [ERROR DRT-1231] Pin u_operand_stream/u_col_slicer/lanes\[2\].halves\[0\].chain\[16\]$_DFF_P_/SE does not have access point
    eco_slew: routing again with the nets of /work/runA/build/flow/zgemm_tile/eco_extra_nets.txt
    eco: 265 nets routed, 0 router violations
    eco_slew: 0 open nets, 38 slew and 0 capacitance misses, setup 6.7 ps, hold 10.6 ps (96 misses before)
    ...
    eco: 344 nets routed, 0 router violations
    eco_slew: 0 open nets, 13 slew and 0 capacitance misses, setup 6.7 ps, hold 10.6 ps (38 misses before)

Revision B's tile
-----------------

Revision B's tile ECO stopped the make. Its first attempt, with the script
of commit 4803c30, routed its 21 nets clean and then found 8 of them
without wires::

    eco: 21 nets to reroute, 13 of them with changed pins, 8 under new cells
    eco: 21 nets routed, 0 router violations
    [ERROR FLW-0182] 8 nets have no wires, first net1409

The 8 are the nets that the stage reroutes only because their M1 or M2
wires run under a new cell. Their pins do not move, and the incremental
global route gives new guides only to nets whose pins moved. Revision A's
final database comes from the slew stage, whose route leaves guides on the
344 nets that it routed and on none of the other 37,978 (read from the
database), so these nets reached the detailed router with neither wires
nor guides, and the router skipped them. Commit 1872cf8 was pulled into
the run's checkout at 10:40, while make was in the own checks. It puts
such nets on the extra-nets list and starts the stage again. Make's last
step ran it, and all three attempts lost the same 8 nets, which were on
the list from the start. The stage's retry loop in flow/revb.mk also had a
fault: it started again after any failure, not only after FLW-0183, and
ended without an error when its last attempt failed.

Commit 3519ebe gives each rerouted net that has no guides guides over its
own old wires, one gcell wide, once the incremental global route has
ended, and makes the retry loop fail on any error other than FLW-0183. The
stage then ran by hand in the same checkout and build folder, with
``make -f flow/revb.mk LEVEL=zgemm_tile NUM_CORES=12 eco_revb handoff_revb``
(14:50 to 15:16; revision B's tile netlist was synthesized again first,
since flow/revb.mk had changed)::

    eco: 4 cells added, 0 moved, 0 removed
    eco: 21 nets to reroute, 13 of them with changed pins, 8 under new cells
    eco: 15 nets to reroute have no guides and get guides over their wires
    eco: 8 nets got guides over their old wires
    eco: 21 nets routed, 0 router violations
    revision B: slow setup WNS 6.7 ps, TNS 0.0 ps
    revision B: fast hold WNS 10.6 ps, TNS 0.0 ps

The flow's reports of revision B's tile (the ECO report, the shift-mode
report and the three corners of the hand-off views) warn 571 times that
the parasitics file names five nets and cells of the new synchronizer that
the timer does not find (STA-1650, for example
``u_cfg_regs/u_overflow_sync/stage1_n``). These new cells carry a two-level
name in a database that keeps the register file's hierarchy, and the timer
looks them up inside that hierarchy. The flow's figures for these nets
therefore carry no wire parasitics. The synchronizer's paths are inside
the tile, between two clk_cfg registers, so the views' port arcs do not
depend on them. Sign-off extracts and writes parasitics of its own and
reads them without this warning, so its figures include these nets.

Sign-off
--------

==========================  =================================================================================
configuration               verdict
==========================  =================================================================================
zgemm_engine                SIGNOFF PASS, 28 passed (setup +3.7 ps at SS, hold +3.1 ps at FF, drop 0.69%)
zgemm_combiner              SIGNOFF PASS, 28 passed (setup +3.0 ps, hold +4.4 ps, drop 0.14%)
zgemm_tile                  SIGNOFF OPEN, 29 passed, open: electrical (setup +6.7 ps, hold +10.6 ps)
zgemm_combiner_revb         SIGNOFF PASS, 30 passed (setup +2.7 ps, hold +4.3 ps, 23 ECO cells)
zgemm_tile_revb             SIGNOFF OPEN, 29 passed, open: electrical (setup +6.7 ps, hold +10.6 ps; by hand, below)
==========================  =================================================================================

The partitions' figures are the recorded ones to the last digit. The
tile's layout is the slew stage's, so it reads 13 slew pins over the limit
at SS instead of the clean run's 76, and its other figures moved by less
than the record check's 2% (setup 6.686 ps against 6.982 ps recorded,
hold 10.616 ps against 10.75 ps, 793,890 um of wire, 129.23 mW)::

    OPEN  electrical   7 of 13 items passed, 90 s
            fail slew/func/SS: 13 pins over; worst link_east_25_repeater_1/A 0.4077 ns (at most 0.32), link_west_297_repeater_1/A 0.4046 ns (at most 0.32)
            fail slew/func/TT: 3 pins over; worst link_east_17_repeater_2/A 0.3581 ns (at most 0.32), link_east_11_repeater_2/A 0.3441 ns (at most 0.32)
            fail slew/func/FF: 3 pins over; worst link_east_17_repeater_2/A 0.353 ns (at most 0.32), link_east_11_repeater_2/A 0.3425 ns (at most 0.32)
    SIGNOFF OPEN zgemm_tile (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

Clocks at the tile: clk_core's port registers lie within 39.9 ps of the
mean at SS (limit 46.9 ps), clock slew is 33.8 ps at TT, and the drop at
the bump sites is 1.07% on VDD and 0.87% on VSS.

Revision B's tile was signed off by hand in the same build folder, with
``signoff run signoff/zgemm_tile_revb.toml -j 12 --record`` (15:30 to
15:55, commit c3bde51), the command of make's target with --record added,
since no figures of this configuration had been recorded before. A first
run at 15:16 was stopped after 14 minutes: the configuration had no bump
feed, and its IR-drop check fed the grid at the 59 M9 supply pins of each
net. Commit c3bde51 moves the tile's bump sources into
signoff/zgemm_tile.bumps.toml, which both revisions' configurations
include, and the second run fed the drop at the 144 and 152 bump points
as revision A does::

    OPEN  electrical   7 of 13 items passed, 118 s
            fail slew/func/SS: 13 pins over; worst link_east_25_repeater_1/A 0.4077 ns (at most 0.32), link_west_297_repeater_1/A 0.4046 ns (at most 0.32)
    PASS  frozen       6 of 6 items passed, 151 s
    PASS  ir           2 of 2 items passed, 763 s
            note: static, with ideal supplies: VDD at the 144 points of power.sources; VSS at the 152 points of power.sources
    PASS  drc          3 of 3 items passed, 1440 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN zgemm_tile_revb (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

The slew misses are revision A's 13 pins to the last digit, since the ECO
does not touch the link. Setup is +6.668 ps at SS (revision A 6.686 ps),
hold +10.616 ps at FF, and the synchronizer's own path from the
combiner's status_overflow to its first flop has +351 ps at SS in the
shift mode, where the tile's constraints time it. The frozen check finds
no change of the outline, the pins, the pin order, the clock tree or the
placement outside the change. Port skew (39.9, 35.5 and 35.6 ps), clock
slew (33.8 ps at TT), the drop (1.07% on VDD and 0.87% on VSS) and power
(129.2 mW) are revision A's. Equivalence proves all 7,250 registers and
1,251 outputs equal to revision B's synthesized netlist, the bench passes
its 12 runs with revision B (16 items), mutants catch 30 of 30 and 15 of
20 control mutants (the same survivors 93, 97, 100, 101 and 102), and
coverage is 99.40% of lines and 99.06% of branches.

Mutants that survive
--------------------

Every mutant run met its bars. The survivors of this run's draws are:

=====================  ======  ======================================================================
configuration          mutant  change
=====================  ======  ======================================================================
zgemm_engine           97      rst_n_q stuck at 1 in the reset of plane_last
zgemm_engine           108     term_valid stuck at 1
zgemm_combiner         17      ``~|imag_zero_bits`` stuck at 1 in u_accumulate's sum_zero
zgemm_combiner         24      bit 2 of a byte count inverted in the leading-zero counter
zgemm_combiner         107     core_reset_n stuck at 1 in the reset of sum_done
zgemm_combiner_revb    26      the same leading-zero counter bit as combiner mutant 24
zgemm_combiner_revb    96      ``add_imag | write_back`` stuck at 1 in the status flag's set term
zgemm_tile             93      control: u_engine1.rst_n_q stuck at 1 (rtl/zgemm_engine.v line 93)
zgemm_tile             97      control: ``job_vectors != 25'd0`` stuck at 0 in the operand input's ready
zgemm_tile             100     control: ``!bank_reserved_next[bank_now]`` stuck at 1 in the operand input's room_now
zgemm_tile             101     control: u_engine0.rst_n_q stuck at 1 in the reset of term_valid
zgemm_tile             102     control: ``~last_pass`` stuck at 1 in the merge stage's write_now
=====================  ======  ======================================================================

The partitions' six survivors were simulated outside sign-off, each
behind a switch in a copy of the RTL, with the project's bench and cases
that the reference model generated for the purpose (Verilator, one
thread); rtl/ and tests/cases were not changed. Three are visible at the
tile's ports with a legal stimulus, and the bench has no case for them yet:

- combiner 17: a pass whose real sum is zero and whose imaginary sum is
  not, after the first pass (R = C = 1, P = 2; pass 0 multiplies 1.0 by
  1.0, pass 1 1.0 by 1.0i). The model gives 1 + 1i and the mutant 1 + 0i.
- combiner 24 and revision B's 26: a merged sum whose first sign change
  falls in bits 53 to 48, which needs a wide spread of values in one vector
  (R = C = P = 1, A = [1.0, 2^-53, 0], B = [0, 0.5, 1.0]). The model gives
  2^-54 and the mutant 2^-58. The bench's vectors span about 20 binades.
- revision B's 96: a job that overflows, then a job with one first-pass
  element, after which STATUS.overflow must read 0 once cleared; the
  mutant keeps it at 1. The bench's overflow run follows its
  one-element overflow with a job of seven first-pass elements, which
  clears the flag on its second descriptor.

The other three can never be seen at the ports. Engine 97 and combiner 107
remove a reset term from a register that is written again from reset
state before it is read, since the core reset reaches the partitions
through a two-stage synchronizer and holds them for at least two edges. A
copy of the bench with a 0.5 ns reset pulse gave the same log with and
without them, and a monitor showed the mutated registers taking a stale
value during reset. Engine 108 holds term_valid at 1; the combiner then
adds the engine's held terms between elements, and every result, flag and
merge decision is taken before the next element's first term clears the
sum. The same 0.5 ns reset copy also failed once without any mutant, at
sweep offset 1 (res_valid high at a check after the job's expectations
were closed). That failure was not looked into, and the project's own
bench, whose reset is longer, does not show it.

The tile's five survivors are control mutants, which sign-off reports
without a bar of their own; they were not simulated.

Release bars
------------

``signoff run --release`` ran for every configuration on this run's
layouts, each with its own ``--out`` folder under build/release (the
commands of ``make release``, started by hand beside the run at 2 or 3
threads, and for revision B's tile at 8 threads after its sign-off, 15:55
to 16:29). The tiles fail only on the open slew item, which the release
bars do not accept; revision B's tile passes one check more there than in
its sign-off run, the record check, whose figures had just been
recorded.

==========================  ==========================================
configuration               verdict with --release
==========================  ==========================================
zgemm_engine                SIGNOFF PASS, 28 passed
zgemm_combiner              SIGNOFF PASS, 28 passed
zgemm_combiner_revb         SIGNOFF PASS, 30 passed
zgemm_tile                  SIGNOFF FAIL, 29 passed, failed: electrical
zgemm_tile_revb             SIGNOFF FAIL, 30 passed, failed: electrical
==========================  ==========================================

Own checks
----------

Every own check of ``make signoff`` passed on revision A's layouts:

- scan shift (scripts/check_scan.tcl): 35 chains, 3 in the engine, 5 in
  the combiner and 27 at the tile, each follows scan_in after its length
  with its parity;
- flat timing (scripts/check_flat_timing.tcl): functional mode at SS
  setup +6.2 ps and hold +0.5 ps, at FF setup +203.2 ps and hold +3.1 ps;
  engine-to-combiner paths setup +580.9 ps at SS, hold +0.5 ps at SS and
  +4.5 ps at FF;
- targets (scripts/check_targets.tcl --stage final): utilization 54.9% and
  47.9%, channels 11.86 to 11.90 um, SLVT 1.9%, 1.8% and 2.2%, IR shares
  1.76% (engine and tile) and 1.21% (combiner and tile) against 2.5%;
- latency (scripts/check_latency.tcl): 15 cycles from the last operand to
  the result;
- four-state (scripts/check_four_state.tcl): pass.

The own checks that read layouts had no target for revision B in this
run. Commit 53d95d5 adds ``make own-checks-revb``, which make signoff now
calls after revision A's checks, and it ran by hand in the same build
folder after revision B's tile sign-off (15:55 to 16:15), with every check
passing:

- scan shift: 35 chains; the tile's chain 26 on clk_cfg follows scan_in
  after 87 cycles (85 in revision A), since the synchronizer's two flops
  shift in ahead of STATUS bit 3; the combiner's 5 chains shift too;
- flat timing: functional mode at SS setup +6.2 ps and hold +0.3 ps, at FF
  setup +202.9 ps and hold +3.1 ps; the new path from the combiner's
  status flag to the synchronizer +641.4 ps at SS and +762.0 ps at FF in
  the shift mode; engine-to-combiner paths
  setup +581.0 ps at SS, hold +0.3 ps at SS and +4.5 ps at FF;
- targets: revision A's utilization, channels and SLVT shares (the
  combiner 1.8% of 23,177 cells), IR shares 1.76% and 1.21%.

An earlier attempt at the scan check by hand, from a folder of links to
the project, read revision A's layouts, since the check finds the project
from its own path; its PASS is not counted. The latency and four-state
checks, which read the RTL, have not run on revision B.

Hand-off views
--------------

The make's last step wrote the hand-off views of revision A's three
levels and of revision B's combiner, in build/handoff/LEVEL and
build/handoff/zgemm_combiner_revb: GDS, LEF, Liberty at the slow, typical
and fast corners, the final netlist, SPEF, the scan chain table and the
SDC of the func and shift modes, ten files a level. Revision B's tile
views were written by hand in the same build folder, with the stage's
make target (``make -f flow/revb.mk LEVEL=zgemm_tile handoff_revb``), into
build/handoff/zgemm_tile_revb, the same ten files. The views are built,
never committed.

Not run
-------

The hand-off views were not read back into a chip-level run. The tile's
drc covers the windows that sign-off draws, not the whole die.

A later ``make -j4 signoff`` from a clean checkout of commit bc25cba, which
holds the fixes above, ran through revision B's tile in one invocation
(runs record make_signoff_1_0).
