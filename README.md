# ZGEMM tile

Release 1.0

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

![Tile, release 1.0](doc/images/zgemm_tile.png)

The picture shows revision A's tile as the release run built it: the four
engines in the corners, the combiner at the south centre, the staging SRAMs
at the north centre and the link strips along the west and east edges,
under the M8 and M9 supply mesh.

## Release 1.0

Every figure of this release comes from one `make -j4 signoff`, started
from a clean checkout of commit `4803c30` on a new machine
([release run](runs/make_signoff_release.rst)), unless its row names
another run. It built both revisions of every level to GDS, ran the
sign-off of every configuration and the project's own checks, and built
the hand-off views. Revision B's tile stopped that make at its ECO. After
two fixes to the ECO stage (commits `1872cf8` and `3519ebe`) and one to
its sign-off configuration (commit `c3bde51`, the bump feed), it was
built, signed off and checked by hand in the same build folder with the
make targets that `make signoff` calls (commit `53d95d5`); its figures
come from those runs. `make release`'s command, `signoff run --release`,
then ran for every configuration on the same layouts. A second
`make -j4 signoff` in the same build folder at commit `d09e22d`
([repeat run](runs/make_signoff_repeat.rst)) rebuilt revision B's
combiner and tile through make, with the same netlists and GDS, and gave
the same verdicts in one invocation, apart from revision A's tile, whose
sign-off ran beside the partitions' and failed on their missing reports
(a fault of make signoff, fixed in commit `1779184`; the tile's run was
repeated by hand).

| Level | Revision A | Revision B | `--release` (A / B) |
|---|---|---|---|
| `zgemm_engine` | **SIGNOFF PASS**, 28 checks | revision A's layout, unchanged | PASS |
| `zgemm_combiner` | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 30 checks, 23 cells added by ECO | PASS / PASS |
| `zgemm_tile` | **SIGNOFF OPEN**, 29 checks pass, slew over 0.32 ns on 13 pins at SS | **SIGNOFF OPEN**, 29 checks pass, revision A's 13 slew pins (by hand, commit `c3bde51`) | FAIL / FAIL, on the open slew item alone |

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

