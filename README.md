# ZGEMM tile

Release 1.0 with the register file's mends for a core reset. In the
layout of this RTL ([fourth register file mend run](runs/make_signoff_1_4.rst),
layout of commit `3ebc1b8`) the partitions are signed off in both
revisions. **The tile is not signed off in either revision**: every check
passes but the electrical check, which misses the slew limit of 320 ps by
0.4 ps on one pin at SS (see [signoff/pending](signoff/pending)).

The ZGEMM tile computes complex FP64 dot products for matrix multiplication
by integer emulation. Each FP64 significand of a vector is aligned to a shared
exponent and cut into seven signed 8-bit digits, four engines multiply digit
planes with Gauss's three-product form, and a combiner adds the products
exactly in 120-bit integers and rounds the result to FP64. One tile delivers a
complex dot product of depth 64 every 56 cycles at 1.067 GHz. It is built in
ASAP7 as a top level (`zgemm_tile`) with two hardened partitions, the engine
(`zgemm_engine`, placed four times) and the combiner (`zgemm_combiner`), and
20 SRAM macros. It is delivered in two revisions. Revision A wraps a running
sum that leaves its 120-bit range. Revision B, built by a functional ECO on
revision A's routed layouts, returns the default quiet NaN for that part and
sets STATUS.overflow.

![Tile, register file mend](doc/images/zgemm_tile.png)

The picture shows revision A's tile of the mended RTL as the fourth
register file mend run built it at commit `3ebc1b8` (picture target of
flow/level.mk on its GDS): the four engines in the corners, the combiner
at the south centre, the staging SRAMs at the north centre and the link
strips along the west and east edges, under the M8 and M9 supply mesh.

## Register file mend

The register file of this commit carries the mends for a core reset
that doc/design_review.rst gives in section Review of the register file
and the sign-off configuration, rows 1, 2 and 6, each with the run that
tests it. The register port's rules across a core reset are in the ZGEMM
tile interface, sections STATUS fields, Where requests meet and Resets.

The RTL, bench and model of this commit are those of commit `9e0fbcf`.
These runs passed on them:

- `make test` in continuous integration, on commit `f54d60b`.
- `make function` and `make function-revb` at commit `9e0fbcf` (at
  NUM_CORES=3 beside a layout run): every bench run, reset_core among
  them, 30 of 30 mutants and 15 of 20 control mutants caught, 99.41% of
  lines and 99.07% of branches covered (revision B 99.42% and 99.09%).
- `make model cases checks flow-ci` at commit `6d5f2fc`: latency (15
  cycles), four-state, plane read order, the early sign-off of every
  level, the core reset decode and the repeater self-test.
- The function checks of the tile sign-off of the layout of commit
  `3ebc1b8`, in both revisions (below).

