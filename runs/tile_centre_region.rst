Centre region and M6 over the partitions
========================================

The first global route of the top overflowed by 134,283 tracks, nearly
all on M6 over the combiner (`tile_first_route <tile_first_route.rst>`_).
The causes below were found on copies of the clock-tree database, and
the fixes went into one new placement.

Top cells in the channels
-------------------------

The top has 5,719 um² of standard cells after its clock tree, of which
about 900 um² are link flops in the link strips. The outline of the first
pass left a centre region of 54.7 um from the combiner to the north edge,
about 5,400 um² of free rows around the staging SRAMs, so placement put
more than a third of the operand stream's cells into the channels beside
the combiner and into the strip under it.

====================================  ====================
Where (first pass, after the tree)    Operand stream cells
====================================  ====================
Centre region                         8,732
Channels beside the combiner          7,075
Rows between the engines              2,173
South strip under the combiner        1,052
====================================  ====================

Nets between the cells in the west and east channels crossed the combiner
in the M6 tracks that the link needs. The measured areas at RTL freeze
gave the outline from the partitions alone and left the top's own cells
out. The floorplan now sizes the die from a centre region as well
(CENTRE_HEIGHT, 68 um from the combiner to the north edge), which gives a
die of 356.40 x 178.20 um with the partitions of this pass. The channels
stay at 11.88 um, and the link strips widen to 21.0 um.

M6 capacity over the partitions
-------------------------------

Over the partitions M6 is the top's only horizontal layer, and the link
alone needs 6.2 of its 15.6 tracks a micron. With a quarter of the tracks
kept free, the congestion report gave a horizontal capacity of 3 to each
0.57 um routing cell over the combiner and the engines, against 8 over the
staging SRAMs, which also leave only M6. The cause of the lower figure over
the partitions was not found. Keeping no track free on M6 and M7, where no
pin needs room, raised the two figures to 4 and 9. The M6 straps of the
top's grid now stand 10.8 um apart in place of 5.4 um, as the M7 straps
above them do.

Staging SRAM gap
----------------

With the larger centre region the remaining overflow lay in one column
over the west staging SRAM, from the north edge down to the combiner. The
SRAMs' pin edges face each other across the gap between them, and the
operand input registers, the exponent unit and the slicers that write and
read both banks sat beside the SRAMs, so their nets crossed an SRAM in M6,
the only layer left there, next to the link and the plane-write buses to
E0 and E2 (whose write pins span 114 to 168 um from the south edge). The gap
between the SRAMs grows from 10 to 40 um (SRAM_GAP), so that this logic
can sit between the pin edges.

Link flops
----------

Placement leaves the link's first-stage flops anywhere between their two
neighbours, since a register that only passes data adds the same wire
length at any point of that line. After the clock tree the worst path of
the larger die ran from link_e_in[188] to its flop with 190.9 ps on one
wire and a slew of 576 ps (setup -25.1 ps). A try that put every link flop
in its link strip at the height of its port, before the first repair, was
not kept: each crossing then needed four or five repeaters, repair
inserted 6,262 buffers in 2,466 nets, and legalization failed on buffers
placed over the partitions (DPL-0036). The flops stay where placement puts
them, and the port paths are left to timing repair.

Global routes
-------------

Each row is a global route with three extra iterations on a copy of the
clock-tree database, which gives the overflow by layer in about five
minutes.

=========================================  ========  ========  ========  =========
Floorplan and settings                     M2        M4        M6        Total
=========================================  ========  ========  ========  =========
First pass (331.56 x 165.78 um)            8,257     22,217    99,305    134,283
First pass, M6 straps 10.8 um, M6 at 0.05  4,487     11,863    71,096    88,856
Centre region of 68 um, M6 at 0.05         1,021     2,294     9,473     12,866
Centre region of 68 um, M6 at 0            340       836       2,882     4,093
Same, gap of 40 um between the SRAMs       130       276       488       897
=========================================  ========  ========  ========  =========

The last row also cut the global route's run time from 2 min 51 s to
1 min 16 s for the same three iterations.

Global routing rounds
---------------------

The route stage's global route with 50 extra iterations had not ended
after 40 minutes, at about two minutes an iteration, and nothing between
the iterations shows the overflow. When overflow remains after the last
iteration, the router takes the non-default rule off one clock net and
runs all the iterations again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_core_regs
    [INFO GRT-0102] Start extra iteration 1/15

The top's tree had 13 nets with a rule, so this could take 13 more
rounds. The top's clock tree script now takes the rules off before it
saves its database, and the top's route stage runs 15 extra iterations and
hands at most 300 congested places to the detailed router
(ROUTE_CONGESTION_ITERATIONS and ROUTE_OVERFLOW_LIMIT). The detailed
router's own violations still fail the stage.

Result at global route
----------------------

The route stage ran from a fresh placement and clock tree with all the
changes above (NUM_CORES=13). The clock tree gave the top's registers 516
to 592 ps at the slow corner (mean 533.1 ps) and the partitions' registers
517.5 to 527.1 ps, with setup at -7.7 ps and hold at +5.0 ps (fast corner)
after repair. Global routing took 11 min
47 s::

    M2              641590        286872           44.71%             2 /  0 / 41
    M4              633541        270480           42.69%             2 /  0 / 47
    M6             1093619        443729           40.57%             2 /  0 / 90
    Total          5370543       1553330           28.92%             7 /  0 / 180
    global route: slow setup WNS -383.7 ps, TNS -56326.6 ps
    global route: fast hold WNS -70.3 ps, TNS -1317.9 ps
    route: global route overflow 161, limit 300

The congestion is gone, but timing is not. The worst setup paths are the
link's port paths. In a global route without extra iterations on the same
database, link_e_in[35] reached its first-stage flop westward[35] through
three buffers with 211.8 ps on the last one, and the flop took its clock
from a leaf of the tree's west half: placement had put the first stage of
the westward link at the west edge, beside its second stage, so the input
wire crossed the die within the port budget of 418 ps. Timing repair at
global route worked on 824 failing endpoints for about 45 minutes::

    final |     357 |    3698 |        7 |      3 |     4 |    +0.1% | -324.510 |   -42160.9 |   -27250.2 |    681 | u_link/westward\[227\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The detailed route that followed had not finished when this record was
written. Its violations fell from iteration to iteration::

    [INFO DRT-0199]   Number of violations = 21815.
    [INFO DRT-0199]   Number of violations = 7146.
    [INFO DRT-0199]   Number of violations = 6143.
    [INFO DRT-0199]   Number of violations = 3136.
    [INFO DRT-0199]   Number of violations = 2748.
    [INFO DRT-0199]   Number of violations = 2419.

Its first six iterations took about 50 minutes on 13 threads and up to 27
GB of memory.

A try in a scratch copy of the flow put the link flops beside their ports
again, this time with a BUFx6f repeater in each channel beside the
combiner on every crossing (2,176 repeaters), so that no stretch of a
crossing is longer than the combiner is wide (144 um). The first repair
after placement then took 35 minutes and still put one more buffer on each
of the 1,088 crossings, on the stretch over the combiner, and legalization
failed as before::

    [INFO RSZ-0038] Inserted 1088 buffers in 1088 nets.
    [ERROR DPL-0036] Detailed placement failed.

Placement estimates every signal wire at the platform's average of 32
ohm/um, while the crossings run on M6 at 12 ohm/um. That would explain why
repair found the stretch over the combiner too long, but it was not
checked. The next try is to give that repair a longer wire limit, or M6's
resistance for the crossings, and to judge it at placement.

