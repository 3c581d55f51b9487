==============================
Accumulate loop closure note
==============================

Consecutive term sets belong to the same element, so the combiner adds each
term set into the element's two running sums in the cycle in which it
arrives. The reference model writes this update as a clear-or-hold select
and a 120-bit signed three-input add (ZGEMM tile specification, sections
Accumulation and pass merge and Pipeline and latency). The combiner keeps
the same sums in carry-save form and stays cycle-exact at its ports. The
figures below come from the signed-off layouts of zgemm_combiner in both
revisions, as the ``make signoff`` of commit 4803c30 built them (runs
record make_signoff_release), and from the run record
runs/accumulate_loop.rst.


Structure
=========

The align stage forms the real and imaginary terms of the four engines,
places them at their pair weights and compresses them to two 72-bit
vectors for each part (real_a and real_b, imag_a and imag_b). The loop
holds each running sum as a pair of 72-bit registers, a sum vector and a
carry vector. One update is a 4:2 compressor, two rows of full adders that
add the two new vectors to the pair. The clear is an AND of the pair with
the inverted align_first ahead of the compressor. On the worst path below
it is a NOR2 of the register's inverted output and the clear. No carry
crosses more than one bit position in a row, so the loop is as deep at 72
bits as at 8.

The loop keeps bits 119 to 48 of the 120-bit sum. Every term is a multiple
of 2^48, the lowest pair weight, and the merge stage appends the 48 zero
bits. The terms of one pass add up to less than 2^118 in magnitude, so the
72-bit pair never wraps and gives the reference model's sum bit for bit.
The carry out of bit 71 is dropped, and the carry into bit 0 is zero.

The loop registers keep their value through the clock gate u_loop_gate
whenever no term set is valid, so the feedback has no hold multiplexer.

======================================  =====  ===========  ==============================================
register                                bits   clock        contents
======================================  =====  ===========  ==============================================
u_align/real_a, real_b, imag_a, imag_b  4x72   align_clock  the term set, two vectors for each part
u_align/align_first                     1      align_clock  first term set of an element, clears the sums
u_accumulate/real_sum, real_carry       2x72   loop_clock   real running sum in carry-save form
u_accumulate/imag_sum, imag_carry       2x72   loop_clock   imaginary running sum in carry-save form
u_accumulate/pass_real, pass_imag       2x72   pass_clock   pass sums after the carry-propagate add
======================================  =====  ===========  ==============================================

align_clock is gated by term_valid, loop_clock by align_valid and
pass_clock by sum_done. sum_done is high in the cycle after the last term
set of a pass. In that cycle the pass registers take the sum of each pair
through a 72-bit carry-propagate adder, and the merge stage's control
registers take the merge rule, which depends on whether the pass sum is
zero. The zero test reads the pair directly. With every lower bit of the
sum zero, the carry into a bit is the OR of the two operands one bit down,
and the bit is zero when that carry equals the XOR of its own operands.
The test therefore needs no carry chain, only a 144-input OR tree.


Placement
=========

The flow gives the loop no region, group or fixed location. The combiner's
floorplan (46% utilization, aspect ratio 0.63, a die of 147.2 x 93.4 um)
puts the partial-sum SRAMs in the south corners and the term inputs on the
west and east edges. Timing-driven and routability-driven global placement
at a density of 0.55 then gathers the loop into one band. The boxes below
are measured from the die's lower left corner in revision A.

========================================  =====  ==============  ==============
cells                                     count  x (um)          y (um)
========================================  =====  ==============  ==============
sum registers (real_sum, imag_sum)        144    18.6 to 84.3    42.7 to 62.1
carry registers (real_carry, imag_carry)  144    19.0 to 84.3    42.7 to 61.6
loop compressors                          860    17.5 to 83.6    42.4 to 63.2
term registers (u_align)                  288    16.5 to 87.4    44.8 to 65.6
pass registers                            144    36.8 to 78.7    37.8 to 42.4
========================================  =====  ==============  ==============

The term registers share the loop's band of about 66 x 20 um, and the pass
registers lie in a strip just south of it, toward the merge logic between
the SRAMs.


Timing of revision A
====================

Revision A's signed-off layout (build/flow/zgemm_combiner/6_final.odb of
the ``make signoff`` of commit 4803c30) was timed with its own extraction,
the functional constraints, SS for setup and FF for hold. The constraints
have no exception on the loop, so every path below is a single-cycle path
at 0.937 ns.

==========================================  ======  ==========  ==========================================================
path                                        corner  slack (ps)  start and end
==========================================  ======  ==========  ==========================================================
worst setup into the running sums           SS      +303.5      u_align/align_first to u_accumulate/real_carry[52] (D)
running sum back into itself, setup         SS      +514.0      u_accumulate/real_sum[51] to real_carry[52] (D)
worst setup out of the running sums         SS      +57.6       u_accumulate/imag_sum[57] to u_merge/merge_scale[2] (D)
enable of u_loop_gate, setup                SS      +532.4      u_align/align_valid to u_loop_gate/u_icg (ENA)
worst hold into the running sums            FF      +10.6       u_align/imag_a[56] to u_accumulate/imag_carry[19] (SI)
worst hold into their D pins                FF      +11.2       u_align/imag_b[24] to u_accumulate/imag_carry[25] (D)
running sum back into itself, hold          FF      +12.1       u_accumulate/real_carry[1] to real_carry[0] (SI)
whole combiner, setup                       SS      +3.1        input e0_term_s2[18] to term_s2[18] (D)
whole combiner, hold                        FF      +4.4        term_s3[39] to u_merge/first_pass (SI)
==========================================  ======  ==========  ==========================================================

