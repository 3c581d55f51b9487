Fourth register file mend run
=============================

``make -j4 signoff`` on a new machine, with an empty build folder
(/var/cache/zgemm/runG) and an empty HOME, in a clone in the folder of the
earlier runs. It started at 13:21 from commit ``d14d1ac``, whose RTL is
that of the third register file mend (commit ``9e0fbcf``). Every level was
built again from synthesis, since the machine's earlier builds were gone.
The tile's stages were changed five times during the run, each time from
what a look at the tile's databases or its sign-off found, and each time
the run started again from the changed stage with every earlier stage
reused.

Partitions
----------

The partitions were built to GDS with their views in 40 minutes, the
engine and the combiner side by side at 7 threads each, and revision B's
combiner by its ECO after them. Their sign-off runs went beside the
tile's flow, and again after the second start:

=============================  ==========================================
Configuration                  Verdict
=============================  ==========================================
``zgemm_engine``               SIGNOFF PASS, 28 checks, setup +3.7 ps, hold +3.1 ps
``zgemm_combiner``             SIGNOFF PASS, 28 checks, setup +3.0 ps, hold +4.4 ps
``zgemm_combiner_revb``        SIGNOFF PASS, 30 checks, setup +2.7 ps, hold +4.3 ps
=============================  ==========================================

These equal the third register file mend run's figures. No later commit
of this run changes a partition's stage inputs.

First start: the clock gates' test enables
------------------------------------------

The tile's placement, clock tree and global route repeated the third
register file mend run's figures (global route: no overflow, setup
+1.0 ps at SS, hold +15.0 ps at FF). A look at the global route's
database by the flow's global-route estimate, while the detailed route
ran, found the cause of the scan enable slew misses that the third run's
split stage had left alone. The clock tree stage copies the clock gates of
the operand stream (up to 32 copies of one gate) and hangs every copy's SE
pin on the net of its original gate's test enable. That net's driver, a
BUFx16f, stands beside the original gate, and the copies lie up to 60 um
away, so the copies' SE pins read up to 350 ps at SS against the 320 ps
limit. The clock tree stage's repair of these nets ran at the placement's
estimate, which found two of them over its 25% margin, and every later
repair skips them while scan_en holds its case value.

Commit ``df327a4`` repeats that repair in the tile's clock tree stage at
the global route's estimate. The make was stopped in the detailed route
and started again at 14:34 from the clock tree stage.

Second start: tile to the closure ECO
-------------------------------------

Stage times at 12 threads::

    4_cts.odb: 599.39 s, 2288328 kB peak
    5_global_route.odb: 416.72 s, 2015220 kB peak
    5_route.odb: 2514.44 s, 29722192 kB peak
    5_eco.odb: 2346.14 s, 31537756 kB peak

The clock tree stage's own lines::

    test enables at global route: worst slew 350.4 ps at u_operand_stream/u_convert0/u_distance_gate/u_icg/SE, of 501 SE pins
    cts: 16 test-enable nets repaired, 34889 other nets held
    test enables repaired at global route: worst slew 256.8 ps at u_operand_stream/u_convert0/u_align_gate/u_icg_copy_19/SE, of 501 SE pins
    test enables repaired: slow setup WNS 2.6 ps, TNS 0.0 ps
    test enables repaired: fast hold WNS 14.9 ps, TNS 0.0 ps

Global route had no overflow, with setup 0.0 ps at SS and hold +15.0 ps
at FF after repair, and the detailed route ended with 0 violations. The
closure ECO::

    routed: slow setup WNS -23.5 ps, TNS -220.8 ps
    swapped: slow setup WNS -14.7 ps, TNS -107.7 ps
    eco: clk_core round 3, port registers from -37.7 to 37.5 ps of the mean, 0 later than 40.0 ps
    swapped: slow setup WNS -14.0 ps, TNS -92.0 ps
    swapped: fast hold WNS -6.6 ps, TNS -9.7 ps
    eco: 636 slew and 1 capacitance misses on 285 nets, worst hold slack -6.6 ps
    buffered: slow setup WNS -5.8 ps, TNS -15.3 ps
    buffered: fast hold WNS 1.7 ps, TNS 0.0 ps
    eco: the buffering round stands with 103 slew and 0 capacitance misses, 9 buffered nets within 5% of the slew limit (637 misses before)

A look at the closure ECO's database by the flow's extraction found 87
pins over the slew limit (the flow counts 103 within 1% of it), none of
them a clock gate's SE pin: 46 inputs of link crossing repeaters, 28 link
flop outputs and scan inputs, 12 gate inputs in the row slicer and
one result port register. The worst was 0.503 ns at
``link_east_279_repeater_2/A``.

