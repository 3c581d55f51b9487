Tile slew stage
===============

The closure ECO's layout misses the 320 ps slew limit on 76 pins at SS,
all on link crossings and on the scan connections between link flops
(runs record make_signoff_clean). The slew stage (flow/eco_slew.tcl, runs
record slew_stage_trial) sizes the driver of every net that misses and
routes the nets of the changed cells alone. It ran outside make on the ECO
database of the clean ``make signoff`` of commit 951c10b, copied to a
development build, on 12 threads, with the tile's settings in
flow/zgemm_tile/slew.mk. The first round ran with the scripts of commit
5140f09 and the second with those of commit fc2c544. The second round's
first attempt had overwritten the first round's edit list, so the list was
rebuilt from the first round's log for the attempt that counts. The final stage and the GDS
followed outside make as well, and the layout had a whole sign-off run
(``signoff run signoff/zgemm_tile.toml -j 12``, not recorded in
runs/signoff.csv).

First round
-----------

The timing session found 96 pins within 1% of the limit in the flow's
count (every corner). Five sizing steps changed 51 drivers: 34 link first
stages from SDFHx1 to SDFHx2, ten repeaters from BUFx8 to BUFx10 up to
BUFx16f, most of them SLVT, and four ECO BUFx4 buffers to BUFx8 or BUFx10.
On the old wires 11 pins still missed, the long crossings whose delay is in
the wire.

The first route stopped two minutes in on a pin that it could not reach::

    [ERROR DRT-1231] Pin u_operand_stream/u_col_slicer/lanes\[2\].halves\[0\].chain\[16\]$_DFF_P_/SE does not have access point

An earlier version of the routing procedure routed again in the same
session, and the route then ended clean, but 38,039 nets had lost their
wires: the router had taken the wires off every net before it stopped,
and only the changed nets had guides left. The procedure's check for nets
without wires caught it. The stage now starts the route again from the
routed database with that pin's net rerouted too (FLW-0183, commit
5140f09), and the second attempt ended clean::

    eco: 265 nets routed, 0 router violations
    eco_slew: 0 open nets, 38 slew and 0 capacitance misses, setup 6.7 ps, hold 10.6 ps (96 misses before)

The stage took 1,449 s with a peak of 33.0 GB, since the router loads the
whole tile for a few hundred nets.

Sign-off of the first round's layout::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 26 pins over; worst link_west_12_repeater_2/A 0.3966 ns (at most 0.32), link_east_18_repeater_2/A 0.3734 ns (at most 0.32)
            fail slew/func/TT: 6 pins over; worst link_west_12_repeater_2/A 0.3806 ns (at most 0.32), link_east_19_repeater_2/A 0.364 ns (at most 0.32)
            fail slew/func/FF: 6 pins over; worst link_west_12_repeater_2/A 0.373 ns (at most 0.32), link_east_11_repeater_2/A 0.3616 ns (at most 0.32)
    SIGNOFF OPEN zgemm_tile (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

The new worst pin lies on a crossing that met the limit before. Its
BUFx8 repeater at x = 255.2 um drives the next one at x = 96.1 um along the
south edge, 159 um under the combiner, and its net was rerouted because its
wires ran under a resized cell. A second round, which starts from the
first round's database, takes such nets.

Second round
------------

The first version of the second round read the first round's database
for its route as well, and ended with 73 nets without wires
(``[ERROR FLW-0182] 73 nets have no wires, first net184``). A round's
output keeps guides only on the nets that it routed (38,038 of 38,303
nets had none), and the router cannot put back a neighbour that it rips
up without its guides. The routing session of every round now applies the
edits of all rounds so far to the ECO's database, which keeps every
guide, and only the timing session reads the round before.

The second round found 38 pins in the flow's count and changed 21 more
drivers (14 link first stages to SDFHx2, six repeaters and ECO buffers to
BUFx8 up to BUFx16f). With the first round's 51 that made 69 cells, since
three were changed again, and 343 nets to route, 100 of them under
resized cells. The router stopped on the same pin without access point
once, and the second attempt ended clean::

    eco: 344 nets routed, 0 router violations
    eco_slew: 0 open nets, 13 slew and 0 capacitance misses, setup 6.7 ps, hold 10.6 ps (38 misses before)

The round took 1,515 s with a peak of 33.8 GB.

Figures
-------

Whole sign-off runs of the three layouts (``signoff run
signoff/zgemm_tile.toml -j 12``). The two rounds' runs read the
development build, so the record check compared them with the clean run's
recorded figures, and both passed it.

================================  ================  ================  ================
figure                            ECO (clean run)   first round       second round
================================  ================  ================  ================
slew misses at SS / TT / FF       76 / 13 / 11      26 / 6 / 6        13 / 3 / 3
worst slew at SS                  0.455 ns          0.397 ns          0.408 ns
flow's count before sign-off      96                38                13
cells changed by the stage        --                51                69
nets rerouted                     --                265               344
setup at SS                       +7.0 ps           +6.7 ps           +6.7 ps
hold at FF                        +10.8 ps          +10.6 ps          +10.6 ps
port skew                         39.7 ps           39.9 ps           39.9 ps
static drop VDD                   1.07%             1.07%             1.07%
power at TT                       129.2 mW          129.2 mW          129.2 mW
checks passed                     29, electrical    29, electrical    29, electrical
                                  open              open              open
================================  ================  ================  ================

The second round's misses at SS::

    link_east_25_repeater_1/A               0.320000    0.407691   -0.087691 (VIOLATED)
    link_west_297_repeater_1/A              0.320000    0.404556   -0.084556 (VIOLATED)
    u_link/eastward[24]$_DFF_P_/SI          0.320000    0.395299   -0.075299 (VIOLATED)
    u_link/eastward[25]$_DFF_P_/QN          0.320000    0.395190   -0.075190 (VIOLATED)
    u_link/eastward_n[298]$_DFF_P_/SI       0.320000    0.374247   -0.054247 (VIOLATED)
    u_link/westward[297]$_DFF_P_/QN         0.320000    0.374210   -0.054210 (VIOLATED)
    link_east_17_repeater_2/A               0.320000    0.368554   -0.048554 (VIOLATED)
    link_east_11_repeater_2/A               0.320000    0.348435   -0.028435 (VIOLATED)
    ...

Two causes remain. Six pins sit on the nets of two link first stages
(eastward[25] and westward[297]), whose own QN output misses, so the flop
drives its 92 um to the first repeater and its scan neighbour too slowly.
The flow's extraction read them below the 1% guard, so the round did not
size them further. The other pins are the inputs of repeaters at the far
end of a crossing whose driver is already BUFx16f, where the delay is in
the wire. The next step is a buffer at free rows along those crossings, and
a guard for the flow's count that covers sign-off's extraction.

Not run
-------

The stage has not run through make, and ``make signoff`` has not run at a
commit that holds it. The layouts of both rounds come from a development
build, so their sign-off runs are not recorded in runs/signoff.csv and the
README's signed-off figures stay those of the clean run.
