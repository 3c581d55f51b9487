# ZGEMM tile

The ZGEMM tile computes complex FP64 dot products for matrix multiplication
by integer emulation. Each FP64 significand of a vector is aligned to a shared
exponent and cut into seven signed 8-bit digits, four engines multiply digit
planes with Gauss's three-product form, and a combiner adds the products
exactly in 120-bit integers and rounds the result to FP64. One tile delivers a
complex dot product of depth 64 every 56 cycles at 1.067 GHz. It is built in
ASAP7 as a top level (`zgemm_tile`) with two hardened partitions, the engine
(`zgemm_engine`, placed four times) and the combiner (`zgemm_combiner`), and
20 SRAM macros.

![Tile after its clock tree](doc/images/zgemm_tile_placed.png)

The picture shows the top level after its clock tree: the four engines in the
corners, the combiner at the south centre, the staging SRAMs at the north
centre and the mesh-link flops in strips along the west and east edges. The
top's clock, port and repair buffers are drawn as "top". Placed pictures of
the partitions are in [doc/images](doc/images).

## Status

The RTL is frozen (see below). The RTL, the reference model, the testbench,
the constraints and the flow are complete for every level. Revision B, the
overflow guard, exists as an RTL patch with its model, bench runs and
sign-off configurations. Its combiner is built as an ECO on revision A's
routed combiner and signed off. Its tile ECO is written and wired into
make, but it has not run yet.

`make signoff` ran from a clean checkout of commit `951c10b` on a new
machine ([clean run](runs/make_signoff_clean.rst)). It rebuilt every level
from synthesis, passed the own checks and built the hand-off views. Its
verdicts are in the table. The tile's figures are the recorded ones to the
last digit, so the layout of the closure ECO rebuilds exactly from the
committed files.

| Level | Layout | Whole `signoff run` in the clean `make signoff` (commit `951c10b`) | Open items |
|---|---|---|---|
| `zgemm_engine` | routed, GDS, LEF and Liberty views | **SIGNOFF PASS**, 28 checks | none |
| `zgemm_combiner` | routed with its closure outline (147.2 x 93.4 um), GDS, views | **SIGNOFF PASS**, 28 checks | none |
| `zgemm_tile` | closure ECO routed to GDS: no router violation, die 358.56 x 179.28 um | **SIGNOFF OPEN**, 29 checks pass: setup, hold, clocks, drc, lvs, ir, power, routing and the function checks | slew over 0.32 ns on 76 pins at SS |
| `zgemm_combiner`, revision B | revision A's layout with the guard added by ECO (23 cells) | **SIGNOFF PASS**, 30 checks | none |
| `zgemm_tile`, revision B | not built | not run | the tile's ECO has not run |

![Tile, closure ECO routed](doc/images/zgemm_tile.png)

The picture shows the tile's GDS after the closure ECO, where the M8 and M9
supply mesh covers most of the die.

The closure pass ([closure pass](runs/tile_closure_pass.rst)) puts the
fixes of the first full pass's review into one placement
([design review](doc/design_review.rst)):

- The combiner is shorter and wider, so the top's centre region grows from
  68 to 78.8 um, and the staging SRAMs stand at the ends of the centre
  column, 80 um apart, with the operand stream's logic between them.
- The link's port buffers and flops stand beside their pins in bit order,
  each crossing has a repeater in each channel, and the link has no
  inverter: the second stage holds the complement.
- Each engine pair gets its own plane-write stage one cycle later, and the
  slicers report a vector done one cycle later to match
  ([read order](runs/write_stage_schedule.rst)).
- The partitions' abstracts give M5 as routed, so the global router no
  longer halves M6 over them ([M6 rule](runs/grt_m6_transition_layer.rst),
  [abstracts](runs/partition_abstract_m5.rst)).
- The clock tree aims leaves with port registers 10 ps ahead of the mean
  and places its delay buffers at their registers.
- The drop is fed at the specified bump sites and the top grid is
  stronger ([grid](runs/tile_ir_grid.rst)).
- The tile's constraints hold every net to the kit's 320 ps of slew, since
  the partition views carry no limit, and flat timing judges paths between
  partitions ([views against flat timing](runs/tile_view_flat_timing.rst)).

