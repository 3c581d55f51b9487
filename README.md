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
| `zgemm_engine` | routed, GDS, LEF and Liberty views | **SIGNOFF PASS**, 28 checks | none |
| `zgemm_combiner` | routed, GDS, LEF and Liberty views | OPEN, 25 checks passed, figures recorded | hold -0.3 ps on 3 scan-in endpoints at the fast corner, slew 0.3227 ns against 0.32 ns on 6 pins of one 143-load net |
| `zgemm_tile` | first pass routed to GDS with 1,326 router violations left | OPEN, figures recorded | router violations, DRC and LVS shorts in the centre region, setup -285.9 ps on the link's port paths, hold -3.9 ps, port skew, slew, IR drop (see below) |

![Tile, routed first pass](doc/images/zgemm_tile.png)

The top's clock tree splits its clock gates into leaf-sized copies,
balances a buffer chain to each partition against the top's mean arrival
and stitches the scan chains again in falling clock order. The die follows
from a centre region of 68 um as well as the partitions (356.40 x 178.20
um), the staging SRAMs stand 40 um apart with their logic between them, and
global routing ends with 161 congested places
([centre region](runs/tile_centre_region.rst)).

The first pass of the top reached GDS
([first detailed route](runs/tile_first_detailed_route.rst)). Global
routing and its repair are now a stage of their own, and the detailed
router stops after 12 iterations on the top, 2 h 19 min on 12 threads,
with 1,326 violations left. All but 15 of them lie in the centre region
between the staging SRAMs, where the operand stream's logic stands; none
lies over the combiner. The flow lets them stand for sign-off on this pass
only (ROUTE_KEEP_VIOLATIONS in `flow/zgemm_tile/route.mk`), so that every
later stage and the whole sign-off run could be taken. The whole run is
OPEN with its figures in [runs/signoff.csv](runs/signoff.csv): the router's
violations also fail drc (96 markers) and lvs (102 shorts); setup misses by
285.9 ps on the link's port paths and hold by 3.9 ps on 4 scan inputs; the
test enables of the clock-gate copies that the top's tree script makes
hang on a net without buffers (up to 5.8 ns of slew); port skew is 84.2 ps
against 46.9 ps; and the static drop is 2.11% on VDD and 2.79% on VSS
against 1.8%.

The link's first-stage flops sit wherever placement puts them, often far
from their ports. A scratch try that held them beside their ports now
places and builds its tree cleanly, after taking out 2,263 buffers that
timing-driven placement had left on the link's paths, but its global route
overflowed on M6, M4 and M2 over the combiner and the centre region
(10,549 places), because the global router counts only 3 to 4 M6 tracks a
routing cell over the partitions. Finding that capacity loss comes next.

The tile is **not signed off**. Every open item stands in
[signoff/pending](signoff/pending) with its figure, and
[runs/](runs/README.rst) holds the runs table and the record of each
deciding run. The scan shift check passes on the clock-tree databases of
the three levels, where all 27 of the tile's chains shift. Flat timing
across the levels and the IR-drop shares need the routed top and have not
run on final views.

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

Figures come from the runs named, on the RTL of commit `2b7b4b0`, the
partitions' flow of commit `20b9b2b` and the top's flow of commit `0478920`
(the top's sign-off configuration of commit `da5801d`). Sign-off figures are
from whole `signoff run` runs on the routed layout. The top's clock
figures are the flow's own final report.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 56 cycles an element | 56 cycles | bench run `workload` |
| Element latency | 16 cycles at most | 15 cycles | `scripts/check_latency.tcl` |
| Results | bit exact to the model | 12 of 12 bench runs pass | `signoff run --only bench` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 15 of 20 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | 99.4% and 99.1% | `signoff run --only coverage` (in CI) |
| Setup and hold, engine | 0 ps at SS and FF | +3.9 ps setup, +1.1 ps hold | [engine sign-off](runs/engine_routed_eco.rst) |
| Setup and hold, combiner | 0 ps at SS and FF | +4.6 ps setup, -0.3 ps hold | [combiner sign-off](runs/combiner_signoff_second_route.rst) |
| Setup and hold, tile | 0 ps at SS and FF | -285.9 ps setup (link port paths), -3.9 ps hold, first pass with router violations | [first detailed route](runs/tile_first_detailed_route.rst) |
| Clock arrival, tile | partitions balanced to the top | top registers 492.3 to 614.7 ps (mean 530.6 ps), partitions' registers 511.8 to 529.3 ps, slow corner, routed | [first detailed route](runs/tile_first_detailed_route.rst) |
| Utilization | engine 54%, combiner 46% | 57.5% and 47.5% routed | engine and combiner sign-off |
| Channels between partitions | 12 um at most | 11.9 um | `scripts/check_floorplan.tcl` |
| SLVT share | 28% at most | 1.3% engine, 1.1% combiner, 6.8% tile routed | [first route](runs/partition_first_route.rst), combiner sign-off |
| Static IR drop | 0.7% in a partition, 1.8% at the top | engine 0.69%, combiner 0.19%, tile 2.11% VDD and 2.79% VSS | engine, combiner and tile sign-off |
| Power | 3 mW an engine SRAM, 2 mW another | engine 19.5 mW with 12.6 mW of macros, combiner 9.7 mW with 4.3 mW of macros, tile 133.4 mW in all | engine, combiner and tile sign-off |
| DRC, LVS | no error beyond a stock block's | engine and combiner clean; tile 96 DRC markers and 102 shorts at the router's violations | engine, combiner and tile sign-off |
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