| Target | Specification | Revision A | Revision B | Run |
|---|---|---|---|---|
| Throughput | 56 cycles an element | 56 cycles | 56 cycles | bench run `workload` in each tile sign-off |
| Element latency | 16 cycles at most | 15 cycles | 15 cycles | `scripts/check_latency.tcl` (revision A); revision B adds no pipeline stage |
| Results | bit exact to the model | 12 of 12 bench runs pass | 12 of 12 bench runs pass with revision B | tile sign-off, bench |
| Mutants caught, tile | 26 of 30, 14 of 20 | 30 of 30, 15 of 20 | 30 of 30, 15 of 20 | tile sign-off, mutants |
| Coverage, tile | 90% of lines and branches | 99.4% and 99.1% | 99.4% and 99.1% | tile sign-off, coverage |
| Setup and hold, engine | 0 ps at SS and FF | +3.7 ps setup, +3.1 ps hold | unchanged | engine sign-off |
| Setup and hold, combiner | 0 ps at SS and FF | +3.0 ps setup, +4.4 ps hold | +2.7 ps setup, +4.3 ps hold | combiner sign-off |
| ECO cells, combiner | 250 added or moved at most | -- | 23 | revision B combiner sign-off, goals |
| Setup and hold, tile | 0 ps at SS and FF | +6.7 ps setup at SS, +10.6 ps hold at FF; flat timing +6.2 ps setup, +0.5 ps hold at SS and +3.1 ps at FF | +6.7 ps setup at SS, +10.6 ps hold at FF; flat timing +6.2 ps setup, +0.3 ps hold at SS and +3.1 ps at FF | tile sign-off, `scripts/check_flat_timing.tcl` |
| Slew, tile | 320 ps | 13 pins over at SS, 3 at TT, 3 at FF, worst 0.408 ns | the same 13 pins at SS, 3 at TT, 3 at FF, worst 0.408 ns | tile sign-off, electrical |
| Port skew, tile | port registers within 46.9 ps of the mean | 39.9 ps (SS), 35.5 ps (TT), 35.6 ps (FF); clock slew 33.8 ps at TT | 39.9, 35.5 and 35.6 ps; clock slew 33.8 ps at TT | tile sign-off, clocks |
| Die | 64,300 um2 at most | 358.56 x 179.28 um, 64,283 um2 | the same, frozen | tile sign-off, goals |
| Utilization | engine 54%, combiner 46% | 54.9% and 47.9% routed | the same | `scripts/check_targets.tcl --stage final` |
| Channels between partitions | 12 um at most | 11.86 to 11.90 um | the same | `scripts/check_targets.tcl --stage final` |
| SLVT share | 28% at most | 1.9% engine, 1.8% combiner, 2.2% tile | the same | `scripts/check_targets.tcl --stage final` (revision B: `make own-checks-revb`, by hand) |
| IR-drop shares | 2.5% through the levels | engine and tile 1.76%, combiner and tile 1.21% | the same | `scripts/check_targets.tcl --stage final` (revision B: `make own-checks-revb`, by hand) |
| Static IR drop | 0.7% in a partition, 1.8% at the top | engine 0.69%, combiner 0.14%, tile 1.07% VDD and 0.87% VSS fed at the bump sites | combiner 0.14%, tile 1.07% VDD and 0.87% VSS at the bump sites | each level's sign-off, ir |
| Power at TT on the workload | 3 mW an engine SRAM, 2 mW another | engine 19.6 mW, combiner 9.9 mW, tile 129.2 mW in all | combiner 9.9 mW, tile 129.2 mW | each level's sign-off, power |
| DRC, LVS | no error beyond a stock block's | clean at every level (the tile's drc on the windows that sign-off draws) | clean in the combiner and the tile (the tile's drc on the windows that sign-off draws) | each level's sign-off |
| Overflow depth | the 17th pass overflows | wraps modulo 2^120 | NaN and STATUS.overflow from the 17th pass | bench run `overflow`, [revision B bench](runs/revb_bench.rst) |
| Cells at first synthesis | engine 22,000, combiner 19,000, top 13,000 | 13,459, 21,806, 27,589 | -- | [first synthesis](runs/first_synthesis.rst), commit `2b7b4b0` |

Timing figures are sign-off's worst slack of each mode and corner. The
accumulate loop's own paths are in
[doc/accumulate_loop.rst](doc/accumulate_loop.rst), and chip integration's
notes are in [doc/integration.rst](doc/integration.rst).

## Known weaknesses

- The tile is not signed off in either revision: 13 slew pins at SS
  remain on link crossings (see the release section and
  [signoff/pending](signoff/pending)).
- `make signoff` has not yet run from a clean checkout through revision
  B's tile in one invocation; the repeat run did so on the release run's
  build. In the release run revision B's tile ECO stopped: revision A's final
  database comes from the slew stage, whose route keeps guides only on the
  344 nets it routed, and the incremental global route gives new guides
  only to nets whose pins moved, so 8 nets that run under the new cells
  reached the router with neither wires nor guides and lost their wires
  (FLW-0182). The stage now gives such nets guides over their old wires,
  and its retry loop, which also started again after any failure and
  ended without an error after a failed last attempt, now fails. Revision
  B's tile configuration also lacked the bump feed, so its IR-drop check
  would have fed the grid at every M9 supply pin; both configurations now
  include signoff/zgemm_tile.bumps.toml. On built layouts, make
  signoff ran the tile's sign-off beside the partitions' and lost a failing
  run's exit status; both are fixed (commit `1779184`) but not yet run
  through make. Revision B's GDS streams kept their date headers until
  commit `78ec0c5`.
- The flow's own timing reports of revision B's tile (the ECO report, the
  shift-mode report and the hand-off Liberty views) do not find the five
  new synchronizer nets and cells in the parasitics file (STA-1650), since
  they carry two-level names in a database that keeps the register file's
  hierarchy, and time them without wire parasitics. Their paths lie
  inside the tile, from the combiner's flag through the synchronizer to
  STATUS bit 3. Sign-off extracts its own parasitics and finds them.
- The slew stage sizes one drive strength a step, five steps a round, and
  counts a miss by the flow's extraction. It adds no buffer, so crossings
  whose delay is in the wire stay over the limit.
- The tile's ECO places a BUFx4 beside the first repeater where a link
  crossing's middle falls on a macro, a weaker driver than the repeater it
  follows.
- The tile's drc covers the windows that sign-off draws, not the whole die.
- Mutants survive in every configuration's draw while each run meets its
  bars: engine 97 and 108, combiner 17, 24 and 107, revision B combiner 26
  and 96, and the tile's control mutants 93, 97, 100, 101 and 102
  ([release run](runs/make_signoff_release.rst) gives each change and what
  is known of it). Combiner 17, 24 (revision B 26) and revision B's 96
  show at the ports with stimuli that the release record gives, and the
  bench has no case for them yet; engine 97 and 108 and combiner 107 can
  never show there. A copy of the bench with a 0.5 ns core reset pulse,
  made to probe those three, also failed once without any mutant (at
  sweep offset 1), and that failure was not looked into.
- Flat timing keeps 0.3 ps of hold at SS in revision B and 0.5 ps in
  revision A, on engine-to-combiner paths.
- The release run's own checks (scan shift, flat timing, targets,
  latency, four-state) read revision A's layouts. Those that read layouts
  ran by hand on revision B's with the new `own-checks-revb` target and
  passed. The latency and four-state checks have not run on revision B.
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
| `make -j4 signoff` | Every level of both revisions built and signed off, each level's tools at the thread count of its signed-off route, then the project's own checks on revision A and on revision B (`make own-checks-revb`) and the hand-off views. The release run took 5 h 17 min until it stopped at revision B's tile ECO, of which the tile's detailed route, ECO and slew stage took 45, 52 and 61 min; revision B's tile ECO and sign-off then took about 25 min each |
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
