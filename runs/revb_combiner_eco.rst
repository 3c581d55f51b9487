Revision B combiner ECO
=======================

Revision B of the combiner is revision A's signed-off routed database with
the overflow guard added by ``flow/eco_revb.tcl`` (ZGEMM tile
specification, section Revision B provisions). The stage adds the guard and
status cells, places them where their connections pull them, joins the five
new flops to the clock leaves and scan chains of their neighbours, and
reroutes the nets that it touched. ``flow/final.tcl`` of revision A then
writes the final database, DEF, netlist and parasitics.

The first run of the stage ended with no router violations, but its
detailed route took 27.6 minutes, which is long for 23 new cells. The
stage was changed, run a second time and then signed off whole.

The stage and the sign-off run were started from the project's root as
follows, the sign-off run with its output in a folder of its own under
``build/``.

::

    make -f flow/revb.mk LEVEL=zgemm_combiner NUM_CORES=4 eco_revb
    signoff run signoff/zgemm_combiner_revb.toml -j 4 --out OUT

Cause
-----

The router spent its time in its first two passes, each of which swept
every worker of the die. From the first run's log (3 threads):

::

    eco: 248 nets to reroute, 53 of them with changed pins
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 1388.
    [INFO DRT-0267] cpu time = 00:30:15, elapsed time = 00:10:29, memory = 10257.20 (MB), peak = 10970.89 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 70.
    [INFO DRT-0267] cpu time = 00:32:03, elapsed time = 00:11:13, memory = 10315.14 (MB), peak = 11329.25 (MB)

Because the database holds routes, the router runs its first three passes
in incremental mode. It keeps every net that still has wires and routes
only the nets without, but each worker still reads and checks the wires
in its window, so the two sweeps cost about the same however few nets
they route. An earlier run of this stage, which rerouted only the 53 nets
with changed pins, spent 9.0 and 9.3 minutes in the same two passes on 3
threads. The time is the router's, not a sign of extra nets.

Whether the route kept to its nets was checked by comparing the NETS
sections of revision A's and revision B's final DEF net by net. Outside
the 248 nets, the geometry of one net changed: the router added a patch of
14 by 18 nm on M2 to ``net3448``, beside the new flops
``u_merge/stored_guard_real`` and ``u_merge/stored_guard_imag``. The 40
clock nets with the tree's non-default rule kept their geometry, but every
segment of theirs came back marked as tapered (613 TAPER keywords in
revision A's DEF, 1,520 in revision B's). The stage takes these rules off
for the route, as revision A's ECO does, because the router reads the
trunks back as spacing violations to the rails and rips up their
neighbours. The router then writes the trunks back without the rule, and
putting the rule back on the net afterwards does not restore it on the
wires.

Fix
---

Before the route, the stage copies the wires of each clock net whose rule
it takes off into a wire that belongs to no net, so that the router does
not see it. After the route, it replaces the router's version of each
trunk with that copy and puts the rule back. The stage also writes the
rerouted nets to ``reports/5_eco_revb_nets.txt``, so that the comparison
above can be repeated.

The run time was left as it is. Routing the changed nets in a session of
their own, with every other net held as special wiring, should avoid the
two sweeps, but its result would have to be spliced back into the
database.

Two make changes came with the review. ``flow/revb.mk`` now starts the ECO
from revision A's ``6_final.stamp``, with the database as an order-only
prerequisite, as revision A's own GDS and view targets do. A rewrite of
revision A's database without a change of its inputs then no longer
reruns the 20-minute ECO. The target ``eco_revb-zgemm_combiner`` in
``flow/Makefile`` now depends on ``gds-zgemm_combiner``, the target that
builds revision A's final database and GDS.

Results of the second run (4 threads):

::

    eco: 23 cells added, 0 moved, 4 removed
    eco: 248 nets to reroute, 53 of them with changed pins
    [INFO DRT-0267] cpu time = 01:07:09, elapsed time = 00:18:24, memory = 10031.16 (MB), peak = 11125.83 (MB)
    eco: 0 router violations
    eco: 40 clock nets keep their wires and 40 their rules
    zgemm_combiner revision B /work/main/build/revb/flow/zgemm_combiner/5_eco.odb: 1189.81 s, 11392852 kB peak

=====================================  ================  ================
ECO stage                              First run         Second run
=====================================  ================  ================
Threads                                3                 4
Stage time, peak memory                1769 s, 11.6 GB   1190 s, 11.4 GB
Detailed route                         27.6 min          18.4 min
Router passes 0 and 1                  10.5, 11.2 min    7.0, 7.1 min
Router violations at the end           0                 0
Nets rerouted                          248               248
Nets outside them with new geometry    1                 1
Clock nets unlike revision A's         40                0
=====================================  ================  ================

What the ECO changes
--------------------

The stage added 23 cells and removed the 4 tie cells that held the guard
bits of the partial-sum words low. No cell of revision A moved.

===================================  =====  ================================
Group                                Cells  Where
===================================  =====  ================================
Guard read from the partial-sum      6      two AND2 and two AO21 beside
store, and its two flops                    the bank select of bit 255, and
                                            the flops beside
                                            ``stored_real[103]``
Stored guard select                  2      AOI22 and NAND2
Overflow at the adder's top bit,     4      XNOR2 and OAI21 at bit 119 of
merge_guard and its inverter                the merge adder, the flop
                                            beside ``merge_sum[112]``
Guard held for the write-back        2      flop beside ``real_sum[92]``,
                                            and its inverter
Rounding as a special value          1      NAND2 at
                                            ``u_round/special_held``
Status flag and its logic            7      SLVT flop, inverter and hold
                                            gate by the new pin, the rest
                                            between the merge stage and it
