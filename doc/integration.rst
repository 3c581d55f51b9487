===============================
ZGEMM tile integration notes
===============================

The tile is a hard block of 358.56 x 179.28 um that abuts its west and east
neighbours through the mesh link. The operand source and the result sink
connect on its north edge, and the register port, clocks, resets and scan on
its south edge. Power comes in on its M8 and M9 mesh. The die is the outline
fixed at RTL freeze (ZGEMM tile specification, section Closure floorplan).
The first two layout passes used a die of 356.40 x 178.20 um, so views from
those passes do not fit this outline. The port behaviour is specified in the
ZGEMM tile interface, and the floorplan and budgets in the ZGEMM tile
specification.

You integrate the tile as one block. The engine and the combiner are
hardened partitions inside it, and their views are delivered as well, but
the chip connects to the tile's pins only.


Pins and edges
==============

Every signal pin lies on the die edge. The positions of single pins are
given by the LEF abstract of the hand-off. The widths come from the ZGEMM
tile interface, section Tile ports, and the edges and layers from the ZGEMM
tile specification, sections Floorplan and Closure floorplan.

=============================================================  =====  ==============================  =====
pins                                                           count  edge                            layer
=============================================================  =====  ==============================  =====
op_valid, op_data[255:0], op_ready                             258    north, west half of the centre  M5
res_valid, res_data[127:0], res_ready                          130    north, east half of the centre  M5
link_w_in[543:0], link_w_out[543:0]                            1,088  west, whole edge                M6
link_e_out[543:0], link_e_in[543:0]                            1,088  east, whole edge                M6
cfg_req, cfg_write, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata    75     south, centre                   M5
clk_core, clk_cfg, rst_core_n, rst_cfg_n                       4      south, centre                   M5
scan_en, test_mode, scan_in[26:0], scan_out[26:0]              56     south, centre                   M5
VDD, VSS                                                              straps over the whole die       M9
=============================================================  =====  ==============================  =====

The op and res pins lie over the gap between the two staging SRAMs at the
north ends of the centre column. The link pins interleave input and output
bits from the south end upward in one bit order on both edges. On the west
edge bit n of link_w_in is followed by bit n of link_w_out, and on the east
edge bit n of link_e_out by bit n of link_e_in. Bit n of link_w_in and bit n
of link_e_out therefore lie at one height, and abutted tiles meet pin to pin.


Port budgets
============

Each budget is the delay outside the tile, counted from the mean clock
arrival at the tile's registers. The tile is timed against these figures at
SS (0.63 V, 100 C) with 5% OCV, and for hold also at FF. The figures are
those of the tile's constraints by mode, and the inside figures are derived
in the ZGEMM tile specification, section Partitions and boundary budgets.

==============================  ========  ===========  ============  =================  ===============
ports                           clock     func, setup  shift, setup  hold (both modes)  inside the tile
==============================  ========  ===========  ============  =================  ===============
op_valid, op_data, op_ready     clk_core  420 ps       2.0 ns        0 ps               466 ps
res_valid, res_data, res_ready  clk_core  375 ps       2.0 ns        0 ps               509 ps
link_w_in, link_e_out           clk_core  470 ps       2.0 ns        0 ps               418 ps
link_e_in, link_w_out           clk_core  470 ps       2.0 ns        0 ps               418 ps
cfg_* inputs and outputs        clk_cfg   2.0 ns       2.0 ns        0 ps               2,714 ps
scan_en, test_mode              clk_core  187.4 ps     2.0 ns        0 ps
scan_in[25:0], scan_out[25:0]   clk_core  187.4 ps     2.0 ns        0 ps
scan_in[26], scan_out[26]       clk_cfg   1.0 ns       2.0 ns        0 ps
rst_core_n, rst_cfg_n           none      937 ps       937 ps        not checked
==============================  ========  ===========  ============  =================  ===============

