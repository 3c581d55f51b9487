Revision B bench runs
=====================

Revision B returns the default quiet NaN for a part whose merged sum left
its 120-bit range and reports the overflow in STATUS bit 3 (ZGEMM tile
specification, section Revision B provisions, and ZGEMM tile interface,
section Overflow status). These runs check the patched RTL that ``make
revb-rtl`` builds in ``build/revb/rtl`` against the reference model with
its revision option, and check that revision A still passes and wraps on
the same cases.

Bench support
-------------

``+revision=B`` makes the testbench read ``NAME.revb.results.hex`` in place
of ``NAME.results.hex``, and ``NAME.revb.status.hex``, which gives for each
job STATUS.overflow at its end, the first pass that reports an overflow and
the first result whose element reported one. ``model/gen_cases.py`` writes
both revisions' files from the model (``--revision`` limits it to one), and
revision A's files are unchanged byte for byte. Without the plusarg the
bench behaves as before, and STATUS bit 3 must read 0.

In revision B every STATUS read is checked where the interface fixes its
value: 0 from the fifth clk_cfg edge after rst_core_n falls, 0 while a job
that started with the flag clear has not yet streamed the pass of its first
overflow, 1 from the fourth clk_cfg edge after the overflowing element's
result, 0 from the fourth edge after the first result of a job without an
overflow, and the job's own value in any read that shows busy at 0. Other
reads are not judged.

The overflow run
----------------

The new run ``overflow`` starts with the four jobs of ``deep``, so
revision B runs it in the place of ``deep`` and keeps twelve runs. Its
other jobs, with revision A's and revision B's results from the model:

===  ===========  ============================================  =====================  =====================  ========
job  R x C x P    operands                                      revision A             revision B             STATUS B
===  ===========  ============================================  =====================  =====================  ========
3    1x1x17       (2 - 2^-52)(1 + i) x (2 - 2^-52)(1 - i)       c0be000000000002, +0   NaN, +0                1
4    1x1x17       (2 - 2^-52)(1 + i) in both                    +0, c0be000000000002   +0, NaN                1
5    7x1x19       seven rows against the conjugate column       wrapped sums           NaN in the guarded     1
                  (see below), columns held                                            part of elements 0-4
6    1x1x34       32 overflowing passes, a pass at 2^-39 of     4100000000000000, +0   NaN, +0                1
                  the scale that wraps the sum to exactly zero,
                  then a pass replaced under rule 3
7    1x1x17       NaN in pass 1, sums that overflow             NaN, NaN               NaN, NaN               0
8    1x1x18       overflow in pass 17, NaN in pass 18           NaN, NaN               NaN, NaN               1
9    2x4x2        random, over the addresses that hold guards   equal                  equal                  0
10   5x1x17       overflow in element 0 of five                 c0be000000000002, +0   NaN, +0                1
11   43x3x2       refused                                                                                     unchanged
12   1x4x1        random                                        equal                  equal                  0
===  ===========  ============================================  =====================  =====================  ========

The rows of job 5 overflow in pass 17 and then see further passes in range,
zero passes, two passes that bring the true sum back into range, the
imaginary part, the negative direction, 16 passes without overflow, and
small random values. Job 9 needs the first pass to ignore the guard bits
that jobs 5 and 8 left in the partial-sum store.

Jobs 10 to 12 then take the flag through its states, each read printed by
the run: before and after the overflow while job 10 runs, kept by the
refused job 11 and by a write to STATUS, cleared by job 12 before its first
result, kept by rst_cfg_n alone (first read after the release), cleared by
rst_core_n alone (read during the reset and in the first clk_cfg cycle
after it), rst_cfg_n and then rst_core_n in mid-traffic during job 10 after
its overflow has shown, and both resets together at the end.

Results
-------

``signoff run signoff/zgemm_tile_revb.toml --only lock,design,bench -j 4``:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 188 s
    SIGNOFF PARTIAL zgemm_tile_revb (not signed off): 3 passed

``signoff run signoff/zgemm_tile_revb.toml --only lock,design,bench,mutants,coverage -j 4``
took 962 s:

::

    PASS  bench        16 of 16 items passed, 430 s
    PASS  coverage     3 of 3 items passed, 433 s
    PASS  mutants      2 of 2 items passed, 959 s
            note: survivor 102 (control): ../../var/cache/zgemm/build/revb/rtl/combiner_merge.v:116: '~last_pass' stuck at 1, in the logic of u_combiner.u_merge.write_now
    SIGNOFF PARTIAL zgemm_tile_revb (not signed off): 5 passed

``signoff run signoff/zgemm_combiner_revb.toml --only lock,design,bench -j 4``
passed all three checks, with the combiner tested as
``zgemm_tile_tb.dut.u_combiner``. Revision A, ``signoff run
signoff/zgemm_tile.toml --only lock,design,bench -j 4``, passed all three
with its twelve runs unchanged, and the same bench build passed
``+test=overflow`` on revision A's RTL against revision A's results.

==========================================  ===============  ===============
figure                                      revision A       revision B
==========================================  ===============  ===============
bench runs                                  12 of 12 pass    12 of 12 pass
overflow run on its own revision            BENCH PASS       BENCH PASS
overflow run against the other revision     BENCH FAIL       BENCH FAIL
lines covered                               not run          99.4% (833 of 838)
branches covered                            not run          99.1% (317 of 320)
mutants caught, all                         not run          30 of 30
mutants caught, control                     not run          15 of 20
==========================================  ===============  ===============

Against the other revision the run stops at job 1, the first job whose
results differ:

::

    MISMATCH job 1 element 0: expected real 7ff8000000000000 imaginary 0000000000000000, got real c0bfd80000000000 imaginary 0000000000000000
    ERROR at 2942.313 ns (job 1 run): STATUS.overflow reads 0 at the end of job 1, expected 1

Faults in the merge stage
-------------------------

Five faults were put by hand into copies of the patched merge stage, and
the overflow run was run on each with ``+revision=B``. Every one failed.

=================================================  ============================================
fault                                              first failure
=================================================  ============================================
stored guard read in the first pass                job 9, results 0 and 1 NaN
guard bits written as zero                         job 5, elements 0 to 4 round their wrapped sums
real and imaginary guard bits swapped              job 5 element 2 and job 6, NaN in the wrong part
status flag never cleared by a first pass          job 2, STATUS.overflow reads 1
status flag set for a special element              job 7, STATUS.overflow reads 1 at its end
=================================================  ============================================

Mutant 102, which writes the partial-sum word in the last pass as well, is
not visible at the ports, because the next first pass takes neither the
stored sums nor the guards. No test was added for it. The bench's loader
was also run on a status file one line short, on one with a first pass
beyond the job's passes and without the file, and failed each time.

Not checked
-----------

Gate simulation, crossings, the [frozen] tables and the goals of both
revision B configurations, and every layout and timing check, wait for
revision B's netlists and layouts under ``build/revb/flow``. A run of
``--only frozen,goals`` on the combiner stops because
``build/revb/flow/zgemm_combiner/6_final.odb`` does not exist. The names
in the [frozen] exceptions and in the new crossing are written in the form
of revision A's reports and are unverified until then. The exact clk_cfg
edge at which a new overflow shows is not measured, since the bench does
not see the combiner's flag, and revision A's sign-off configuration does
not run ``overflow``, because its bench already has twelve runs.

The overflow run later gained a one-pass job after job 4, as
`bench_survivor_cases <bench_survivor_cases.rst>`_ records, so its jobs
from 5 on are one higher than in the tables above.
