Fourth register file mend run
=============================

``make -j4 signoff`` on a new machine, with an empty build folder
(/var/cache/zgemm/runG) and an empty HOME, in a clone in the folder of the
earlier runs. It started at 13:21 from commit ``d14d1ac``, whose RTL is
that of the third register file mend (commit ``9e0fbcf``). Every level was
built again from synthesis, since the machine's earlier builds were gone.
The tile's stages were changed three times during the run, each time from
what a look at the tile's databases found, and each time the run started
again from the changed stage with every earlier stage reused.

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

Not run
-------

The tile's sign-off, revision B's tile ECO and its sign-off, the own
checks that read the final tile (scan, flat timing, targets), the
hand-off views and the record figures had not run when this record was
written, so neither tile has a verdict at this point.