A look at the routed database by the flow's extraction read the setup
misses before the swaps: the clock gate enables of the input buffer's two
data gates, whose 30 copies hang on one net of 42 loads from ``op_valid``
(261.6 ps of slew and a 98.7 ps setup time at the copies' ENA pins), and
an OAI22x1 driving 13.9 fF into the column slicer (168 ps of slew). No
threshold swap speeds either. Commit ``018ef33`` gives the split stage a
setup repair by its plan session's extraction, followed by a hold repair,
where the slew stage's database comes within 10 ps of a setup miss. A
trial of that repair on the routed database, with the stage's route left
out, sized 30 cells, cloned 2 gates and added 5 hold buffers, and read
setup +12.4 ps at SS and hold +3.4 ps at FF by that extraction, with the
changed nets counted without their wires. The commit was pulled into the
checkout during the closure ECO.

The slew stage then failed on its first round::

    eco_slew: 103 slew misses, setup -6.6 ps, hold 1.7 ps
    eco_slew: 63 cells changed, 9 misses left, setup -6.6 ps, hold 1.7 ps on the old wires
    eco_slew: 323 nets to reroute, 98 of them under resized cells
    eco_slew: 0 open nets, 29 slew and 0 capacitance misses, setup -7.1 ps, hold 0.3 ps (103 misses before)
    [ERROR FLW-0173] the slew round left a setup miss of -7.1187500623416256 ps

``make signoff`` went on to the own checks and the hand-off views, whose
make started the slew stage again, and was stopped there. In that make
the floorplan check of every level passed on the placed databases
(engine utilization 52.4% placed, specified 54% within 3 points; the
combiner 46.6%; the tile's 21 rules, among them the 2:1 die, the channels
of 11.86 to 11.90 um and the link pins in one bit order on both edges),
and so did the core reset decode check on the tile's netlist, the latency
check and the four-state check. The scan, flat timing and target checks
failed for want of the tile's final layout and sign-off, as they must.

Third start: slew and split stages
----------------------------------

Commit ``357e71a`` lets the slew stage keep a round whose setup miss is
no deeper than its input's by more than a picosecond, as it does for
hold, since the split stage now repairs setup, and commit ``ea7dd4a``
keeps one slew round, since the split stage takes the long link nets that
a second round would only size again. The tile's stages went on from the
slew stage by ``make -f flow/Makefile gds-zgemm_tile`` with the tile at
12 threads, at 17:48, without the partitions' sign-off runs.

The slew stage's round stood this time (1,959 s)::

    eco_slew: 0 open nets, 29 slew and 0 capacitance misses, setup -7.1 ps, hold 0.3 ps (103 misses before)

The split stage (1,832 s, 31.1 GB peak) planned repeaters on 127 nets
and no delay buffer, repaired setup and hold by its extraction, added 131
cells and routed 415 nets, whose violations fell from 4,986 after the
router's first iteration to 0::

    split: 29 slew misses, 219 pins over 95% of the limit, setup -7.1 ps, hold 0.3 ps
    split, setup repaired by its estimate: slow setup WNS 10.2 ps, TNS 0.0 ps
    split, hold repaired by its estimate: fast hold WNS 6.5 ps, TNS 0.0 ps
    split: 10 cells added or sized for setup
    split: 0 open nets, 15 slew and 0 capacitance misses, setup 9.1 ps, hold 6.7 ps (before: 29 slew misses, setup -7.1 ps, hold 0.3 ps)

So the stage's setup repair held after its route by the flow's
extraction: setup +9.1 ps at SS and hold +6.7 ps at FF. Of the 15 pins
within 1% of the slew limit, 13 lie over it, all on link crossings and
the link flops beside them; the worst is ``link_east_505_repeater_1/A``
at 395.3 ps. The final stage (78 s) and the GDS (16 s) followed, ending
at 18:57. The final clock tree read 89.4 ps of skew over the 7,159
clk_core registers at SS.

Fourth start: the tile's sign-off
---------------------------------

``make -j4 signoff`` started again at 19:37 from commit ``aaffdcb``, in
the same build on the same machine; the commits since ``ea7dd4a`` change
records and documents alone. The tile's stages were all reused (its
canonical RTL and every stage's inputs unchanged). The partitions were
signed off again beside each other, with the figures above:

=============================  ==========================================
Configuration                  Verdict
=============================  ==========================================
``zgemm_engine``               SIGNOFF PASS, 28 checks, setup +3.7 ps, hold +3.1 ps
``zgemm_combiner``             SIGNOFF PASS, 28 checks, setup +3.0 ps, hold +4.4 ps
``zgemm_combiner_revb``        SIGNOFF PASS, 30 checks, setup +2.7 ps, hold +4.3 ps
=============================  ==========================================

The tile's sign-off (28 minutes at 12 jobs) ended::

    SIGNOFF FAIL zgemm_tile (not signed off): 28 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults

with::

    fail port_skew/func/SS/clk_core: 0.050673 ns (at most 0.04685), u_write_east/out_a_im[60]$_DFF_P_/CLK at 0.5668, mean 0.5161; 2 of 2887 port registers over
    fail port_skew/func/TT/clk_core: 0.053414 ns (at most 0.04685), u_issue/u_job/u_start_req_sync/stage1$_DFF_P_/CLK at 0.4192, mean 0.3657; 2 of 2887 port registers over
    fail port_skew/func/FF/clk_core: 0.053788 ns (at most 0.04685), u_issue/u_job/u_start_req_sync/stage1$_DFF_P_/CLK at 0.3332, mean 0.2794; 1 of 2887 port registers over

and the electrical check open on slew at 13 pins at SS and 1 at TT and
FF, the pins that the split stage had named. Setup +9.0 ps at SS, hold
+6.7 ps at FF, and every other check passed. The make was stopped in
revision B's tile ECO.

A look at the final database by the flow's extraction read the same two
registers at the same offsets: both are the first registers of scan
chains (``scan_in[17]`` and ``scan_in[23]``), which the closure ECO's
balance leaves out with every scan port, and both hang on leaf buffers at
the end of long clock wires (``clkbuf_leaf_370_clk_core_regs``, 90 um
from its driver, 87 ps at FF; ``clkbuf_leaf_222_clk_core_regs`` under
``clock_far_buffer_36``). Swapping each leaf buffer to SLVT in that look
took the first to +11.6/+37.1 ps (SS/FF) and the second to +38.4/+39.0
ps. Commit ``5676382`` adds the port skew stage after the split stage: it
runs the closure ECO's balance again with the scan chains' first and
last registers added, to a 44 ps target, and fails where an arrival stays
beyond it or a setup or hold miss is new. It swapped those two leaf
buffers (108 s), leaving the port registers from -35.8 to +43.1 ps of the
mean and setup +9.1 ps, hold +6.7 ps unchanged. Run with a 5 ps target on
the same database, it failed as it must (FLW-0197, 3,223 arrivals
beyond the target).

Fifth start: port skew stage and the tile's second sign-off
-----------------------------------------------------------

The stage, the final stage (95 s) and the GDS ran from commit
``5676382`` by the make signoff recipe's commands for the tile alone
(the partitions' sign-off runs of the fourth start stood), and the
tile's sign-off (28 minutes) ended::

    SIGNOFF OPEN zgemm_tile (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

The clocks check passed (port skew 43.1 ps against 46.85, clock slew
33.8 ps at TT), setup +9.1 ps at SS, hold +6.7 ps at FF, drop 1.11% VDD
and 0.93% VSS at the bump sites, power 129.7 mW, mutants 30 of 30 and 15
of 20, coverage 99.4% and 99.1%, drc clean on the windows drawn, and the
record check passed. The electrical check was open on the 13 slew pins
alone, now named in signoff/pending.

Sixth start: split rounds 2 and 3
---------------------------------

A look at the slew stage's database by the split stage's extraction
(``5_split_input.spef``) read the 13 pins under 95% of the limit: at most
303.6 ps, and ``link_east_505_repeater_1/A`` at 271.9 ps, which the first
split round's route took to 395.3 ps. So the first round's plan had not
taken them. Four of the nets run from an SDFHx1 link flop 93 to 102 um to
the first crossing repeater, beside a neighbour's scan input; the fifth is
a crossing segment of 162 um driven by a BUFx8.

Commit ``3ebc1b8`` runs the split stage again as rounds 2 and 3, each on
the round before's database in a folder of its own, without a setup
repair unless setup comes to a miss, and with cell names of its own. The
first round's stamp was renewed by hand after its script gained the name
prefix, whose default keeps the first round's names, so the first round
did not run again. Round 2 (about 24 minutes)::

    split: 15 slew misses, 48 pins over 95% of the limit, setup 9.1 ps, hold 6.7 ps
    split: 16 nets to split
    split: 52 nets to reroute, 20 of them under new cells
    split: 0 open nets, 3 slew and 0 capacitance misses, setup 8.6 ps, hold 6.3 ps (before: 15 slew misses, setup 9.1 ps, hold 6.7 ps)

Its route pushed one more link flop's net over the limit
(``link_west_135_repeater_1/A`` at 337.5 ps, with the flop's output and its
neighbour's scan input at 333.4 ps). Round 3 (about 25 minutes)::

    split: 3 slew misses, 21 pins over 95% of the limit, setup 8.6 ps, hold 6.3 ps
    split: 3 nets to split
    split: 11 nets to reroute, 5 of them under new cells
    split: 0 open nets, 1 slew and 0 capacitance misses, setup 8.6 ps, hold 6.3 ps (before: 3 slew misses, setup 8.6 ps, hold 6.3 ps)
    split: slew miss link_east_507_repeater_1/A 320.4 ps (limit 320.0 ps)

That pin's driver, ``u_link/eastward[507]``, is an SDFHx1 already at
SLVT. A look that swapped it to SDFHx2 at SLVT read 220.2 ps at the pin;
SLVT or LVT twins of the repeater or of the neighbour's scan flop raised
it. A larger flop changes the cell's outline and needs a route, which
this run did not take. The port skew stage on round 3's database swapped
four leaf buffers (those of the first run, and two above the result port
registers, which round 3's database read at 44.0 to 44.1 ps at SS)::

    eco_port_skew: port registers from -35.5 to 52.4 ps of the mean, 10 beyond 44.0 ps
    eco_port_skew: 4 clock cells swapped, port registers from -35.4 to 42.8 ps of the mean, 0 beyond 44.0 ps, setup 8.6 ps, hold 6.2 ps (before: setup 8.6 ps, hold 6.3 ps)

The final stage (95 s) read setup +8.7 ps at SS and hold +6.2 ps at FF,
and the GDS followed. The tile's sign-off (28 minutes at 12 jobs)
ended::

    SIGNOFF OPEN zgemm_tile (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults
    fail slew/func/SS: 1 pins over; worst link_east_507_repeater_1/A 0.3204 ns (at most 0.32)
    fail slew/shift/SS: 1 pins over; worst link_east_507_repeater_1/A 0.3204 ns (at most 0.32)

Its figures: setup +8.4 ps at SS; hold +6.2 ps at FF, +17.7 ps at TT
and +29.6 ps at SS; port skew 42.8 ps at SS, 40.5 ps at TT and 39.6 ps
at FF (at most 46.85); clock slew 33.8 ps at TT; drop 1.11% VDD and
0.93% VSS at the bump sites; power 129.7 mW; wire length 809,687 um;
36,646 placed cells; mutants 30 of 30 and 15 of 20 control mutants;
coverage 99.41% of lines and 99.07% of branches; drc clean on the 130
windows drawn. The record check passed against the figures of
runs/signoff.csv. signoff/pending now names the slow-corner slew items
(``slew/*/SS``) with this pin, and the slew items at TT and FF pass.

Revision B and the checks
-------------------------

Revision B's tile ECO on that layout (1,527 s, 30.5 GB peak) added 12
cells, moved and removed none, and routed 51 nets with 0 router
violations; its report read setup +8.9 ps at SS and hold +6.1 ps at FF.
Its sign-off (about 37 minutes) ended::

    SIGNOFF FAIL zgemm_tile_revb (not signed off): 29 passed; failed: record; open: electrical; not applicable: antenna, rebuilt, faults
    fail wire_length_um: 8.1018e+05, recorded as 7.9424e+05 (within 1.59e+04)

The recorded wire length was release 1.0's. Every other check passed:
frozen (0 changes to the outline, pins, pin order, clock tree and
placement), setup +8.6 ps at SS, hold +6.1 ps at FF, port skew 42.8 ps,
the drop as in revision A, coverage 99.42% of lines and 99.09% of
branches, mutants 30 of 30 and 15 of 20, and the electrical check was
open on revision A's slew pin alone. ``signoff run --only
routing,record --record`` renewed the figure (810,183 um, commit
``a20fda0``), and the whole run was repeated in a folder of its own
(/var/cache/zgemm/signoff_revb2), beside the own checks (48 minutes at 8 jobs), which ended::

    SIGNOFF OPEN zgemm_tile_revb (not signed off): 30 passed; open: electrical; not applicable: antenna, rebuilt, faults

with the same figures and the record check passing. The make signoff
recipe's summary still counts the first run's exit status, so the
continuation's commands ended with a failure.

The make signoff recipe's own checks on revision A then passed: the
core reset decode on the tile's netlist, the floorplan check of every
level (engine utilization 52.4% placed), scan shift of all 35 chains
(27 at the top, 1,624 shift cycles), flat timing::

    mode   corner    setup     hold  engine-comb setup   engine-comb hold
    func   SS          3.0     11.7              564.9               11.7
    shift  SS        443.0     11.7             9627.9               11.7
    func   FF        197.3      3.1              737.7                8.6
    shift  FF        685.2      3.1             9800.7                8.6

the targets (utilization 54.9% and 47.9% routed, channels 11.86 to
11.90 um, SLVT 1.9%, 1.8% and 2.3%, drop shares 1.80% and 1.25%), latency
(15 cycles at most, limit 16) and four-state. On revision B's layouts, ``make own-checks-revb``
passed: scan shift of all 35 chains, flat timing (func: setup +2.1 ps and
hold +11.4 ps at SS, hold +3.1 ps at FF) and the targets (SLVT 2.3% at
the tile, drop shares 1.80% and 1.25%).

The hand-off views of every level of both revisions were then written to
build/handoff (10 files a level), ending at 01:10.
