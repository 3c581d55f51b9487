Second pass of the top, from a clean checkout
=============================================

The top built again from synthesis on a new machine, on the views of the
partitions of `partition_clean_rebuild <partition_clean_rebuild.rst>`_.
Flow of commits ``fedd919`` (to global routing, 8 threads) and
``19eb5a6`` (detailed route onward, whose only change is the route
settings).

Clock-gate test enables
-----------------------

The first pass read up to 5.8 ns of slew on the test enables of about 340
clock-gate copies: the top's tree script hangs each copy on the test-enable
net of its original gate, and repair skips that net while scan_en holds its
case value. The tree script now repairs the test-enable nets alone, with
the test inputs released and every other net held::

    cts: 6 test-enable nets repaired, 36398 other nets held
    final |     +0.0% |       0 |       8 |             3 |         0

Eight buffers on three nets.

M6 capacity over the partitions
-------------------------------

The first pass's link try overflowed because the global router counts
about half of M6 over the partitions. Global routing was started in
scratch sessions on the placed database with one thing taken away each
time, and its resource table read (GRT-0053, M6 is horizontal, 0.064 um
pitch; its layer adjustment is 0)::

    as placed                       M6 1,072,973
    M6 supply straps removed        M6 1,148,712
    staging SRAMs removed           M6 1,072,973
    partitions removed              M6 1,626,773
    all macros removed              M6 1,626,773

The partitions alone take 553,800 of M6's resources, about half of M6
over their 38,700 um², although their abstracts carry no M6 shape: their
obstructions and pins end at M5. The M6 supply straps take 75,700 (34
straps). So the loss comes from how the global router treats a hardened
block, not from the top's grid. A try that deleted the partitions' M5
obstruction boxes from the loaded masters left every layer's resources as
they were, M5 included, so the deletion did not take hold and shows
nothing. The rule behind the loss was not found, and the router's source
was not read. Until it is, the link's crossings over the partitions see half the
M6 tracks in global routing, while the detailed router sees them all.

Placement, tree and global route
--------------------------------

=====================================  ===================  ===================
Figure                                 First pass           Second pass
=====================================  ===================  ===================
Die                                    356.40 x 178.20 um   356.40 x 178.20 um
Setup after placement (SS, estimate)   see its record       +2.1 ps
Tree, repaired: setup SS / hold FF     +0.4 / +4.4 ps       -9.8 / +9.1 ps
clk_core insertion after repair (SS)   see its record       514.1 to 561.5 ps
Global route overflow                  161                  238 (limit 300)
Global route, before repair (SS)       -383.7 ps            -541.3 ps
Global route, repaired (SS)            -324.5 ps            -392.1 ps
Global route, repaired, hold (FF)      see its record       -9.3 ps
Global route stage                     about 1 h            1 h 54 min
=====================================  ===================  ===================

Setup repair at global route spent about 80 minutes on 902 failing
endpoints, all on the link's first-stage flops, and held the worst at
-392.1 ps while it lowered TNS from -65.0 to -26.2 ns. Timed with
placement parasitics instead, the same database reads -52.8 ps on the
worst link path (link_w_in[135] to u_link/eastward[135]) and the fast
corner meets setup: the global routes of the link's nets take detours
that placement does not predict, which matches the router's halved M6
capacity over the partitions above.

Detailed route, ECO and final stage
-----------------------------------

Thirteen threads, stopping after iteration 9 (``flow/zgemm_tile/route.mk``
of commit ``19eb5a6``). The stage took 1 h 44 min with a peak of 25.8 GB.

========== ========== ================  ==========================
Iteration  Violations Elapsed           First pass (violations)
========== ========== ================  ==========================
0          21,858     14 min 58 s       21,815
1          6,908      19 min 36 s       7,146
2          6,113      8 min 31 s        6,143
3          3,030      11 min 9 s        3,136
4          2,687      7 min 53 s        2,748
5          2,522      7 min 0 s         2,419
6          2,336      6 min 57 s        2,261
7          2,236      8 min 47 s        2,232
8          2,199      9 min 8 s         2,149
9          2,019      7 min 39 s        1,983
========== ========== ================  ==========================

::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short               71      2     19      0     35      2     32      6    627      2      2
    eolKeepOut          72      0     69      0    112      0    130      0    306      0     12
    route: 2019 router violations

1,961 of the 2,019 violations lie between x = 140 and 180 um and y = 120
and 178 um (count by 20 um squares from ``reports/5_route_drc.rpt``), the
centre region between the staging SRAMs, as on the first pass; 1,020 are
on M6. The router's counts follow the first pass's within 5% at every
iteration, so the margins and the clock-gate repair changed nothing there.

The ECO's swap round changed 914 cells; with router violations left it
runs no buffering round (448 slew misses, hold -17.3 ps). The final stage
reads::

    final: clk_core at slow, insertion mean 533.3 ps, 489.5 to 623.3 ps, skew 133.8 ps over 6613 registers
    final: slow setup WNS -305.7 ps, TNS -13413.0 ps
    final: slow hold WNS -17.3 ps, TNS -56.5 ps
    final: fast setup WNS -192.4 ps, TNS -455.6 ps
    final: fast hold WNS -9.8 ps, TNS -123.3 ps

