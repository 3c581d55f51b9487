Accumulate loop timing on the routed combiner
=============================================

The combiner's one-cycle loop was timed on the routed databases of both
revisions with ``scripts/report_loop.tcl``, which finds the 288
running-sum registers (u_accumulate/real_sum, real_carry, imag_sum and
imag_carry, 72 bits each), reports the worst paths into, around and out of
them, and lists each cell and net on those paths. The databases were read
with their own extraction (6_final.spef) at both corners and the
functional constraints, with 2 threads.

Revision A is the layout in build/flow/zgemm_combiner, whose sign-off
figures stand in runs/signoff.csv. Revision B is the database that its
final stage wrote in build/revb/flow/zgemm_combiner after the guard ECO::

    zgemm_combiner revision B /work/main/build/revb/flow/zgemm_combiner/6_final.odb: 71.96 s, 1353036 kB peak

Commands::

    make -f flow/level.mk LEVEL=zgemm_combiner script SCRIPT=scripts/report_loop.tcl NUM_CORES=2
    make -f flow/level.mk LEVEL=zgemm_combiner script SCRIPT=scripts/report_loop.tcl NUM_CORES=2 \
        BUILD_DIR=/work/main/build/revb/flow/zgemm_combiner

Revision A
----------

::

    loop: 288 running-sum registers, 288 D and 288 SI pins
    loop: die 147.2 x 93.4 um
    loop: running sum registers, 144 cells in x 18.6 to 84.3 um, y 42.7 to 62.1 um
    loop: carry registers, 144 cells in x 19.0 to 84.3 um, y 42.7 to 61.6 um
    loop: loop compressors, 860 cells in x 17.5 to 83.6 um, y 42.4 to 63.2 um
    loop: term registers, 288 cells in x 16.5 to 87.4 um, y 44.8 to 65.6 um
    loop: pass registers, 144 cells in x 36.8 to 78.7 um, y 37.8 to 42.4 um
    loop: slow setup into the running sum: slack 303.5 ps, u_align/align_first$_DFF_P_/QN to u_accumulate/real_carry[52]$_DFF_P_/D
    loop: slow setup: SDFHx1_ASAP7_75t_R     u_align/align_first$_DFF_P_            launch, wire   0.6 ps over 1.6 um, fanout 2
    loop: slow setup: INVx13_ASAP7_75t_R     u_align/_579_                          cell  38.5 ps, wire  54.6 ps over 109.6 um, fanout 36
    loop: slow setup: BUFx5_ASAP7_75t_L      u_accumulate/place3646                 cell  90.6 ps, wire  36.8 ps over 57.0 um, fanout 46
    loop: slow setup: NOR2x1_ASAP7_75t_R     u_accumulate/_4058_                    cell  66.3 ps, wire   0.2 ps over 0.8 um, fanout 2
    loop: slow setup: XNOR2x1_ASAP7_75t_L    u_accumulate/u_real_loop/_385_         cell  38.0 ps, wire   0.1 ps over 0.2 um, fanout 1
    loop: slow setup: XNOR2x1_ASAP7_75t_L    u_accumulate/u_real_loop/_386_         cell  39.4 ps, wire   2.5 ps over 14.9 um, fanout 2
    loop: slow setup: MAJx2_ASAP7_75t_L      u_accumulate/u_real_loop/_659_         cell  41.0 ps, wire   1.0 ps over 12.2 um, fanout 1
    loop: slow setup: 313.9 ps in cells after the launch, 95.8 ps in wires, 196.2 um of routed net
    loop: slow setup from the running sum back into it: slack 514.0 ps, u_accumulate/real_sum[51]$_DFF_P_/QN to u_accumulate/real_carry[52]$_DFF_P_/D
    loop: slow setup: 208.1 ps in cells after the launch, 9.4 ps in wires, 51.6 um of routed net
    loop: slow setup out of the running sum: slack 57.6 ps, u_accumulate/imag_sum[57]$_DFF_P_/QN to u_merge/merge_scale[2]$_DFF_P_/D
    loop: slow setup: 648.3 ps in cells after the launch, 23.9 ps in wires, 168.2 um of routed net
    loop: slow setup to the loop's clock gate: slack 532.4 ps, u_align/align_valid$_SDFF_PN0_/QN to u_accumulate/u_loop_gate/u_icg/ENA
    loop: fast hold into the running sum: slack 10.6 ps, u_align/imag_a[56]$_DFF_P_/QN to u_accumulate/imag_carry[19]$_DFF_P_/SI
    loop: fast hold into the running sum's D pins: slack 11.2 ps, u_align/imag_b[24]$_DFF_P_/QN to u_accumulate/imag_carry[25]$_DFF_P_/D
    loop: fast hold from the running sum back into it: slack 12.1 ps, u_accumulate/real_carry[1]$_DFF_P_/QN to u_accumulate/real_carry[0]$_DFF_P_/SI
    loop: slow setup of the level: slack 3.1 ps, e0_term_s2[18] to term_s2[18]$_DFF_P_/D
    loop: fast hold of the level: slack 4.4 ps, term_s3[39]$_DFF_P_/QN to u_merge/first_pass$_DFF_P_/SI