Output buffer of status_overflow     1      BUFx4 at the pin
===================================  =====  ================================

The flops sit on the leaves ``clknet_leaf_4_u_merge/stored_clock``,
``clknet_4_7_0_u_merge/sum_clock``, ``clknet_4_11__leaf_u_merge/hold_clock``
and ``clknet_leaf_18_clk_core_regs``, and each joins the scan chain just
ahead of the flop it stands beside. No clock buffer was added. Chains 1, 3 and 4 grew by three,
one and one flops (547, 545 and 544 flops). The status_overflow pin is on
M5 at x = 144.588 um, 0.912 um east of the last north pin.

Of the 248 rerouted nets, 53 have changed pins, 193 have M1 or M2 guides
that cross a new cell, and 2 have M4 wires in front of a new SRAM pin. In
the final DEF, 221 of them have new or changed wires and 27 came back on
their old route. Of the other 23,589 nets, all but ``net3448`` kept
their wires exactly.

Guard paths
-----------

``flow/eco_revb_report.tcl`` times the 11 endpoints of the guard on the
flow's own extraction of the second run (``reports/eco_revb.rpt``). The
status_overflow output is held to the port budget of 20% of the period
inside the partition.

======================================  =============  =============
Endpoint                                Setup, SS      Hold, FF
======================================  =============  =============
status_overflow (output)                +42.6 ps       +18.6 ps
u_merge/merge_guard                     +106.0 ps      +58.8 ps
u_merge/status_overflow                 +390.1 ps      +82.9 ps
u_round/special_held                    +574.4 ps      +59.4 ps
partial-sum wd_in[254:253], worst       +434.6 ps      +52.7 ps
stored and held guards, worst           +471.7 ps      +66.1 ps
======================================  =============  =============

The whole block reads 2.9 ps of setup slack at SS and 4.3 ps of hold slack
at FF in the functional mode, against 3.1 and 4.4 ps for revision A, and
14.6 and 11.6 ps of hold at SS and FF in scan shift. The worst setup
path is revision A's, from ``e0_term_s2[18]`` to ``term_s2[18]``.

Sign-off
--------

The whole sign-off run on the second run's layout passed every check that
applies, except record, which wants the run's figures in
``runs/signoff.csv``. That file has no revision B row yet, and the run
did not use ``--record``.

::

    PASS  frozen       6 of 6 items passed, 84 s
            note: pins: frozen.except allows 1 changes
            note: pin_order: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 5 changes
            note: placement: frozen.except allows 4 changes
    PASS  lvs          7 of 7 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 306 s
    PASS  slack        36 of 36 items passed, 372 s
    PASS  routing      6 of 6 items passed, 622 s
    PASS  rtl          6 of 6 items passed, 1098 s
    PASS  drc          3 of 3 items passed, 1649 s
            note: the deck ran on 36 of the die's 150 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1666 s
            note: survivor 96 (control): ../../var/cache/zgemm/build/revb/rtl/combiner_merge.v:244: 'add_imag | write_back' stuck at 1 in '(add_imag | write_back) & merge_guard', in the logic of u_merge.status_overflow
    PASS  goals        1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for zgemm_combiner_revb: run once with --record, and commit it
    SIGNOFF FAIL zgemm_combiner_revb (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The other passed checks were lock, placement, grid, size, structure,
design, macros, crossings, electrical, parasitics, corners, power,
exceptions, clocks, constrained, sdc, bench, ir, coverage and gatesim.

=============================  ==================  ==================
Sign-off figure                Revision A          Revision B
=============================  ==================  ==================
Setup slack, worst (SS)        +3.0 ps             +2.7 ps
Hold slack, worst (FF)         +4.4 ps             +4.3 ps
Timed endpoints                12,200              12,230
Cell area                      3185.2 um2          3188.6 um2
Wire length                    175,793 um          176,991 um
Power                          9.85 mW             9.85 mW
Cells added, moved, removed    --                  23, 0, 4
Nets rerouted                  --                  225
=============================  ==================  ==================

Revision A's figures are its row in ``runs/signoff.csv``. Sign-off counts
225 rerouted nets, against the 222 whose wires the DEF comparison found
new or changed. The two counts were not reconciled. Revision B's
port register skew was 21.4 ps, its clock skew 40.8 ps and its static IR
drop 0.14%.

Not checked
-----------

DRC was sampled. Each run checks 36 of the die's 150 windows of 10 um,
and two further DRC-only runs with ``--seed 2`` and ``--seed 3`` passed
as well. Together the three draws cover 15 of the 23 new cells. Eight
were in no checked window: the XNOR2 and OAI21 at the adder's top bit,
the inverter of the held guard, the status flop with its inverter and
hold gate, the status_next gate and the output buffer at the new pin.
The router and the routing check found nothing there.

The mutant that holds ``add_imag | write_back`` at 1 in the status flag's
set term survived the bench, so no bench run shows a merge_guard that
is set outside an add or a write-back cycle.

The stage does not itself check that other nets keep their wires. The DEF
comparison above was made outside the flow, once for each run. The patch
on ``net3448`` was not traced to the marker that caused it, and the
router may patch other neighbours in a later run. The trunk wires are put
back without a check that the router left them as it found them. In both
runs their geometry was unchanged.

The stage was started through ``flow/revb.mk`` and not through
``eco_revb-zgemm_combiner``, which runs revision A's make first. Revision
A's ``6_final.stamp`` changed after the second run, with its inputs, so
make now takes revision B as out of date. Its database was rewritten
with the same NETS section, so the ECO must be run again on it only when
revision A's layout really changes. The record row of revision B waits
for a run with ``--record``.