The ECO stage on the routed tile ([closure ECO](runs/tile_closure_eco.rst))
fixes what the closure pass left: SLVT swaps of 26 clock cells bring the
link strips' leaves back toward the mean, 254 link first stages are sized
up and 36 buffers split long nets, and hold repair (412 buffers) keeps 5
ps more on registers that partition outputs feed. Routing the changed nets
alone never converged, so the stage now routes the whole tile again from
its guides, which ends with no violation after 13 iterations (1 h 31 min on
12 threads). Sign-off passes setup (+7.0 ps), hold (+10.8 ps), port skew,
clock slew, drc on its 130 sampled windows, lvs and the drop at the bump
sites. The reroute moved the link crossings, and 76 pins at SS still miss
the slew limit (559 before), all on link crossings and the scan
connections between link flops. Flat timing passes (setup +6.2 ps at SS,
hold +0.5 ps at SS and +3.1 ps at FF), and so does the scan shift check.

The combiner of revision B ([ECO](runs/revb_combiner_eco.rst)) adds 23
cells to revision A's routed combiner, reroutes 248 nets and passes its
whole sign-off run (setup +2.7 ps, hold +4.3 ps). A note on the one-cycle
accumulate loop is in [doc/accumulate_loop.rst](doc/accumulate_loop.rst).

The tile is **not signed off**: its slew misses stand in
[signoff/pending](signoff/pending). A slew stage now follows the ECO
(flow/eco_slew.tcl, [trial](runs/slew_stage_trial.rst)). In two rounds it
sizes the drivers of the routed misses and reroutes the nets of the
changed cells alone. Run outside make on the clean run's ECO database with the
scripts of commit `fc2c544` ([tile slew stage](runs/tile_slew_stage.rst)),
it changed 69 cells and rerouted 344 nets without a router violation, and
the layout's whole sign-off run left 13 pins over the limit at SS instead
of 76 (worst 0.408 ns instead of 0.455 ns), with every other check passing.
What is left are link first stages whose own output still misses after
sizing and crossings whose delay is in the wire. The stage has not run
through make.
[runs/](runs/README.rst) holds the runs table and the record of each
deciding run.

## Known weaknesses

- The clean `make signoff` was started twice. The kernel ended the first
  invocation for memory in the tile's detailed route, while a development
  run shared the machine, and the second invocation went on from that
  stage in the same checkout.
- The tile's ECO places a BUFx4 beside the first repeater where a link
  crossing's middle falls on a macro, a weaker driver than the repeater it
  follows. Most of the remaining slew misses are such crossings, and
  sizing alone leaves the longest of them over the limit, because their
  delay is in the wire.
- The slew stage and the revision B tile ECO have not run through make, so
  `make signoff` at the current commit has not been run. The slew stage's
  tile runs were outside make, on a copy of the clean run's build, and its second
  round ran from an edit list rebuilt from the first round's log, since
  an earlier version of the round had overwritten it. The revision B tile
  ECO has never run to the end.
- The slew stage sizes one drive strength a step, five steps a round, and
  counts a miss by the flow's extraction, which reads some link first
  stages below the limit that sign-off reads above it.
- The tile's drc covers the 130 of 648 windows that sign-off draws.
- Revision B's DRC sampling covered 15 of its 23 new cells. In the clean
  run, revision B's combiner sign-off leaves mutant 96 (the status flag's
  set term held at 1) and mutant 26 (a bit of the leading-zero count
  inverted) alive, and the tile's sign-off leaves five control mutants
  (93, 97, 100, 101 and 102). Each run still meets its mutant bars.
- The partition views carry one clock-to-output value and no derate, the
  engine uses its whole 0.7% share of the drop, and the top grid's M6
  pitch was tuned against the flow's drop analysis.
- The plane read order checker runs outside sign-off.
  scripts/check_plane_reads.tcl deletes its work folder before it builds,
  and checks neither --jobs nor --timeout. The four-state and latency checks
  write to fixed folders, so two runs at once collide.
- flow/zgemm_tile/cts.tcl repeats parts of flow/cts.tcl.

## RTL freeze

The RTL was frozen at commit `2b7b4b0`. From there on an RTL change needs a
reason from a report, a review or a failing test, and coverage runs in
continuous integration. Two changes came from the review of the first full
pass at commit `4fb36d2`: the link's second stage holds the complement, and
each engine pair has its own plane-write stage. The outline at freeze is
358.6 x 179.3 um, and the closure floorplan takes it whole (358.56 x 179.28
um in rows), with the combiner at an aspect ratio of 0.63.

## Targets