The tree that repair left at 514.1 to 561.5 ps spreads to 489.5 to 623.3
ps once routed, as on the first pass (492.3 to 614.7 ps).

Flat timing
-----------

``scripts/check_flat_timing.tcl --jobs 4`` on the sign-off netlists and
SPEF of all three levels (engine and combiner of the clean rebuild, the
top of this pass), both modes, SS and FF, one corner a session. With the
path divider left as it is, every loaded driver is annotated (``FIGURE
unannotated 0``, ``partially_unannotated 0``, 422 drivers without a load
left out), where the first run on final views failed on 4,763,390 names
that it could not find. Worst slacks (ps)::

    mode   corner    setup     hold  engine-comb setup   engine-comb hold
    func   SS       -300.7    -21.1              558.0               -1.2
    shift  SS        418.7    -21.1             9621.0               -1.2
    func   FF       -184.6    -17.9              730.6                3.8
    shift  FF        696.8    -17.9             9793.6                3.8

The check fails on 15 problems, all of them slack:

- setup -300.7 ps at SS and -184.6 ps at FF on the link's port paths
  (link_w_in[173] to u_link/eastward[173]);
- setup -226.9 ps into u_engine0 and -239.0 ps into u_engine1, from the
  slicers' last stage (``chain``) to the engines' plane-write registers
  (wr_b_re_q, wr_a_re_q), and -3.2 ps into u_engine3 (rd_valid);
- hold -21.1 ps at SS on a scan input (scan_in[20] to an SI pin) and
  -17.9 ps at FF on an operand port path (op_data[25]);
- hold -1.2 ps from u_engine3's term_s2[6] to the combiner's
  term_s2[63], a path between two partitions that neither level sees
  alone.

Whether the top's own timing against the engines' views reads the paths
into the engines as failing too was not checked. The full paths are in
``build/checks2/flat_timing/final/*/paths.rpt`` of the run.

Whole sign-off run
------------------

``signoff run signoff/zgemm_tile.toml -j 10`` (signoff 1.6d) on the
second pass. When this record was written, every check but drc had a
result; drc had checked 129 of the die's 648 windows. The run is not
recorded in runs/signoff.csv, which keeps the first pass's tile row.
Passed: lock, placement, size, grid, design, structure, equiv,
parasitics, corners, crossings, bench, coverage, gatesim, macros, rtl,
power, mutants, exceptions, constrained, sdc. Open, with the command's
own lines (first item of each)::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 411 pins over; worst u_link/westward[288]$_DFF_P_/D 0.8747 ns (at most 0.32)
    OPEN  slack        33 of 42 items passed
            fail setup/func/SS: -0.30589 ns (at least 0), link_w_in[173] to u_link/eastward[173]$_DFF_P_/D; 345 of 15849 endpoints miss
            fail hold/func/SS: -0.017593 ns (at least 0), scan_in[20] to u_operand_stream/u_input/entry0_data[84]$_DFF_P_/SI; 5 of 15861 endpoints miss
            fail hold/func/FF: -0.010981 ns (at least 0), op_data[25] to u_operand_stream/u_input/entry1_data[25]$_DFF_P_/D; 51 of 15861 endpoints miss
    OPEN  routing      4 of 37 items passed
            fail rules/Lef58CutSpacingTable/V5: 120 ...
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.5013 % (at most 1.8), 17.5 mV at u_engine2 (296.43, 132.977)
            fail drop/VSS: 2.7801 % (at most 1.8), 19.5 mV at wire17626 (171.612, 112.32)
    OPEN  lvs          6 of 7 items passed
            fail shorts: 87 shorts
    OPEN  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk_core: 0.089905 ns (at most 0.04685); 357 of 2886 port registers over
            fail slew/func/TT: 107.34 ps (at most 60), u_operand_stream/u_input/entry0_data[128]$_DFF_P_/CLK; 40 of 6702 pins over

The slew misses fell from 697 to 411 pins: the clock-gate test enables
no longer appear, and the worst pins are link first-stage inputs. Setup
is 20 ps worse than on the first pass and hold 14 ps worse, both on port
paths. The VDD drop rose from 2.11% to 2.50%, now worst at engine 2.

Own checks
----------

- ``scripts/check_scan.tcl``: ``SCAN PASS``, 35 chains shift in the three
  levels' final netlists (27 in the tile).
- ``scripts/check_flat_timing.tcl``: fails on 15 slack problems (above).
- ``scripts/check_targets.tcl --stage final --only utilization,channels,slvt``:
  ``TARGETS PASS`` (engine 54.9%, combiner 47.7%; channels 11.84 to 11.92
  um; SLVT 1.9%, 1.1% and 6.8%). Its IR-drop part needs the tile's finished
  run and was not run; by the whole runs' figures the shares add to 3.47%
  (engine and tile) and 2.97% (combiner and tile) against 2.5%.
