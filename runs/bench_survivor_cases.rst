Bench cases for surviving mutants
=================================

The release run's mutant draws left three partition mutants alive that a
legal stimulus can show at the tile's ports: combiner 17 (the imaginary
zero term of the accumulator's sum_zero stuck at 1), combiner 24 and its
revision B twin 26 (bit 2 of a byte count in the leading-zero counter
inverted), and revision B's 96 (``add_imag | write_back`` stuck at 1 in
the set term of the status flag). The case generator now builds jobs that
show each of them, and the bench itself is unchanged.

New jobs
--------

=========  ===========  ======================================================  =========
run        R x C x P    operands                                                mutants
=========  ===========  ======================================================  =========
merge      1x1x2        1.0 x 1.0 in pass 0, then 1.0 x 1.0i, whose real sum   17
                        is zero and whose imaginary sum is not
merge      1x1x1        A = [1.0, 2^-53], B = [0, 0.5, 1.0]                     24, 26
merge      1x1x1        A = [1.0, -2^-53], B = [0, 0.5, 1.0]                    24, 26
overflow   1x1x1        1.0 x 1.0, after the imaginary overflow of job 4        96
=========  ===========  ======================================================  =========

The merge jobs go after the run's five jobs. The two wide vectors put the
merged sum's first sign change in bits 53 to 48, where the mutated count
bit lies; the bench's random vectors span about 20 binades and never reach
there. The overflow job is new job 5, so the jobs that followed it in the
run are one higher than in the revision B bench record. Its single
first-pass element lies at the address whose guard the overflow of job 4
has just set, and its result must clear STATUS.overflow. The overflow run
has 14 jobs and 18,976 beats, within the bench's 16 jobs and 20,000 beats.

Mutants in simulation
---------------------

The mutants were simulated outside sign-off, each behind a plusarg switch
in a copy of the RTL (Verilator, one thread), with the new case files. The
runs without a switch pass:

==========  ========  ======  =================================================================
revision    run       switch  result
==========  ========  ======  =================================================================
A           merge     none    BENCH PASS
A           merge     17      BENCH FAIL, result 0 of job 5 differs from the model
A           merge     24      BENCH FAIL, result 0 of jobs 6 and 7 differs from the model
A           overflow  none    BENCH PASS
B           merge     none    BENCH PASS
B           merge     17      BENCH FAIL
B           merge     24      BENCH FAIL
B           overflow  none    BENCH PASS
B           overflow  96      BENCH FAIL, STATUS.overflow reads 1 at the end of job 5, expected 0
==========  ========  ======  =================================================================

Function sign-off
-----------------

``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage
-j 3`` ran for each configuration on commit 8883897, which holds the new
cases (the tiles through ``make function`` and ``make function-revb``):

=====================  ======  ========  ==============  ====================  ============================
configuration          bench   mutants   control         lines, branches       survivors
=====================  ======  ========  ==============  ====================  ============================
zgemm_engine           PASS    30 of 30  18 of 20        100%, 100%            97, 108
zgemm_combiner         PASS    30 of 30  19 of 20        98.44%, 96.67%        107
zgemm_combiner_revb    PASS    30 of 30  20 of 20        98.52%, 96.88%        none
zgemm_tile             PASS    30 of 30  15 of 20        99.40%, 99.05%        93, 97, 100, 101, 102
zgemm_tile_revb        PASS    30 of 30  15 of 20        99.40%, 99.06%        93, 97, 100, 101, 102
=====================  ======  ========  ==============  ====================  ============================

In the release run the combiner caught 28 of 30 and revision B's combiner
29 of 30 and 19 of 20. The engine's survivors 97 and 108 and combiner 107
can never show at the ports, as the release record explains.

The tile's control survivors
----------------------------

The tile's five control survivors were simulated the same way, each switch
at the named expression and instance, with a monitor in the copy that
counts the events each mutant needs. Every one of the twelve bench runs
passed with every switch in both revisions, and none of them can be seen
at the ports:

- 93 (engine 1's rst_n_q stuck at 1): the write stage leaves reset one
  edge before the engine, so no write is enabled while engine 1 would
  reset. Reads in flight drain through engine 1's pipeline, and engine 1
  reloads its terms on every term set of engine 0, whose valid alone the
  combiner takes. The monitor counted 0 writes in reset, 172 drained
  stages and 0 term sets of engine 0 without a load in engine 1.
- 97 (op_ready low in the cycle after a start): op_ready rises one cycle
  later, and the job's results 0 to 7 cycles later (1,268 against 1,275
  cycles for one merge job). The specification fixes no cycle for op_ready
  after the core takes a start, which the ports see only through the
  clk_cfg synchronizers, and the model's cycle bound keeps at least 17
  cycles of slack with the mutant.
- 100 (``!bank_reserved_next[bank_now]`` stuck at 1 in room_now): the
  term decides op_ready only when a waiting entry's bank is read in three
  clk_core cycles in a row. The two slicers' seven-cycle frames run from
  reset at fixed phases, so staging reads fall in row phases 0, 1, 3 and
  5, never three in a row. The monitor counted 0 cycles in which the term
  decided and 0 overwritten entries.
- 101 (engine 0's rst_n_q stuck at 1 in the reset of term_valid): one
  extra term set reaches the combiner's input one edge later, while the
  combiner's own reset, which lasts at least two clk_core edges, still
  clears its input register. The monitor counted 57 extra term sets and
  none taken.
- 102 (``~last_pass`` stuck at 1 in write_now): the last pass writes its
  partial sum back as well. A job of more than one pass has at most 128
  elements, each at its own address, every read follows the same
  element's write in the previous pass, and a first pass never reads and
  rewrites every address first. The monitor counted 761 extra writes and
  no read of such a word, in both revisions.

Mutant 97 could be caught only by a rule that fixes when op_ready rises
after a start, which the specification does not give. The monitors exist
only in the simulation copies, were not seen to fail on a bad input, and
the switches of 100 and 102 were not shown separately to take effect.
The simulation copies and their scripts are not in the repository.