The worst setup path into the loop is the clear, not the adder. The
align_first register drives an INVx13 with 36 loads on 109.6 um of net,
and a buffer that placement added drives 46 more on 57.0 um, so that the
clear reaches the 288 select gates spread over the 66 x 20 um band of the
loop. The report of that path ends::

    2    7.7  103.4  135.8  440.7 v u_align/align_first$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   36   47.8   86.3   38.5  479.8 ^ u_align/_579_/Y (INVx13_ASAP7_75t_R)
              185.6   54.6  534.4 ^ u_accumulate/place3646/A (BUFx5_ASAP7_75t_L)
   46   53.3  151.1   90.6  625.0 ^ u_accumulate/place3646/Y (BUFx5_ASAP7_75t_L)
              181.2   36.8  661.8 ^ u_accumulate/_4058_/B (NOR2x1_ASAP7_75t_R)
    1    2.6   24.7   41.0  849.3 ^ u_accumulate/u_real_loop/_659_/Y (MAJx2_ASAP7_75t_L)
                            850.3   data arrival time
                     -28.0 1169.2   clock uncertainty
                      18.8 1188.0   clock reconvergence pessimism
                     -34.1 1153.9   library setup time
                            303.5   slack (MET)

The feedback itself, from a running-sum register through its select gate
and the two full-adder rows back to a carry register, takes 208.1 ps in
cells and 9.4 ps in wires. The tightest path that leaves the loop
registers is the zero test of the pass sum, an OR tree of seven levels
into the merge rule registers. The level's own worst paths lie elsewhere,
at a term input port for setup and on a scan hop for hold.

Revision B
----------

Every loop figure of revision B is within 0.2 ps of revision A's, and the
same registers start and end each path.

==========================================  ==========  ==========
Path                                        Revision A  Revision B
==========================================  ==========  ==========
Setup into the running sum (SS)             +303.5 ps   +303.5 ps
Setup around the loop (SS)                  +514.0 ps   +514.1 ps
Setup out of the running sum (SS)           +57.6 ps    +57.5 ps
Setup at the loop's clock gate (SS)         +532.4 ps   +532.2 ps
Hold into the running sum (FF)              +10.6 ps    +10.6 ps
Hold into the D pins (FF)                   +11.2 ps    +11.2 ps
Hold around the loop (FF)                   +12.1 ps    +11.9 ps
Setup of the level (SS)                     +3.1 ps     +2.9 ps
Hold of the level (FF)                      +4.4 ps     +4.3 ps
==========================================  ==========  ==========

The placement boxes of the loop's registers and compressors are the same
in both revisions to 0.1 um.

Bad inputs
----------

The script was run once on each of two inputs that it must reject, and
both ended make with an error.

=================================================  ====================================================================================
Input                                              Result
=================================================  ====================================================================================
The engine's routed database (LEVEL=zgemm_engine)  ``[ERROR FLW-0150] loop: no running-sum register in .../zgemm_engine/6_final.odb``
An empty constraints file as SDC_FILE, no clock    ``[ERROR FLW-0152] loop: no max path into the running sum``
=================================================  ====================================================================================

Not checked
-----------

The check for an unconstrained worst path (FLW-0153) was not seen to fail,
because no input was found that gives one while the clock exists. The
typical corner, shift mode and flat timing of the tile were not run by
this script. The figures come from the flow's own timing and extraction,
not from the sign-off command. The guard's own paths in revision B are not
part of this script. Revision B was measured on its final database only,
and no sign-off run of revision B is part of this record.
