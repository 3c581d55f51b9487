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

![Placed tile](doc/images/zgemm_tile_placed.png)

The picture shows the placed top level: the four engines in the corners, the
combiner at the south centre, the staging SRAMs at the north centre and the
mesh-link flops in strips along the west and east edges. Placed pictures of
the partitions are in [doc/images](doc/images).

## Status

The RTL, the reference model, the testbench, the constraints and the flow
are complete for every level. The engine is routed to GDS with its LEF and
Liberty views, and its whole sign-off run is OPEN: 26 checks pass, three
pins of one net are 0.1 ps over the slew limit at the fast corner, and its
figures are recorded in runs/signoff.csv. The combiner was routed once, and
that layout failed lvs and routing because its timing ECO stripped the wires
of the nets on the cells it swapped. The fixed ECO and the scan-enable
buffer tree are in the flow, but the combiner's second detailed route has
not been run to the end. The top level is placed with its scan chains
stitched, and its clock trunk is not built, so it has no routed layout yet.

The design is **not signed off**. Every open item stands in
[signoff/pending](signoff/pending) with its figure, and
[runs/](runs/README.rst) holds the runs table and the record of each
deciding run.

## Targets

Figures come from the runs named, on the RTL of commit `2b7b4b0` (unchanged
since) and the flow of commit `bdea1b8`. Placement figures are
at the slow corner on placement parasitics with ideal clocks, scan flops,
clock gates, 5% derates and 28 ps uncertainty. Sign-off figures are from
whole `signoff run` runs on the routed layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 56 cycles an element | 56 cycles | bench run `workload` |
| Element latency | 16 cycles at most | 15 cycles | `scripts/check_latency.tcl` |
| Results | bit exact to the model | 12 of 12 bench runs pass | `signoff run --only bench` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 15 of 20 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | 99.4% and 99.1% | `signoff run --only coverage` |
| Setup at placement | -47 ps at worst | engine -12.9 ps, combiner -14.6 ps, tile +23.6 ps at global placement | [placement baseline](runs/placement_baseline.rst) |
| Setup and hold, engine | 0 ps at SS and FF | +4.0 ps setup, +1.1 ps hold | engine sign-off (OPEN), [second route](runs/partition_second_route.rst) |
| Setup and hold, combiner | 0 ps at SS and FF | +5.7 ps setup, -0.5 ps hold on its first route, whose ECO left 8 nets open | [first sign-off runs](runs/signoff_first_pass.rst) |
| Setup and hold, tile | 0 ps at SS and FF | not routed | |
| Utilization | engine 54%, combiner 46% | 55.4% and 46.4% placed, engine 57.5% routed | `scripts/check_targets.tcl`, engine sign-off |
| Channels between partitions | 12 um at most | 11.9 um | `scripts/check_floorplan.tcl` |
| SLVT share | 28% at most | 1.3% engine, 1.1% combiner routed, 0% tile placed | [first route](runs/partition_first_route.rst) |
| Static IR drop | 0.7% in a partition, 1.8% at the top | engine 0.69%, combiner 0.20%, tile not run | engine sign-off, [first sign-off runs](runs/signoff_first_pass.rst) |
| Power | 3 mW an engine SRAM, 2 mW another | engine 19.5 mW with 12.6 mW of macros | engine sign-off |
| DRC, LVS | no error beyond a stock block's | engine clean | engine sign-off |
| Cells at first synthesis | engine 22,000, combiner 19,000, top 13,000 | 13,459, 21,806, 27,589 | [first synthesis](runs/first_synthesis.rst) |

## Using the repository

You need the tools of the ASAP7 flow on the machine: OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator 5, Icarus Verilog,
KLayout, Python 3.11, and the `signoff` command, which is the project's
sign-off. The picture script also needs ImageMagick's `convert`.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration run: model tests, the case check, lock, design, bench and mutants through `signoff`, the latency and four-state checks, and the combiner and the engine through global placement with the combiner's floorplan check and the early sign-off of every level (about 15 minutes on 8 cores) |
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
