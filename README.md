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

The RTL, the reference model, the testbench and the flow through global
placement are complete for every level. Every level places within the
specification's clock at the slow corner. The clock trees, routing, GDS and
the full sign-off runs are not done yet, so the design is **not signed off**.
Open items are listed in [signoff/pending](signoff/pending).

## Targets

Figures are from commit `COMMIT` unless a run says otherwise. Placement
figures are at the slow corner on placement parasitics with ideal clocks,
scan flops, clock gates, 5% derates and 28 ps uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 56 cycles an element | 56 cycles | bench run `workload` |
| Element latency | 16 cycles at most | 15 cycles | `scripts/check_latency.tcl` |
| Result bit exactness | equal to the model | 12 of 12 bench runs pass | `signoff run --only bench` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 15 of 20 | `signoff run --only mutants` |
| Coverage | 90% lines and branches | 99.4% lines, 99.1% branches | `signoff run --only coverage` |
| clk_core setup, engine | 0.937 ns, -47 ps at placement | +1.7 ps (-12.9 ps at global placement) | [placement baseline](runs/placement_baseline.rst) |
| clk_core setup, combiner | 0.937 ns, -47 ps at placement | +0.4 ps (-14.6 ps at global placement) | [placement baseline](runs/placement_baseline.rst) |
| clk_core setup, tile | 0.937 ns, -47 ps at placement | +20.0 ps (+23.6 ps at global placement) | [placement baseline](runs/placement_baseline.rst) |
| Utilization | engine 54%, combiner 46% | 55%, 46% | [placement baseline](runs/placement_baseline.rst) |
| Channels between partitions | 12 um at most | 11.9 um | `scripts/check_floorplan.tcl` |
| SLVT share | 28% at most | 0% at every level (placed) | [placement baseline](runs/placement_baseline.rst) |
| Cells at first synthesis | engine 22,000, combiner 19,000, top 13,000 | 13,459, 21,806, 27,610 | [first synthesis](runs/first_synthesis.rst) |
| Hold, fast corner | 8 ps uncertainty | not run | |
| Static IR drop | 2.5% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## Using the repository

You need the tools of the ASAP7 flow on the machine: OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator 5, Icarus Verilog,
KLayout, Python 3.11, and the `signoff` command, which is the project's
sign-off.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration run: model tests, the case check, lock, design, bench and mutants through `signoff`, the latency and four-state checks, and the combiner through global placement with its floorplan check and the early sign-off of every level (about 20 minutes) |
| `make place` | Every level from the RTL through global placement |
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