The test pins and the scan ports get 20% of their clock's period in both
modes, and in shift mode every other port gets 20% of the 10 ns shift period
as well. Each mode holds scan_en and test_mode constant by case analysis, so
no path from either pin is timed and a change of mode is not covered by the
tile's timing. A hold budget of 0 ps means that the outside may change a
signal at the clock edge itself, and that it must accept a tile output that
changes there. Every input is assumed to be driven by BUFx4_ASAP7_75t_R and
every output to drive 4 fF. The tile's constraints hold every net to 320 ps
of transition at every corner, its pins included, so the chip's nets into
the tile must meet the same limit. The reset pins have no clock relation, so
the path from each to its synchronizers is bounded by one core period
instead.

Because the budgets count from the tile's own registers, the chip's clock
tree must balance those registers, at the clk_core pin plus the tile's
insertion delay, against the registers of the units on the other side. The
Liberty models give the insertion delay as the min_clock_tree_path and
max_clock_tree_path arcs of each clock pin. On the routed closure pass the
tile's registers received clk_core 483.3 to 562.5 ps after the pin at SS,
with a mean of 516.2 ps (runs record tile_closure_pass). The closure ECO
then swapped 26 clock cells to SLVT, which brought every port register to
within 39.7 ps of the mean at SS, 35.3 ps at TT and 35.6 ps at FF, against
a limit of 46.9 ps (runs record tile_closure_eco, commit 5b7e02c). Read the
insertion delay of the layout that you integrate from its own model.


Clocks
======

clk_core runs at 0.937 ns with 28 ps of setup and 8 ps of hold uncertainty.
clk_cfg runs at 5.0 ns with 150 ps and 8 ps, asynchronous to clk_core. Both
enter at the south centre, and in shift mode both run at 10 ns. The operand
source, the result sink and the link neighbours must launch and capture on
clk_core itself. Where the chip derives clk_core from the HBM3 clock, as a
sixth of the 6.4 Gb/s pin rate, these units must use that divided clock or a
known phase of it, because the budgets above assume no other offset. The
register port's requester runs on clk_cfg.

clk_cfg reaches only the register file and its synchronizers. Every path
between the two clocks ends in a two-flop synchronizer or carries a word
held stable by a synchronized handshake, so you need no timing relation
between them at the chip level.


Resets and bring-up
===================

Both resets are active low and may be asserted at any time without a clock.
Each is released through a two-stage synchronizer in its own domain, which
holds the domain in reset for two edges of its clock after the release, so
you need no minimum width beyond that of the synchronizer flops. The two
resets may be released in either order. No port accepts a transfer while the
logic behind it is in reset.

To bring the tile up:

1. Hold test_mode and scan_en at 0. test_mode at 1 keeps every synchronized
   reset inactive.
2. Start clk_core and clk_cfg.
3. Assert rst_core_n and rst_cfg_n, then release both.
4. Read STATUS until core_in_reset is 0.
5. Start the first job as given under Register port use.

A reset of either domain alone is allowed at any time, in mid-job too. What
it does at the ports, and how the first access after it is handled, is given
in the ZGEMM tile interface, section Resets.

The mesh link keeps forwarding through either reset, because its flops have
no reset.


Register port use
=================

For each job:

1. Read STATUS until busy is 0.
2. Write JOB with R - 1, C - 1, P - 1 and hold_columns.
3. Write START with bit 0 at 1. The acknowledge comes once the core has taken
   the start.
4. Read STATUS. If refused is 1 the shape was not accepted (P > 1 and
   R·C > 128), and no beat is taken. Where a core reset came with the
   START, read until core_in_reset is 0 first, since a start that the
   reset aborted before its acknowledge is taken again after the reset;
   the first read that shows core_in_reset at 0 shows that start.
5. Let the source stream the operands and the sink take the results. busy
   falls once the last result has been taken.

Poll busy before START, because a START written while a job runs waits until
that job ends and holds the register port meanwhile. You may write JOB for
the next job while one runs.