**Layout.** The layout of this RTL is that of the
[fourth register file mend run](runs/make_signoff_1_4.rst), one make
signoff continued over several starts, the last at commit `3ebc1b8`,
each reusing the stages before its change. The partitions' figures come
from its make signoff of commit `aaffdcb` (later commits change the
tile's stages alone), the tiles' from the make signoff recipe's commands
for the tiles alone at commit `3ebc1b8`, and revision B's tile's verdict
from its run after its record figure was renewed (commit `a20fda0`):

| Configuration | Verdict |
|---|---|
| `zgemm_engine` | **SIGNOFF PASS**, 28 checks, setup +3.7 ps, hold +3.1 ps |
| `zgemm_combiner` | **SIGNOFF PASS**, 28 checks, setup +3.0 ps, hold +4.4 ps |
| `zgemm_combiner_revb` | **SIGNOFF PASS**, 30 checks, setup +2.7 ps, hold +4.3 ps |
| `zgemm_tile` | **SIGNOFF OPEN**, 29 checks pass; open: electrical, slew 0.3204 ns against 0.32 at SS on `link_east_507_repeater_1/A`; setup +8.4 ps at SS, hold +6.2 ps at FF |
| `zgemm_tile_revb` | **SIGNOFF OPEN**, 30 checks pass, 12 cells added by ECO with nothing frozen changed; open: electrical, revision A's slew pin; setup +8.6 ps at SS, hold +6.1 ps at FF |

The tile passes setup (+8.4 ps at SS) and hold (+6.2 ps at FF, +17.7 ps
at TT, +29.6 ps at SS), port skew (42.8 ps at SS, 40.5 ps at TT, 39.6 ps
at FF, against 46.85), clock slew (33.8 ps at TT), drc, lvs, the drop
(1.11% VDD, 0.93% VSS at the bump sites), crossings, equivalence,
mutants (30 of 30, 15 of 20), coverage (99.41% of lines, 99.07% of
branches) and every function check of its RTL. **It is not signed off.**
The project's own checks passed on revision A's layout after these
runs: the floorplan check of every level, the core reset decode, scan
shift of all 35 chains, flat timing (setup +3.0 ps and hold +11.7 ps at
SS, hold +3.1 ps at FF), the targets (utilization, channels, SLVT share,
the drop shares of 1.80% and 1.25%), latency (15 cycles) and four-state.
On revision B's layouts (`make own-checks-revb`) scan shift of all 35
chains, flat timing (setup +2.1 ps and hold +11.4 ps at SS, hold +3.1
ps at FF) and the targets passed.

The tile's flow of this commit repairs the clock gates' test-enable nets
in its clock tree stage at the global route's estimate. After the
closure ECO it runs a slew stage of one sizing round, then three split
rounds, each on the round before's database, which plan repeaters on
nets over 95% of the slew limit and repair setup and then hold by their
own extraction (the first round where setup at SS comes within 10 ps of
a miss, the others where it misses), and then a port skew stage, which
swaps the leaf clock buffers of late port registers to SLVT, the scan
chains' first and last registers among them, until each arrives within
44 ps of the mean. The run record gives the misses that each of these
stages answers. Revision B's tile ECO names its cells apart from their
nets and carries the combiner's overflow flag to the synchronizer
through three BUFx4f repeaters.

The layouts and figures of the release section below are release 1.0's,
built from commit `bc25cba`, whose register file has none of the mends
above, except where a row of the targets table names the run above.

## Release 1.0

Every figure of this release comes from one `make -j4 signoff`, started
from a clean checkout of commit `bc25cba` with an empty build folder and
an empty HOME ([release run](runs/make_signoff_1_0.rst)), unless its row
names another run. In one invocation and without a step by hand it built
both revisions of every level to GDS, ran the sign-off of every
configuration and the project's own checks on both revisions, and built
the hand-off views of both revisions (20:00 to 01:17, exit 0). Its
sign-off figures equal those of the first release run at commit `4803c30`
([first release run](runs/make_signoff_release.rst)), which stopped at
revision B's tile ECO and finished that level by hand. `make release`'s
command, `signoff run --release`, ran by hand on the release run's build
for every configuration, and the tiles fail only on the open slew item. The
bench gained cases for surviving mutants after the release run (commit
`8883897`), and the function sign-off of every configuration ran again on
them ([bench cases for surviving mutants](runs/bench_survivor_cases.rst)).

| Level | Revision A | Revision B | `--release` (A / B) |
|---|---|---|---|
| `zgemm_engine` | **SIGNOFF PASS**, 28 checks | revision A's layout, unchanged | PASS |
| `zgemm_combiner` | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 30 checks, 23 cells added by ECO | PASS / PASS |
| `zgemm_tile` | **SIGNOFF OPEN**, 29 checks pass, slew over 0.32 ns on 13 pins at SS | **SIGNOFF OPEN**, 30 checks pass, revision A's 13 slew pins | FAIL / FAIL, on the open slew item alone |

The engine and the combiner are signed off in both revisions. **The tile is
not signed off** in either revision. Revision A's tile passes setup (+6.7
ps at SS), hold (+10.6 ps at FF), clocks, drc, lvs, the drop at the bump
sites, power, routing and every function check, and misses only the slew
limit of 320 ps on 13 pins at SS (3 at TT and at FF, worst 0.408 ns), all
on link crossings and on the scan connections between link flops. The
miss stands in [signoff/pending](signoff/pending) with its cause, after
three attempts at it: placing the link by script with planned repeaters,
the closure ECO's sizing and buffering, and the slew stage's two sizing
rounds. Revision B's tile is revision A's with four cells added in the
register file. It keeps revision A's link and so its 13 slew pins, which
stand in signoff/pending for it too.

