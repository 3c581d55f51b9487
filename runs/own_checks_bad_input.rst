Own checks on bad inputs
========================

Each check that the project writes was run once on an input that it must
reject. The runs used scratch copies under the build folder, so nothing
broken was committed. The table gives the input and what the check said.

Testbench
---------

=============================================  ===================================================
Bad input                                      Result
=============================================  ===================================================
Bit 70 of result 5 flipped in workload         MISMATCH job 0 element 5, BENCH FAIL
Last beat removed from merge.beats.hex         file holds fewer words than the 2752 beats, BENCH FAIL
special.results.hex deleted                    cannot read, BENCH FAIL
Unknown or missing +test                       BENCH FAIL
Engine reset register held inactive (RTL)      reset_sweep: res_valid high beyond the expected results
Register port idle values with JOB written     91 caught: JOB reads back the idle value
  before its acknowledge (mutant)
=============================================  ===================================================

Element latency (scripts/check_latency.tcl)
-------------------------------------------

==============================================  ==============================================
Bad input                                       Result
==============================================  ==============================================
``--limit 14``                                  element 0.0 takes 15 cycles, over the limit of 14
RTL with two more registers before result_port  maximum 17 cycles, fails at the limit of 16
A case with only a refused job                  has no result to measure
``--case nosuch``                               cannot read the file
``--timeout 2``                                 timed out
iverilog missing from PATH                      iverilog is not on PATH
==============================================  ==============================================

Four-state reset (scripts/check_four_state.tcl)
-----------------------------------------------

==============================================  ==============================================
Bad input                                       Result
==============================================  ==============================================
RTL without the res_valid reset                 res_valid unknown in and just after reset
STATUS bit without a reset                      cfg_rdata unknown while cfg_ack is 1
Link with a third stage                         link_e_out unknown in cycle 2
RTL with a syntax error                         compile exits with status 2
==============================================  ==============================================

Reference model and cases
-------------------------

Forty-three one-line breakages of the model (digit bias and order, the
subnormal shift, rounding of X, a Gauss product's sign, pair weights, the
merge's zero rules and shift, rounding ties, underflow, the NaN payload, the
beat layout) each failed at least one model test, and every test failed on
at least one breakage. ``model/gen_cases.py --check`` failed on a changed
byte, on a missing and an extra file, and on a missing folder.

The flow's own checks are in the flow checks' and floorplan check's
bad-input records.

Mutants that survive
--------------------

The sign-off mutant check catches 30 of 30 mutants over all modules and 15
of 20 in control logic. The five control survivors were each run against
the whole bench and change nothing that a legal stimulus shows at the ports.

======  ================================================  ==================================================
Mutant  Change                                            Why no port shows it
======  ================================================  ==================================================
92      engine 1's registered reset stuck inactive        its valid and tags are unconnected at the top, and the combiner samples engine 1's sums only with engine 0's valid
100     engine 0's term_valid reset stuck inactive        the combiner's input register is still in reset when the stale valid arrives, since the reset synchronizer holds for two edges
96      op_ready one cycle later after a start            the core takes the start about 10 cycles before the START acknowledge returns, and no specified figure bounds that delay
99      staging room ignores a bank reservation           it would need three slicer reads of one bank in a row, and the slicer frames never reserve a bank more than two cycles running
101     partial-sum word written on the last pass too     the extra write is overwritten by the element's first pass of the next job before any read
======  ================================================  ==================================================

Shared procedures
-----------------

The procedures that the checks share (the failure line, tool runs under a
time-out, option reading, design file lists and netlist merging) stand in
scripts/check_common.tcl since the commit that added it. With that change,
the bad inputs above for element latency and four-state reset were run again
(all except the STATUS bit without a reset, whose changed bit is not
recorded), and each failed with the same message as before: ``--limit 14``
gives 15 cycles against 14, and two extra result registers give 17 against
16. The help text and the option errors of all six scripts were compared
with the previous versions and are identical. scripts/check_plane_reads.tcl
failed on a missing RTL folder and on ``--timeout 2``. Flat timing, scan and
targets were run only on inputs that fail early (a missing folder, a file
that is not a database, a missing tool), not on the layouts.

Core reset decode
-----------------

scripts/check_reset_decode.py follows core_in_reset, the output of the
register file's clk_cfg reset synchronizer, through logic in the top's
synthesized netlist to the flops and submodule inputs that it reaches. On
the netlist synthesized from commit 2fea533 it reaches only
core_reset_seen and the two-flop copy, and the check passes. On the netlist
synthesized from commit 4563953, before the mend, it fails::

    reset decode: core_in_reset reaches start_req$_SDFF_PN0_/D
    RESET DECODE FAIL: 78 clk_cfg inputs sample core_in_reset directly, first cfg_ack$_SDFF_PN0_/D