Operand source
==============

The source must:

* send exactly the job's beats, in the stream order of the ZGEMM tile
  interface, section Operand stream
* after a core reset, discard the aborted job's remaining beats before it
  requests the next start, because the tile takes any beat offered after that
  start as the new job's data
* deliver at least 32·(1 + C)/C beats every 56 cycles with rows held
  (32·(1 + R)/R with columns held), which is 48 beats for C = 2, or the
  engines wait

op_ready is 0 outside a job, so a source that offers beats early only waits.
The source may withdraw a beat that has not been taken.

The result sink may drive res_ready in any pattern. A sink that stalls stops
the tile at the next element boundary, with nothing lost.


Mesh link
=========

The link crosses the tile through exactly two flop stages in each direction,
with no logic and no reset, so a bit arrives on the far edge two clk_core
cycles after it enters. The first stage of each direction sits at its input
edge and the second at its output edge, and the 1,088 wires between them run
on M6 across the whole die. The 470 ps outside the tile leave room for the
neighbours' flops deep in their tiles.

The outputs are unknown until two clk_core edges have passed after power-up,
and in shift mode they carry scan data.


Scan and test pins
==================

Scan replaces every functional flop with the SDFH scan flop of the same
drive and threshold and stitches chains of one clock domain each, at most
1,000 flops a chain. The link flops are in the chains. The reset
synchronizer flops are not scanned. Each chain has a scan port bit of its
own (ZGEMM tile interface, section Scan ports):

=================  =============  ========
chains             port bits      clock
=================  =============  ========
engine k (0 to 3)  3k + 2 to 3k   clk_core
combiner           16 to 12       clk_core
top                25 to 17       clk_core
top                26             clk_cfg
=================  =============  ========

To shift, set scan_en and test_mode to 1 and run both clocks at 10 ns
(100 MHz). scan_en selects the shift path and enables every clock gate,
and test_mode holds every synchronized reset inactive, so a shift never
resets the flops. Bits 0 to 25 shift on clk_core and bit 26 on clk_cfg. In
functional use you tie scan_en and test_mode to 0.

The hand-off gives each level's chains in a table (LEVEL.scan_chains.tsv)
with the clock domain, the length, the first and last flop, and whether the
chain inverts its data between scan_in and scan_out. The partitions number
their chains from 0, and the table above maps them onto the tile's bits.


Power and IR drop
=================

The tile's supplies are VDD and VSS, with their pins on the M9 straps of the
tile's M8 and M9 mesh, and you connect them on M9. The mesh reaches the
partitions through M6 and M7 straps onto their M5 straps, which are the
partitions' supply pins.

The static drop limit of 2.5% per rail is counted from the chip's bumps to
the cells. It is divided between the levels, because their drops add
(ZGEMM tile specification, section Clock, power and scan).

========  =================  =====================================
level     share of the drop  measured from
========  =================  =====================================
top       1.8%               the bump sites on M9
engine    0.7%               the partition's M5 supply pins
combiner  0.7%               the partition's M5 supply pins
========  =================  =====================================

Sign-off judges each share as a fraction of the typical corner's 0.70 V
supply, so the top's 1.8% is 12.6 mV (runs record tile_ir_grid).

Until the chip's bump map is known, the drop is fed at bump sites assumed
50 um apart for each rail on M9, 7 by 3 sites a rail on this die, with the
VSS sites 25 um east of the VDD sites. Each site is a 16 um pad that feeds
its rail where the rail's M8 and M9 straps cross under it. The tile's
sign-off configuration lists these crossings as the voltage sources of its
drop analysis (144 for VDD and 152 for VSS), as scripts/bump_sources.tcl
writes them from the die and the top grid. The macros draw their specified
power, 3 mW for each of the 16 engine register files and 2 mW for each of
the 4 other SRAMs, 56 mW in all. If the chip's bump map is sparser or
places the sites otherwise, the sources must be written again from it and
the drop check run again.

