Make signoff of the register file's mend, second layout
=======================================================

The first layout of the mended register file (runs/make_signoff_1_1.rst)
missed setup at its closure ECO, whose port skew round could not bring
120 port registers of the west link strip back to the mean clock arrival.
The tile's clock tree script was changed twice (commits 63ce437 and
9b90a5a), and ``make -j4 signoff`` ran on a clean clone of commit 9b90a5a
with an empty HOME, from 00:34. The build folder held the partitions'
layouts and revision B's combiner from the earlier make (commit 4563953
and f221efb, whose partition stage inputs equal 9b90a5a's) and the tile's
synthesis, floorplan and placement from the make of commit 11fa5a5, whose
inputs equal 9b90a5a's too. make reused them by their stamps and rebuilt
the tile from its clock tree on.

Cause of the late strip registers
---------------------------------

A probe of the earlier layout (placement parasitics against the routed
database with the flow's extraction) showed that all 120 late port
registers sat in the west link strip under one branch buffer,
clkbuf_5_4_0_clk_core_regs. That buffer stood at its H-tree point, at
(96.8, 60.5) um, and drove twelve leaf buffers at x = 3.2 um along the
strip, 150 um away at the farthest. Its net was routed over 207 um of M4
and M5, and the stage from the branch buffer to the leaf buffer's output
took 199.5 ps where placement's estimate gave 123.6 ps::

    clock tree, placement parasitics:  u_link/westward_n[205] +16.8 ps of the mean (slow)
    routed, flow's extraction:         u_link/westward_n[205] +82.4 ps of the mean (slow)

The clock tree stage now drives the loads of a register-tree branch net
that lie more than 40 um from its driver, where there are three or more,
from buffers at the centres of groups of at most ten of them, so that the
long wire has a single load (commit 63ce437). In this run 23 branch nets
got 38 such buffers.

A global route of that tree (no overflow, setup 0.5 ps at SS) was probed
again by a separate global route of the same database with the stage's
settings: the port registers lay from -42.0 to +48.4 ps of the mean.
The early end were gated input registers of u_operand_stream/u_input,
-38.6 ps of the mean already on placement parasitics. The leaf aim took
its late target, the 90th percentile of the arrivals, again in each of
its two rounds, so the second round's delay buffers raised the mean after
the port leaves had been aimed at it. The closure ECO can only make a
port register earlier. The aim now takes the late target once, from the
first round's arrivals, and runs three rounds (commit 9b90a5a).

Tile
----

=========================  ==========  =================================================================
stage (12 threads)         time        result
=========================  ==========  =================================================================
clock tree                 308 s       38 far-load buffers, 896 delay buffers; port registers -28.3 to
                                       +34.5 ps of the mean on placement parasitics; clk_core skew
                                       62.8 ps over 7,159 registers at SS; setup +2.8 ps, hold +15.0 ps
global route               208 s       no overflow; setup 0.0 ps at SS, hold +15.0 ps at FF
detailed route             3,502 s     0 violations
closure ECO                2,622 s     see below
slew stage in 2 rounds     6,792 s     see below; each round's first route stopped once on a pin
                                       without access point (FLW-0183) and routed clean at the second
=========================  ==========  =================================================================

The separate global route probe of this tree read the port registers
from -29.3 to +49.0 ps of the mean; the one register past 40 ps was the
core reset synchronizer's second stage, on a leaf fed from a repair
buffer of the root.

The closure ECO::

    routed: slow setup WNS -55.5 ps, TNS -75.8 ps
    swapped: slow setup WNS 5.3 ps, TNS 0.0 ps
    eco: clk_core round 1, port registers from -30.0 to 49.9 ps of the mean, 155 later than 40.0 ps
    eco: clk_core round 2, port registers from -29.7 to 42.9 ps of the mean, 154 later than 40.0 ps
    eco: clk_core round 3, port registers from -29.0 to 31.0 ps of the mean, 0 later than 40.0 ps
    eco: 19 clock cells swapped for port skew
    port skew: slow setup WNS 5.3 ps, TNS 0.0 ps
    eco: 644 slew and 2 capacitance misses on 270 nets, worst hold slack 4.1 ps
    eco: 241 registers sized up, 1 of their nets still miss
    eco: 99 slew and 0 capacitance misses on 30 nets after sizing
    eco: every signal net rerouted from its guides (37609 nets lose their wires)
    eco: 0 router violations
    buffered: slow setup WNS 7.6 ps, TNS 0.0 ps
    buffered: fast hold WNS 4.1 ps, TNS 0.0 ps
    eco: the buffering round stands with 116 slew and 0 capacitance misses, 6 buffered nets within 5% of the slew limit (646 misses before)

The slew stage's two rounds::

    eco_slew: 116 slew misses, setup 7.6 ps, hold 4.1 ps
    eco_slew: 0 open nets, 28 slew and 0 capacitance misses, setup 7.6 ps, hold 2.7 ps (116 misses before)
    eco_slew: 0 open nets, 10 slew and 0 capacitance misses, setup 7.7 ps, hold 2.8 ps (28 misses before)

The final stage and the GDS followed (04:19 to 04:21).

Sign-off
--------

==========================  ======================================================================
configuration               verdict at 9b90a5a
==========================  ======================================================================
zgemm_engine                SIGNOFF PASS, 28 passed
zgemm_combiner              SIGNOFF PASS, 28 passed
zgemm_combiner_revb         SIGNOFF PASS, 30 passed
zgemm_tile                  SIGNOFF FAIL, 28 passed; failed: record; open: electrical
zgemm_tile_revb             no verdict recorded: its sign-off was running when this record was written
==========================  ======================================================================

The tile's checks, from its run in this make (29 min at 12 cores)::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 5 pins over; worst link_east_293_repeater_2/A 0.3378 ns (at most 0.32), link_east_515_repeater_1/A 0.3354 ns (at most 0.32)
            fail slew/func/TT: 3 pins over; worst link_west_285_repeater_2/A 0.3307 ns (at most 0.32), link_east_293_repeater_2/A 0.3306 ns (at most 0.32)
            fail slew/func/FF: 3 pins over; worst link_west_285_repeater_2/A 0.3289 ns (at most 0.32), link_east_293_repeater_2/A 0.3265 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    FAIL  record       15 of 16 items passed
            fail wire_length_um: 8.0999e+05, recorded as 7.9392e+05 (within 1.59e+04)
    figures: bench_cycles_per_element=56 synth_cells=26525 die_area_um2=64283 core_area_um2=63126 cell_area_um2=5927.9 wire_length_um=8.0999e+05 power_mw=129.84 period_ns=0.937 setup_slack_ns=0.006684 hold_slack_ns=0.003239 timed_endpoints=36501 exceptions=8 excepted_endpoints=144 max_delays_ns=0.937

Its report gives setup +6.7 ps at SS (res_ready to
u_result_port/res_data[116]), hold +3.2 ps at FF and +3.3 ps at SS (scan_in[21]
to a column slicer slot's shift input), port skew 31.5 ps at SS (30.9 at TT,
29.6 at FF) against 46.85 ps, clock slew 39.6 ps at TT, a drop of 1.11% on
VDD and 0.98% on VSS at the bump sites, 129.8 mW, no router violation and
no drc marker beyond a stock block's, 30 of 30 mutants and 15 of 20 control
mutants caught, and 99.41% of lines and 99.07% of branches covered. The slew
misses are all inputs of link crossing repeaters, and signoff/pending now
names this run's five pins. The record check's other 15 figures lie within
2% of those recorded from release 1.0.

The tile's wire length grew 2.02% with the new clock tree and its far-load
and delay buffers. Its figure in runs/signoff.csv was renewed after the
make with the routing check alone (``signoff run signoff/zgemm_tile.toml
--only routing,record --record``, 466 s, wire_length_um=8.0999e+05), since
a run of the record check alone gives no figure. A whole tile run after
the renewal has not run.

Not run or not recorded
-----------------------

Revision B's tile ECO, rewritten for the mended register file, ran on a
routed tile for the first time. It started once the tile's sign-off ended
(04:49) and took 1,466 s at 12 threads::

    eco: 9 cells added, 0 moved, 0 removed
    eco: 36 nets to reroute, 25 of them with changed pins, 11 under new cells
    eco: 25 nets to reroute have no guides and get guides over their wires
    eco: 36 nets routed, 0 router violations
    revision B: slow setup WNS 7.7 ps, TNS 0.0 ps
    revision B: fast hold WNS 2.8 ps, TNS 0.0 ps

Its final stage and GDS followed, and revision B's tile sign-off started at
05:17. The run ended with the session before it gave a verdict, but the
checks that had reported show that revision B's tile was not fit for
sign-off:

- rtl, structure, crossings, equiv, power, ir and frozen stopped on
  yosys's read of the layout netlist: ``Cannot add cell
  \u_cfg_regs/eco_read_value_3 because a signal with the same name was
  already created``. The ECO named five new cells after their output nets,
  which a flat netlist cannot hold.
- parasitics failed on the same four names (``4 of 38519 loaded nets have
  no or partial parasitics``), since the SPEF name map lists cells and nets
  together.
- electrical was open on 7 pins at SS, the worst
  ``u_cfg_regs/u_overflow_sync/stage1$_DFF_P_/D`` at 0.4585 ns. The ECO
  wired the combiner's overflow pin on its north edge straight to the
  synchronizer beside STATUS bit 3 in the south strip, about 240 um of wire.
- placement, size, grid, design, slack and corners passed.

Commit ``18abb7d`` mends both in flow/eco_revb_tile.tcl: the cells carry
the gate's kind after the net's name, an ECO check fails on a cell named
as a net, and three BUFx4f repeaters carry the flag from the combiner's
pin. Neither has run on a routed tile yet.

The project's own checks and the hand-off views come after revision B's
sign-off in make signoff, and did not run.

Whole tile run after the record renewal
---------------------------------------

``signoff run signoff/zgemm_tile.toml -j 10`` ran again on this build after
the renewal (06:29 to 07:34, 3,860 s beside other runs). record passed with its 16 figures,
and the verdict was SIGNOFF FAIL with 28 checks passed, electrical open on
the same five slew pins, and levels failed::

    fail zgemm_engine: build/signoff/zgemm_engine/report.json says PASS, but changed since: rtl/cfg_regs.v

The run read the register file from the checkout, which was replaced by
one of a later commit while it ran, so the levels check saw a register
file newer than the partitions' reports. The layout and the other figures
are this record's. The run does not count as the tile's verdict.
