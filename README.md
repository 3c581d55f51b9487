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
the constraints and the flow are complete for every level.

| Level | Layout | Whole `signoff run` | Open items |
|---|---|---|---|
| `zgemm_engine` | routed, GDS, LEF and Liberty views | **SIGNOFF PASS**, 27 checks, figures recorded | none |
| `zgemm_combiner` | routed, GDS, LEF and Liberty views | **SIGNOFF PASS**, 28 checks, figures recorded | none |
| `zgemm_tile` | second pass routed to GDS from a clean checkout, 2,019 router violations left | not finished at this commit: every check but drc had a result, nine of them open (see below); the first pass's run is recorded | router violations, DRC and LVS shorts in the centre region, setup -305.9 ps on the link's port paths, hold -17.6 ps on port paths, port skew, slew, IR drop |

![Tile, routed second pass](doc/images/zgemm_tile.png)

Both partitions were rebuilt from the committed files alone and are signed
off ([partitions' rebuild](runs/partition_clean_rebuild.rst)): the engine's
floorplan now starts at 51% so that it routes at 54.9% against the
specified 54%, its register files stand on the global router's cell grid,
hold repair keeps 10 ps and the design repairs 5% of the limits.

The top's clock tree splits its clock gates into leaf-sized copies,
balances a buffer chain to each partition against the top's mean arrival
and stitches the scan chains again in falling clock order; the copies'
test-enable nets now get a repair of their own. The die follows from a
centre region of 68 um as well as the partitions (356.40 x 178.20 um),
and the staging SRAMs stand 40 um apart with their logic between them
([centre region](runs/tile_centre_region.rst)).

The top's second pass ([second pass](runs/tile_second_pass.rst)) was
built from a clean checkout on the partitions above. Global routing ends
with 238 congested places, and the detailed router stops after iteration
9 (1 h 44 min on 13 threads) with 2,019 violations, 1,961 of them in the
centre region between the staging SRAMs, where the operand stream's logic
stands. The flow lets them stand for sign-off on the first passes only
(ROUTE_KEEP_VIOLATIONS in `flow/zgemm_tile/route.mk`). Its whole sign-off
run had given every check but drc a result when this commit was made; the
open ones: the router's violations fail routing and lvs (87 shorts);
setup misses by 305.9 ps on the link's port paths and hold by 17.6 ps on
port paths; 411 pins miss the slew limit, most of them link first-stage
inputs (the clock-gate test enables of the first pass are mended); port
skew is 89.9 ps against 46.9 ps and clock slew 107.3 ps against 60 ps; the
static drop is 2.50% on VDD and 2.78% on VSS against 1.8%.

The link's first-stage flops sit wherever placement puts them, often far
from their ports, and global routing takes the link's nets on detours:
with placement parasitics the worst link path reads -52.8 ps, with the
global routes -392.1 ps. Global routing tables taken with one thing
removed at a time show that the router counts about half of M6 over the
partitions (553,800 of 1,626,773 resources) although their abstracts hold
no M6 shape; the top's M6 straps take 75,700. The rule behind that was not
found, and the link stays open until it is.

The tile is **not signed off**. Every open item stands in
[signoff/pending](signoff/pending) with its figure, and
[runs/](runs/README.rst) holds the runs table and the record of each
deciding run. The project's own checks ran on the final layouts of all
three levels: scan shift passes (35 chains); flat timing runs with every
loaded net annotated and fails on 15 slack problems, among them setup
-300.7 ps on the link, -239.0 ps from the slicers into the engines and a
-1.2 ps hold path from engine 3 to the combiner; the targets check's
results are in the table below.

## RTL freeze

The RTL is frozen at commit `2b7b4b0`. From here on an RTL change needs a
reason from a report, a review or a failing test, and coverage runs in
continuous integration. The measured areas and the outline that they give
are in the specification's Floorplan section. At the specified
utilizations, with a centre region of 68 um that holds the staging SRAMs and
the top's own cells, the outline is 358.6 x 179.3 um. The top of this pass
keeps the partitions as routed, whose engine routed at 57.5% rather than
54%, on a die of 356.40 x 178.20 um. The first outline given at freeze
(338.5 x 169.3 um) came from the partitions alone and left the top's cells
no room, as the top's first global route showed
([centre region](runs/tile_centre_region.rst)).

## Targets

Figures come from the runs named, on the RTL of commit `2b7b4b0`. The
partitions' figures come from the clean rebuild with the flow of commit
`fedd919`; the top's second-pass figures from the flow of commits
`fedd919` (to global routing) and `19eb5a6` (detailed route onward), its
sign-off configuration of commit `da5801d` and the open rows of this
commit. Rows marked first pass come from the top's flow of commit
`0478920`. Sign-off figures are from whole `signoff run` runs on the routed
layout. The top's clock figures are the flow's own final report.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 56 cycles an element | 56 cycles | bench run `workload` |
| Element latency | 16 cycles at most | 15 cycles | `scripts/check_latency.tcl` |
| Results | bit exact to the model | 12 of 12 bench runs pass | `signoff run --only bench` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 15 of 20 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | 99.4% and 99.1% | `signoff run --only coverage` (in CI) |
| Setup and hold, engine | 0 ps at SS and FF | +3.7 ps setup, +3.1 ps hold | [partitions' rebuild](runs/partition_clean_rebuild.rst) |
| Setup and hold, combiner | 0 ps at SS and FF | +3.2 ps setup, +1.3 ps hold | [partitions' rebuild](runs/partition_clean_rebuild.rst) |
| Setup and hold, tile | 0 ps at SS and FF | -305.9 ps setup (link port paths), -17.6 ps hold, second pass with router violations | [second pass](runs/tile_second_pass.rst) |
| Clock arrival, tile | partitions balanced to the top | top registers 489.5 to 623.3 ps (mean 533.3 ps), partitions' registers 512.8 to 547.6 ps, slow corner, routed | [second pass](runs/tile_second_pass.rst) |
| Utilization | engine 54%, combiner 46% | 54.9% and 47.7% routed | [partitions' rebuild](runs/partition_clean_rebuild.rst) |
| Channels between partitions | 12 um at most | 11.84 to 11.92 um | `scripts/check_targets.tcl --stage final` |
| SLVT share | 28% at most | 1.9% engine, 1.1% combiner, 6.8% tile routed | `scripts/check_targets.tcl --stage final` |
| IR-drop shares | 2.5% through the levels | engine and tile 3.47%, combiner and tile 2.97%, added from the sign-off figures (the check's IR part did not run on this pass) | partitions' and tile sign-off |
| Static IR drop | 0.7% in a partition, 1.8% at the top | engine 0.69%, combiner 0.19%, tile 2.50% VDD and 2.78% VSS | partitions' and tile sign-off |
| Power | 3 mW an engine SRAM, 2 mW another | engine 19.6 mW with 12.6 mW of macros, combiner 9.8 mW with 4.3 mW of macros (rebuild); tile 133.4 mW in all (first pass) | partitions' and tile sign-off |
| DRC, LVS | no error beyond a stock block's | engine and combiner clean; tile drc not finished on this pass (first pass: 96 markers), 87 shorts at the router's violations | partitions' and tile sign-off |
| Cells at first synthesis | engine 22,000, combiner 19,000, top 13,000 | 13,459, 21,806, 27,589 | [first synthesis](runs/first_synthesis.rst) |

## Using the repository

You need the tools of the ASAP7 flow on the machine: OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator 5, Icarus Verilog,
KLayout, Python 3.11, and the `signoff` command, which is the project's
sign-off. The picture script also needs ImageMagick's `convert`.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration run: model tests, the case check, lock, design, bench, mutants and coverage through `signoff`, the latency and four-state checks, and the combiner and the engine through global placement with the combiner's floorplan check and the early sign-off of every level (about 15 minutes on 8 cores) |
| `make place` | Every level through global placement (the top needs the routed partitions' views) |
| `make final` | Every level to GDS, with the partitions' LEF and Liberty views |
| `make signoff` | `make final`, then `signoff run` of every level and the project's own checks |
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