Under this model the tile's layout of release 1.0 reads 1.07% on VDD and
0.87% on VSS against its 1.8%, the engine 0.69% and the combiner 0.14%
against their 0.7%, in the sign-off runs of the release run (runs record
make_signoff_release). Revision B's combiner reads 0.14% as well, and
revision B's tile 1.07% and 0.87% under the same bump feed.

All 20 macros are kit fakeram abstracts with a typical view only, so every
power, drop and timing figure that includes them is an estimate.


Hand-off views
==============

``make handoff`` builds the views of every level of both revisions from
its final layout, revision A's into build/handoff/LEVEL and revision B's
into build/handoff/LEVEL_revb, and ``make signoff`` builds them too, after
its checks. Revision B's engine is revision A's. The views are built from
the checkout and the installed tools, and never committed. The final stage reads the ECO stage's database in the
partitions, and in the tile the port skew stage's, which follows its
closure ECO, its slew stage and three split rounds.

=====================  =============================================================  ====================================
file                   contents                                                       made from
=====================  =============================================================  ====================================
LEVEL.gds              layout of the level, at the tile with the partitions' layouts  the final stage's DEF, by KLayout
LEVEL.lef              abstract with pins, supply pins and obstructions               the final database
LEVEL_slow.lib         timing model at SS, 0.63 V, 100 C                              the final database and SPEF
LEVEL_typical.lib      timing model at TT, 0.70 V, 25 C                               the final database and SPEF
LEVEL_fast.lib         timing model at FF, 0.77 V, 0 C                                the final database and SPEF
LEVEL.v                flat netlist of the level's cells, without supply pins         the final stage
LEVEL.spef             parasitics of the routed level                                 the final stage's extraction
LEVEL.func.sdc         constraints of the functional mode                             the final database and SPEF
LEVEL.shift.sdc        constraints of scan shift                                      the final database and SPEF
LEVEL.scan_chains.tsv  scan chains with domain, length, inversion, first and last     scan stitching
=====================  =============================================================  ====================================

The macro cells are present in the GDS by name, without layout, because the
kit's fakerams have none. You must merge the SRAMs' own layouts before the
chip's DRC and LVS. The tile's netlist and SPEF hold the partitions as
instances, whose netlists and SPEF are in their own folders. The tile's
scan chain table is the one written when its clk_core chains were stitched
again after its clock tree.

Timing models
-------------

flow/abstract.tcl writes each Liberty model from the level's final
database and the final stage's extraction, with the functional constraints,
in an OpenROAD session that holds that corner alone. A partition's models
are the ones that its abstract stage wrote for the top. The tile's are
written at hand-off, with its LEF in the slow corner's session. The models
are written without the input drivers of the constraints, because a model
would count a driver's delay into every arc. The tile's model reads the
partitions' models of the same corner. The partitions' LEF gives M1 to M4
as covers and M5 as the routed wires, with the M5 straps as the VDD and VSS
pins, because the top routes its link on M6 over the partitions. The tile's
LEF covers every layer that it uses.

The models are less exact than the sign-off in three ways, which the
comparison of the partitions' views with flat timing found (runs record
tile_view_flat_timing):

* They carry no derate. The writer sets the design's derates aside, so the
  5% OCV on the level's own clock tree and data paths is lost, and hold read
  through a model is optimistic by about 5% of the level's clock latency.
* Each check arc is one number, and each clock-to-output arc is the latest
  arrival, which is then also used for hold.
* Their inputs carry no transition limit, so a slow edge at a pin is not
  priced. Keep the chip's nets into the tile within 320 ps, as the tile's
  constraints do.

Where a chip path through a tile pin has little margin, time it with the
level's netlist and SPEF instead of its model. Every model includes the
kit's fakeram macros through their typical-only view, and the 10% derate
that the constraints give those macros is set aside with the others, so the
models are estimates.

