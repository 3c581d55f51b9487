First whole sign-off runs
=========================

The engine and the combiner were signed off whole on their first routed
layouts, and the tile on its synthesized netlist, since its layout is not
routed yet. The runs used the configurations of that time, before the
partitions' minimum input delay was accepted in their port budgets and
before the macro views without the placeholder clock energy.

========================  ============  ==============  =============
Figure                    zgemm_engine  zgemm_combiner  zgemm_tile
========================  ============  ==============  =============
Verdict                   FAIL          FAIL            FAIL
Checks passed             24            20              7
Placed cells              15,592        22,692          not placed
Utilization               57.4%         47.4%
Setup slack, worst        -5.7 ps       +5.7 ps
Hold slack, worst         +1.1 ps       -0.5 ps
Clock latency / skew      251 / 38 ps   307 / 42 ps
Power                     42.5 mW       15.5 mW
Static IR drop            0.69%         0.20%
========================  ============  ==============  =============

The engine passed drc and lvs. Both partitions passed equivalence with the
synthesized netlist, the RTL comparison, gate simulation from random
starts, crossings, the power grid and the bench through the tile.
The tile passed design, bench, coverage, mutants and size, and its gate
simulation on the synthesized netlist. Every other tile check stopped on
the missing routed database.

The items that failed:

::

    zgemm_engine    slack        setup/func/SS: -0.005735 ns, wr_b_im[16] to wr_b_im_q[16]; 8 of 2168 endpoints miss
    zgemm_engine    electrical   slew: 944 pins over; worst u_reduce_s2/g_hold_four.held[74]/SE 7.264 ns (at most 0.32)
    zgemm_engine    sdc          input_delay/func: [0.03, 0.7496] ns (min at most 0)
    zgemm_combiner  lvs, routing opens: 8 of 23354 nets open: e0_term_s3[8] (hold4257/A ... does not reach port)
    zgemm_combiner  routing      rules/Corner_Spacing/M2: 273, M3: 1867
    zgemm_combiner  drc          gds/wires: 2 wires missing from the GDS; M2.S.6: 103, M3.S.6: 679
    zgemm_combiner  slack        hold/func/FF: -0.000528 ns, descriptor_last_pass to u_merge/last_pass
    zgemm_combiner  electrical   slew: 2735 pins over; worst term_s3[15]/SE 56.89 ns (at most 0.32)
    all levels      record       runs/signoff.csv has no row

The scan enable is held by case analysis in every mode of the flow's
constraints, so repair never buffered it, and it reaches every scan flop's
SE pin unbuffered. The engine's setup misses are the port registers of the
plane writes, which a leaf buffer at the end of a long wire clocks about
40 ps after the mean clock arrival that the port budgets count from. The
combiner's opens and spacing markers come from cells added after detailed
routing without a full reroute of their nets. The sdc miss was the 30 ps
minimum input delay that the partitions now count on, which their own port
budgets accept (3.3% of the period at most), and a rerun of the engine's
sdc check then passed 20 of 20.

The engine's power holds 35.6 mW of macro power, four register files at the
specified 3 mW each plus the kit's placeholder energy of 1.345 pJ a clock
edge on both of their clock pins. The flow now gives sign-off copies of the
macro views without that energy (scripts/macro_power_views.tcl), as the
plan intends, so that the specified power is counted once.