Figures come from the runs named. The partitions' and the tile's sign-off
figures come from whole sign-off runs of the layouts built with the flow of
commit `5b7e02c` on the RTL of commit `4fb36d2`, recorded in
runs/signoff.csv. The clean `make signoff` of commit `951c10b` rebuilt the
same layouts and passed the record check at every level, and the own
checks' figures below are that run's.
Rows marked first pass come from the top's flow of commit `0478920`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 56 cycles an element | 56 cycles | bench run `workload` |
| Element latency | 16 cycles at most | 15 cycles | `scripts/check_latency.tcl` |
| Results | bit exact to the model | 12 of 12 bench runs pass | `signoff run --only bench` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 15 of 20 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | 99.4% and 99.1% | `signoff run --only coverage` (in CI) |
| Setup and hold, engine | 0 ps at SS and FF | +3.7 ps setup, +3.1 ps hold | engine sign-off, runs/signoff.csv |
| Setup and hold, combiner | 0 ps at SS and FF | +3.0 ps setup, +4.4 ps hold | combiner sign-off, runs/signoff.csv |
| Setup and hold, combiner, revision B | 0 ps at SS and FF | +2.7 ps setup, +4.3 ps hold | revision B combiner sign-off at commit `d1d7ea5`, runs/signoff.csv |
| ECO cells, combiner, revision B | 250 added or moved at most | 23 | revision B combiner sign-off, goals |
| Setup and hold, tile | 0 ps at SS and FF | +7.0 ps setup at SS, +10.8 ps hold at FF; flat timing +6.2 ps setup, +0.5 ps hold | tile sign-off and `scripts/check_flat_timing.tcl`, [closure ECO](runs/tile_closure_eco.rst) |
| Clock arrival, tile | partitions balanced to the top, port registers within 46.9 ps of the mean | clk_core mean 516.0 ps at SS, port registers within 39.7 ps (SS), 35.3 ps (TT), 35.6 ps (FF) of the mean; clock slew 33.8 ps at TT | tile sign-off, clocks |
| Utilization | engine 54%, combiner 46% | 54.9% and 47.9% routed | `scripts/check_targets.tcl --stage final` |
| Channels between partitions | 12 um at most | 11.86 to 11.90 um | `scripts/check_targets.tcl --stage final` |
| SLVT share | 28% at most | 1.9% engine, 1.8% combiner, 2.2% tile | `scripts/check_targets.tcl --stage final` |
| IR-drop shares | 2.5% through the levels | engine and tile 1.76%, combiner and tile 1.21% | `scripts/check_targets.tcl --stage final` |
| Static IR drop | 0.7% in a partition, 1.8% at the top | engine 0.69%, combiner 0.14%, tile 1.07% VDD and 0.87% VSS fed at the bump sites | partitions' and tile sign-off |
| Power | 3 mW an engine SRAM, 2 mW another | engine 19.6 mW with 12.6 mW of macros, combiner 9.9 mW with 4.3 mW of macros, tile 129.2 mW in all at TT on the workload | partitions' and tile sign-off |
| DRC, LVS | no error beyond a stock block's | clean at every level (tile drc on the 130 windows that sign-off draws) | partitions' and tile sign-off |
| Cells at first synthesis | engine 22,000, combiner 19,000, top 13,000 | 13,459, 21,806, 27,589 | [first synthesis](runs/first_synthesis.rst) |

## Using the repository

You need the tools of the ASAP7 flow on the machine: OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator 5, Icarus Verilog,
KLayout, Python 3.11, and the `signoff` command, which is the project's
sign-off. The picture script also needs ImageMagick's `convert`.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration run: model tests, the case check, lock, design, bench, mutants and coverage through `signoff`, the latency, four-state and plane read order checks, and the combiner and the engine through global placement with the combiner's floorplan check and the early sign-off of every level (about 15 minutes on 8 cores) |
| `make place` | Every level through global placement (the top needs the routed partitions' views) |
| `make final` | Every level to GDS, with the partitions' LEF and Liberty views |
| `make final-revb` | Revision B's combiner and tile, by ECO on revision A's routed layouts |
| `make -j4 signoff` | Every level of both revisions built and signed off, each level's tools at the thread count of its signed-off route, then the project's own checks and the hand-off views (2 h 7 min for revision A in the clean run, the tile's detailed route and ECO 45 and 49 min of it) |
| `make handoff` | The hand-off views of every level of both revisions in `build/handoff/`: GDS, LEF, Liberty at three corners, netlist, SPEF, scan chain table, SDC by mode |
| `make revb-rtl` | Revision B's RTL, `eco/revb.patch` applied to a copy in `build/revb/rtl` |
| `make function-revb` | Lock, design, bench, mutants and coverage of revision B through `signoff` (about 16 minutes on 4 cores) |
| `python3 model/gen_cases.py` | Regenerates the bench cases in `tests/cases` from the reference model |

The test command of continuous integration is `make test`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `models/` | Simulation models of the kit macros and the clock gate |
| `model/` | Bit-exact reference model, its tests and the case generator |
| `tb/`, `tests/` | Top-level testbench, generated cases and the own checks' testbenches |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow settings and Tcl stages |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Runs table and records |