Constraints
-----------

Each SDC is the mode's constraints as the flow reads them after the final
stage, written out by OpenSTA once the clock tree's delays are known. Times
are in ps and capacitances in fF. The port delays refer to the clock pin of
the register nearest the mean clock arrival (``-reference_pin``), so they
need the level's netlist and parasitics. Unlike the models, the SDC keep
the BUFx4_ASAP7_75t_R drivers on the inputs and the 4 fF loads on the
outputs.

Building the views
------------------

A detailed route repeats exactly only at a fixed thread count, so
``make signoff`` runs each level's tools at the count that its signed-off
layout was routed with (engine 7, combiner 7, tile 12, revision B combiner
4). ``make handoff`` alone uses NUM_CORES (8 unless you set it) for any
stage that it has to run, so a level that it rebuilds may not match its
sign-off run. To avoid that, give it the same counts
(``make handoff THREADS_zgemm_engine=7 THREADS_zgemm_combiner=7
THREADS_zgemm_tile=12``). For one level whose layout is complete, run
``make -f flow/level.mk LEVEL=zgemm_engine NUM_CORES=7 handoff``, which
reruns no earlier stage while its inputs are unchanged.

What is built
-------------

The make signoff of the fourth register file mend run (runs record
make_signoff_1_4, layout of commit 3ebc1b8) built every level of both
revisions, and its recipe's last step wrote their hand-off views.

======================  ================================================  ==========================================
level                   layout and sign-off                               hand-off views
======================  ================================================  ==========================================
engine                  SIGNOFF PASS, the same layout in both revisions   build/handoff/zgemm_engine
combiner                SIGNOFF PASS                                      build/handoff/zgemm_combiner
tile                    port skew stage's layout, SIGNOFF OPEN, 1 pin     build/handoff/zgemm_tile
                        over the slew limit at SS (0.3204 ns)
combiner, revision B    SIGNOFF PASS                                      build/handoff/zgemm_combiner_revb
tile, revision B        ECO on revision A's tile, 12 cells added;         build/handoff/zgemm_tile_revb
                        SIGNOFF OPEN, revision A's slew pin
======================  ================================================  ==========================================

The views were written but not read back into a chip-level run. The
tile's slew miss lies on a link crossing inside the tile, so the tile's
pins and models are not affected by it, but the layout is not signed
off.


Revisions A and B
=================

Both revisions are to be delivered. Revision A wraps a running sum that
leaves its 120-bit range, and revision B returns the default quiet NaN for
it and reports it in STATUS. Revision B is revision A with the overflow
guard of eco/revb.patch, applied as an ECO to revision A's routed layouts
(ZGEMM tile specification, section Revision B provisions).

========================  =========================  =========================================
item                      revision A                 revision B
========================  =========================  =========================================
tile layout               routed by make             revision A's with 12 cells added by
                                                     the ECO, three of them repeaters of the
                                                     overflow flag's feed from the combiner
tile pins and outline     as above                   the same, frozen
STATUS bit 3 (overflow)   reads 0                    sticky overflow of the last job
overflowed part           wraps modulo 2^120         0x7FF8000000000000
partial-sum bits 254:253  written as zero            guards of the imaginary and the real part
combiner pins             as in the interface        adds status_overflow on its north edge
combiner layout           routed by make             revision A's with 23 cells added and 4
                                                     removed (runs record revb_combiner_eco)
combiner views            LEF and Liberty by make    LEF and Liberty by make
engine views              revision A's               revision A's, unchanged
register file             revision A's               adds the overflow synchronizer
========================  =========================  =========================================

No job of 16 passes or fewer can overflow, so both revisions give the same
results there. STATUS.overflow keeps the previous job's value until the new
job's first element reaches the combiner, so read it once busy is 0 (ZGEMM
tile interface, section Overflow status). The port budgets, clocks, resets,
scan ports and power model are the same in both revisions.