The loop is not among the combiner's limiting paths. Its worst hold path
is a scan hop into an SI pin, which functional mode times as well.

What limits the loop
--------------------

The worst setup path into the running sums is the clear, not the adder.
align_first has to reach 288 select gates across the band, and the cells
and nets on its path at SS are these:

=====================  ========================  ==========  ==========  ==========  ======
cell                   instance                  cell (ps)   wire (ps)   net (um)    fanout
=====================  ========================  ==========  ==========  ==========  ======
SDFHx1_ASAP7_75t_R     u_align/align_first       135.8       0.6         1.6         2
INVx13_ASAP7_75t_R     u_align/_579_             38.5        54.6        109.6       36
BUFx5_ASAP7_75t_L      u_accumulate/place3646    90.6        36.8        57.0        46
NOR2x1_ASAP7_75t_R     u_accumulate/_4058_       66.3        0.2         0.8         2
XNOR2x1_ASAP7_75t_L    u_real_loop/_385_         38.0        0.1         0.2         1
XNOR2x1_ASAP7_75t_L    u_real_loop/_386_         39.4        2.5         14.9        2
MAJx2_ASAP7_75t_L      u_real_loop/_659_         41.0        1.0         12.2        1
=====================  ========================  ==========  ==========  ==========  ======

The first row's cell delay is the register's clock to QN. The data path
takes 545.4 ps, of which the two full-adder rows take 118.4 ps and the
clear's inverter, buffer and their two nets take 220.5 ps. The 166.6 um of
the clear's nets carry 91.4 ps of wire delay, and their slow edges (up to
185.6 ps) add to the NOR2. The capture clock of the loop register arrives
44.7 ps before the launch clock of align_first, which sits on the align
stage's own gated tree.

The feedback itself, from a sum register through its NOR2, the two adder
rows and into a carry register, takes 208.1 ps in cells and 9.4 ps in
wires at SS, with 514.0 ps to spare.

Should the loop ever need more margin, start with the clear. A copy of
align_first for each part, placed within the band, removes the 109.6 um net
and the buffer that placement added. The tightest path that leaves the
loop registers is the zero test into the merge control at +57.6 ps. It
spends 648.3 ps in cells, through an XOR2 and an XNOR2, an OR tree of five
levels and three gates of the merge control.


Revision B
==========

Guard position
--------------

The overflow guard of revision B sits at the end of the carry chain that
resolves the loop's sums, not in the loop. That chain has two adders. The
72-bit carry-propagate add fills the pass registers, and it never
overflows, because a pass sum stays below 2^115. The 120-bit merge adder
in u_merge then adds the shifted operand to the other one, and its top bit
is where a sum can leave the range. The guard flags an overflow when bit 119 is
the same in both operands and different in the sum, ORs the part's stored
guard in, and registers the result as merge_guard beside merge_sum. It is three register stages after the running-sum
registers. The guard's patch leaves the align stage, the compressors and
the loop registers unchanged.

Figures
-------

Revision B was timed with the same script on the database that its final
stage wrote in the same ``make signoff`` run,
build/revb/flow/zgemm_combiner/6_final.odb, with its own 6_final.spef. That
layout passed its own sign-off run in the same ``make signoff``.

==========================================  ======  ==========  ==========
path                                        corner  revision A  revision B
==========================================  ======  ==========  ==========
worst setup into the running sums           SS      +303.5      +303.5
running sum back into itself, setup         SS      +514.0      +514.1
worst setup out of the running sums         SS      +57.6       +57.4
enable of u_loop_gate, setup                SS      +532.4      +532.3
worst hold into the running sums            FF      +10.6       +10.6
worst hold into their D pins                FF      +11.2       +11.2
running sum back into itself, hold          FF      +12.1       +11.9
setup into the guard register               SS      --          +106.0
hold into the guard register                FF      --          +58.8
whole combiner, setup                       SS      +3.1        +2.9
whole combiner, hold                        FF      +4.4        +4.3
==========================================  ======  ==========  ==========

Slacks are in ps. Each loop path starts and ends at the same registers in
both revisions, and the placement boxes of the loop's cells agree to 0.1
um.

The guard's worst setup path starts at u_merge/addend[48] and runs
through eleven gates of the merge adder's carry tree to the carry into bit
119 (467 ps in cells). Two ECO gates then compare that carry with the
operands' sign and OR in the stored guard (eco_top_carry_agrees and
eco_merge_guard_next, 73 ps), and the path's wires add 25 ps. The guard
therefore adds two gate delays to the adder's own carry path and leaves
106 ps. Its hold path comes from u_merge/shifted[119] through the same two
gates.


Measuring the loop
==================

You can repeat the measurement on a routed combiner with::

    make -f flow/level.mk LEVEL=zgemm_combiner script SCRIPT=scripts/report_loop.tcl NUM_CORES=2

Add ``BUILD_DIR=`` with the absolute path of build/revb/flow/zgemm_combiner
for revision B. The script stops with an error when it finds no
running-sum register or no constrained path. The figures above come from
the flow's timer and extraction, not from the sign-off command, and the
typical corner, shift mode and the tile's flat timing were not part of
this measurement.
