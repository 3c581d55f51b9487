===============================
ZGEMM tile integration notes
===============================

The tile is a hard block of 358.6 x 179.3 um (356.40 x 178.20 um in the
first layouts) that abuts its west and east neighbours through the mesh
link. The operand source and the result sink
connect on its north edge, and the register port, clocks, resets and scan on
its south edge. Power comes in on its M8 and M9 mesh. The port behaviour is
specified in the ZGEMM tile interface, and the floorplan and budgets in the
ZGEMM tile specification.


Ports and edges
===============

The delays below are those outside the tile, counted from the mean clock
arrival at the tile's registers. The tile is closed against them at SS,
0.63 V and 100 C with 5% OCV, and for hold also at FF.

=========================================  ================  ========  ===============
ports                                      edge              clock     external delay
=========================================  ================  ========  ===============
op_valid, op_data, op_ready                north, west half  clk_core  420 ps
res_valid, res_data, res_ready             north, east half  clk_core  375 ps
link_w_in, link_w_out                      west              clk_core  470 ps
link_e_in, link_e_out                      east              clk_core  470 ps
cfg_req, cfg_write, cfg_addr, cfg_wdata    south, centre     clk_cfg   2.0 ns
cfg_ack, cfg_rdata                         south, centre     clk_cfg   2.0 ns
clk_core, clk_cfg                          south, centre
rst_core_n, rst_cfg_n                      south, centre               20% of the period
scan_en, test_mode, scan_in, scan_out      south, centre               20% of the period
=========================================  ================  ========  ===============

Every input is assumed to be driven by BUFx4_ASAP7_75t_R and every output to
drive 4 fF. In shift mode every port is held to 20% of its clock's period.
The op and res pins lie within the top's centre region of the north edge, and
the link pins interleave along the whole west and east edges.


Clocks
======

clk_core runs at 0.937 ns and clk_cfg at 5.0 ns, asynchronous to each other.
Both enter at the south centre, and in shift mode both run at 10 ns. The
operand source, the result sink and the link neighbours must launch and
capture on clk_core itself. Where the chip derives clk_core from the HBM3
clock, as a sixth of the 6.4 Gb/s pin rate, these units must use that divided
clock or a known phase of it, because the budgets above assume no other
offset. The register port's requester runs on clk_cfg.


Resets and bring-up
===================

Both resets are active low and may be asserted at any time without a clock.
Each is released through a two-stage synchronizer in its own domain, which
holds the domain in reset for two edges of its clock after the release, so
you need no minimum width beyond that of the synchronizer flops. The two
resets may be released in either order.

To bring the tile up:

1. Hold test_mode and scan_en at 0. test_mode at 1 keeps every synchronized
   reset inactive.
2. Start clk_core and clk_cfg.
3. Assert rst_core_n and rst_cfg_n, then release both.
4. Read STATUS until core_in_reset is 0.
5. Start the first job as given under Register port use.

A reset of either domain alone is allowed at any time, in mid-job too. What
it does at the ports is given in the ZGEMM tile interface, section Resets.


Register port use
=================

For each job:

1. Read STATUS until busy is 0.
2. Write JOB with R - 1, C - 1, P - 1 and hold_columns.
3. Write START with bit 0 at 1. The acknowledge comes once the core has taken
   the start.
4. Read STATUS. If refused is 1 the shape was not accepted (P > 1 and
   R·C > 128), and no beat is taken.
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
on M6 across the whole die.

The pins interleave input and output bits from the south end upward in one
bit order on both edges, so bit n of link_w_in and bit n of link_e_out lie at
one height. Abutted tiles therefore meet pin to pin. The 470 ps outside the
tile leave room for the neighbours' flops deep in their tiles.

The outputs are unknown until two clk_core edges have passed after power-up,
and in shift mode they carry scan data.


Power
=====

The tile's supplies are VDD and VSS on its M8 and M9 mesh, and you connect
them on M9. The grid assumes bump sites 50 um apart for each rail on M9. If the chip's bump map is sparser, the drop check must be run
again with it.

The specification's static drop limit of 2.5% per rail is counted from the
M9 bump sites to the cells, with 1.8% in the top and 0.7% inside each
partition. The 20 SRAM macros are counted at 56 mW in all. They are the kit's
fakeram abstracts, so every figure that includes them, their timing as well
as their power and drop, is an estimate.


Hand-off views
==============

The Makefile builds every view from a clean checkout, for revision A and for
revision B.

=========  ========================================================  =================
view       contents                                                  status
=========  ========================================================  =================
GDS        layout of the tile                                        not yet delivered
LEF        abstracts of the tile, the engine and the combiner        not yet delivered
Liberty    timing models of the tile and both partitions, SS and FF  not yet delivered
netlist    Verilog netlist of every level                            not yet delivered
SPEF       parasitics of every level                                 not yet delivered
SDC        constraints of every level in the func and shift modes    not yet delivered
=========  ========================================================  =================

No view has been built yet. The views come with the first full pass of the
flow, together with the closure note on the accumulate loop. Until then the
sizes, budgets and powers in these notes are plan figures.