## Targets

The figures are release 1.0's (commit `bc25cba`) unless a row names another run; the layout of commit `3ebc1b8` is that of the [fourth register file mend run](runs/make_signoff_1_4.rst).

| Target | Specification | Revision A | Revision B | Run |
|---|---|---|---|---|
| Throughput | 56 cycles an element | 56 cycles | 56 cycles | bench run `workload` in each tile sign-off |
| Element latency | 16 cycles at most | 15 cycles | 15 cycles | `scripts/check_latency.tcl` (revision B by hand on its RTL, commit `bc25cba`) |
| Results | bit exact to the model | 12 of 12 bench runs pass | 12 of 12 bench runs pass with revision B | tile sign-off, bench |
| Mutants caught, tile | 26 of 30, 14 of 20 | 30 of 30, 15 of 20 | 30 of 30, 15 of 20 | tile sign-off, mutants |
| Mutants caught, combiner | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; 30 of 30, 19 of 20 on the cases of commit `8883897` | 29 of 30, 19 of 20; 30 of 30, 20 of 20 on those cases | combiner sign-off, mutants; [bench cases for surviving mutants](runs/bench_survivor_cases.rst) |
| Coverage, tile | 90% of lines and branches | 99.4% and 99.1% | 99.4% and 99.1% | tile sign-off, coverage |
| Setup and hold, engine | 0 ps at SS and FF | +3.7 ps setup, +3.1 ps hold | unchanged | engine sign-off |
| Setup and hold, combiner | 0 ps at SS and FF | +3.0 ps setup, +4.4 ps hold | +2.7 ps setup, +4.3 ps hold | combiner sign-off |
| ECO cells, combiner | 250 added or moved at most | -- | 23 | revision B combiner sign-off, goals |
| Setup and hold, tile | 0 ps at SS and FF | +8.4 ps setup at SS, +6.2 ps hold at FF (layout of `3ebc1b8`); flat timing +3.0 ps setup, +11.7 ps hold at SS and +3.1 ps at FF; release 1.0: +6.7 ps, +10.6 ps | +8.6 ps setup at SS, +6.1 ps hold at FF (layout of `3ebc1b8`); flat timing +2.1 ps setup, +11.4 ps hold at SS and +3.1 ps at FF; release 1.0: +6.7 ps setup at SS, +10.6 ps hold at FF | tile sign-off, `scripts/check_flat_timing.tcl` |
| Slew, tile | 320 ps | 1 pin over at SS, 0.3204 ns, none at TT and FF (layout of `3ebc1b8`); release 1.0: 13 pins at SS, worst 0.408 ns | the same pin, 0.3204 ns at SS (layout of `3ebc1b8`); release 1.0: the same 13 pins at SS, 3 at TT, 3 at FF, worst 0.408 ns | tile sign-off, electrical |
| Port skew, tile | port registers within 46.9 ps of the mean | 42.8 ps (SS), 40.5 ps (TT), 39.6 ps (FF); clock slew 33.8 ps at TT (layout of `3ebc1b8`) | 42.8, 40.5 and 39.6 ps; clock slew 33.8 ps at TT (layout of `3ebc1b8`); release 1.0: 39.9, 35.5 and 35.6 ps; clock slew 33.8 ps at TT | tile sign-off, clocks |
| Die | 64,300 um2 at most | 358.56 x 179.28 um, 64,283 um2 | the same, frozen | tile sign-off, goals |
| Utilization | engine 54%, combiner 46% | 54.9% and 47.9% routed | the same | `scripts/check_targets.tcl --stage final` |
| Channels between partitions | 12 um at most | 11.86 to 11.90 um | the same | `scripts/check_targets.tcl --stage final` |
| SLVT share | 28% at most | 1.9% engine, 1.8% combiner, 2.2% tile | the same | `scripts/check_targets.tcl --stage final` (revision B: `make own-checks-revb`) |
| IR-drop shares | 2.5% through the levels | engine and tile 1.76%, combiner and tile 1.21% | the same | `scripts/check_targets.tcl --stage final` (revision B: `make own-checks-revb`) |
| Static IR drop | 0.7% in a partition, 1.8% at the top | engine 0.69%, combiner 0.14%, tile 1.07% VDD and 0.87% VSS fed at the bump sites; tile of `3ebc1b8` 1.11% VDD and 0.93% VSS | combiner 0.14%, tile 1.07% VDD and 0.87% VSS at the bump sites | each level's sign-off, ir |
| Power at TT on the workload | 3 mW an engine SRAM, 2 mW another | engine 19.6 mW, combiner 9.9 mW, tile 129.2 mW in all; tile of `3ebc1b8` 129.7 mW | combiner 9.9 mW, tile 129.2 mW | each level's sign-off, power |
| DRC, LVS | no error beyond a stock block's | clean at every level (the tile's drc on the windows that sign-off draws) | clean in the combiner and the tile (the tile's drc on the windows that sign-off draws) | each level's sign-off |
| Overflow depth | the 17th pass overflows | wraps modulo 2^120 | NaN and STATUS.overflow from the 17th pass | bench run `overflow`, [revision B bench](runs/revb_bench.rst) |
| Cells at first synthesis | engine 22,000, combiner 19,000, top 13,000 | 13,459, 21,806, 27,589 | -- | [first synthesis](runs/first_synthesis.rst), commit `2b7b4b0` |

Timing figures are sign-off's worst slack of each mode and corner. The
accumulate loop's own paths are in
[doc/accumulate_loop.rst](doc/accumulate_loop.rst), and chip integration's
notes are in [doc/integration.rst](doc/integration.rst).

## Known weaknesses

- The tile is not signed off in either revision: one link crossing
  repeater's input, `link_east_507_repeater_1/A`, reads 0.3204 ns at SS
  against the 0.32 ns slew limit. Its driver is an SDFHx1 link flop,
  already at SLVT, 94 um away; an SDFHx2 there read 0.220 ns by the
  flow's extraction, but a larger flop changes the cell's outline and
  needs a route, which the fourth register file mend run did not take
  (see [signoff/pending](signoff/pending)).
- `make -j4 signoff` from an empty build folder takes longer than 6
  hours: in the fourth register file mend run the partitions took 40
  minutes and the tile 3 h 10 min from synthesis to the end of its
  closure ECO, before its slew stage, its three split rounds of about 30,
  24 and 25 minutes, its sign-off, revision B's tile and the checks after
  them. The layout of commit `3ebc1b8` was built over several starts of
  that run, each reusing the stages before the change, and no single
  make signoff has built it from an empty build folder.
- The first split round's stamp was renewed by hand after
  flow/eco_split.tcl gained its name prefix, whose default keeps that
  round's names, instead of running the round again; a build from an
  empty folder runs it with the changed script, which has not been seen
  to give the same database.
- Each split round's route pushes long link nets that its plan did not
  take over the slew limit (13 pins after the first round on the layout
  of commit `3ebc1b8`, 3 after the second, 1 after the third), since the
  plan takes only pins over 95% of the limit and the route moves
  neighbouring wires.
- flow/eco_port_skew.tcl takes three procedures of the closure ECO from
  flow/eco.tcl by reading that script's text, since sourcing it runs the
  ECO; a procedure there that no longer ends in a lone brace stops the
  stage (FLW-0195, FLW-0196). The stage's target of 44 ps leaves 2.85 ps
  for the typical corner, which the flow does not time, and for the
  difference between the flow's extraction and sign-off's, which read the
  same at the registers that failed.
- The split stage's setup repair counts the nets that it changes without
  their wires until its route; only the stage's check after the route, by
  the flow's extraction, decides whether its database stands. On the tile
  of commit `ea7dd4a` it read +10.2 ps at SS before the route and +9.1 ps
  after it.
- A first slew round that fails its checks fails the slew stage, so the
  tile has no final database until the round is changed, though the
  closure ECO's database stands.
- `make -j4 signoff` starts the partitions' sign-off runs beside the
  tile's flow. A tile route takes up to 36 GB, and with those runs beside
  it the machine's 47 GB ran out in the split stage of the third register
  file mend run. In the fourth run they ran beside the tile's detailed
  route and ended before its memory peak.
- The register file takes the core's busy as its answer to a START taken
  again after a core reset once busy has been seen at three clk_cfg edges
  in a row. That tells an accepted start from a refused one only while the
  core's eight-cycle job setup lasts under two clk_cfg cycles, which holds
  at the specified clocks (0.937 ns and 5.0 ns) and for any clk_core
  period under 1.25 ns.
- A START whose acknowledge falls within two clk_cfg cycles after a core
  reset fell is acknowledged before the core takes it again after the
  reset, so its acknowledge comes ahead of that take. A cfg reset in that
  time abandons the start, and its job never runs.
- The reset_core sweep uses one pulse width (0.434 ns), places its pulses
  relative to the traffic job's last result rather than to the edge that
  first samples START, keeps every reset change at least 11 ps from a
  clk_cfg edge, and pulses when the traffic job has just ended. Its checks
  of JOB read-back, of a result ahead of its START's acknowledge and of
  res_valid in the reset were not seen to fail.
- The engine's synthesized netlist names some wires after the source
  file's path, which holds the checkout's folder, so the engine's GDS
  from two checkouts in different folders differs in bytes though not in
  size or in any sign-off figure. The tile's GDS, which holds the
  engine's, differs in the same way. The synthesis stamps hash the
  canonical RTL, whose cell names hold the same path, so a checkout in
  another folder builds every level again.
- The flow's own timing reports of revision B's tile (the ECO report, the
  shift-mode report and the hand-off Liberty views) do not find the five
  new synchronizer nets and cells in the parasitics file (STA-1650), since
  they carry two-level names in a database that keeps the register file's
  hierarchy, and time them without wire parasitics. Their paths lie
  inside the tile, from the combiner's flag through the synchronizer to
  STATUS bit 3. Sign-off extracts its own parasitics and finds them.
- The slew stage sizes one drive strength a step, five steps a round, and
  counts a miss by the flow's extraction. It adds no buffer, so crossings
  whose delay is in the wire stay over the limit. The split rounds after
  it add repeaters on such nets but size no driver for slew.
- flow/eco_split.tcl repeats the checks of the slew stage's check session,
  and flow/eco_repeat.tcl's legalization repeats the lock and release of
  placed cells that the other ECO scripts write out, since moving them
  into the shared procedures would rerun the tile's closure ECO and slew
  stage.
- The tile's ECO places a BUFx4 beside the first repeater where a link
  crossing's middle falls on a macro, a weaker driver than the repeater it
  follows.
- The tile's drc covers the windows that sign-off draws, not the whole die.
- Mutants survive in the draws while each run meets its bars: engine 97
  and 108, combiner 107, and the tile's control mutants 93, 97, 100, 101
  and 102. None can show at the ports: engine 97 and combiner 107 remove
  a reset term from a register that is written again before it is read,
  engine 108 makes the combiner add held terms between elements, after
  every result and flag of the element is taken and before the next
  element's first term clears the sum, and the tile's five were simulated with monitors, which give
  the reason for each ([bench cases for surviving mutants](runs/bench_survivor_cases.rst)).
  Tile mutant 97 delays op_ready by one cycle after a start, which only a
  rule on op_ready's timing, absent from the specification, could catch.
  Combiner 17 and 24 and revision B's 26 and 96, which survived in the
  release run, are caught by bench cases added after it (commit
  `8883897`), in function sign-off runs of every configuration on that
  commit. A copy of the bench with a 0.5 ns core reset pulse, made to
  probe engine 97 and 108 and combiner 107, also failed once without any
  mutant (at sweep offset 1). It may have been the register file's fault
  that commit `11fa5a5` mends, and the probe was not run again. In the draw of commit `9e0fbcf` the tile's five control survivors
  carry the numbers 94, 99, 102, 103 and 104, in both revisions.
- Flat timing keeps 0.3 ps of hold at SS in revision B and 0.5 ps in
  revision A, on engine-to-combiner paths.
- `make signoff` runs the latency and four-state checks, which read the
  RTL, on revision A's RTL only. On revision B's they ran by hand and
  passed.
- The partition views carry one clock-to-output value and no derate, the
  engine uses its whole 0.7% share of the drop, and the top grid's M6
  pitch was tuned against the flow's drop analysis.
- The plane read order checker runs outside sign-off.
  scripts/check_plane_reads.tcl deletes its work folder before it builds,
  and checks neither --jobs nor --timeout. The four-state and latency checks
  write to fixed folders, so two runs at once collide.
- flow/zgemm_tile/cts.tcl repeats parts of flow/cts.tcl, and its repair of
  the test-enable nets at the global route's estimate runs a global route
  of its own, which the global route stage then runs again (about two
  minutes).

## RTL freeze

The RTL was frozen at commit `2b7b4b0`. From there on an RTL change needs a
reason from a report, a review or a failing test, and coverage runs in
continuous integration. Two changes came from the review of the first full
pass at commit `4fb36d2`: the link's second stage holds the complement, and
each engine pair has its own plane-write stage. The outline at freeze is
358.6 x 179.3 um, and the closure floorplan takes it whole (358.56 x 179.28
um in rows), with the combiner at an aspect ratio of 0.63.

## Using the repository

You need the tools of the ASAP7 flow on the machine: OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator 5, Icarus Verilog,
KLayout, Python 3.11, and the `signoff` command, which is the project's
sign-off. The picture script also needs ImageMagick's `convert`.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration run: model tests, the case check, lock, design, bench, mutants and coverage through `signoff` for revision A and for revision B, the latency, four-state and plane read order checks, the combiner and the engine through global placement with the combiner's floorplan check, the early sign-off of every level, the register file's core reset decode in the top's netlist, and the self-test of the ECO repeater procedures on the combiner's placed database (48 minutes at NUM_CORES=3 beside a layout run) |
| `make place` | Every level through global placement (the top needs the routed partitions' views) |
| `make final` | Every level to GDS, with the partitions' LEF and Liberty views |
| `make final-revb` | Revision B's combiner and tile, by ECO on revision A's routed layouts |
| `make -j4 signoff` | Every level of both revisions built and signed off, each level's tools at the thread count of its signed-off route, then the project's own checks on revision A (among them the floorplan check of every level on its placed database and the core reset decode) and on revision B (`make own-checks-revb`) and the hand-off views. The release run took 5 h 17 min, of which the tile's detailed route, closure ECO and slew stage took 47, 58 and 56 min, and revision B's tile ECO and sign-off 21 and 26 min |
| `make own-checks-revb` | Scan shift, flat timing and the targets with the IR shares on revision B's layouts, beside revision A's engine (part of `make signoff`) |
| `make release` | `signoff run --release` of every configuration on the layouts that `make signoff` built, each into build/release/NAME |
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
