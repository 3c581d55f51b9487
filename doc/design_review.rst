=============
Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. The changes that followed were
reviewed again in the same way. Each fault below is given with its failing
case, its severity, the fix or the reason for none, and the test or run that
covers it. A status of passed means that the test or run passed on the
committed design that the README's figures come from. Planned means that it
has not run yet.


Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - 1
     - With the largest value's leading one at bit 54, a significand of
       1.995, 2 - 2^-52 or DBL_MAX recodes with d0 = 128, which wraps to
       -128. A job of one element with every A value at 1.995 and every B
       value at 1.0 returns -128.32 instead of 127.68.
     - high
     - The largest value's leading one sits at bit 53, so X stays below
       2^54 and always recodes.
     - model tests test_review_finding_1_digit_overflow_rejected,
       test_two_minus_ulp_every_lane and test_dbl_max_every_lane, bench run
       special
     - passed
   * - 2
     - With res_ready registered, a result that is taken when ready rises is
       offered again in the next cycle and taken twice, and a result is lost
       when ready falls.
     - high
     - A two-entry skid buffer beside the north pins is the only register on
       the live res_ready, and the combiner sends to it by credit. The
       latency plan becomes 15 cycles.
     - bench run backpressure
     - passed
   * - 3
     - During a core reset the register port acknowledges JOB and START
       writes, and a kept start relaunches the aborted job. A cfg reset in
       mid-job changes R, C and P under the running issue unit.
     - high
     - The core copies the job registers when it takes a start, the start is
       a request that the core acknowledges, JOB and START wait while the
       core is in reset, and the status synchronizers have no reset. Cases
       2, 3 and 6 of the second review refine this.
     - bench runs reset_core, reset_cfg and reset_sweep
     - passed
   * - 4
     - A pass sum reaches almost 2^115, so a deep job leaves the 120-bit
       range. 21 passes of 1.75 + 1.75i against 1.75 - 1.75i wrap in
       revision A.
     - medium
     - None in revision A, where the wrap is the defined behaviour and the
       specification gives the depth that is always safe. Lower pair weights
       would halve the exact merge shift from 48 to 24 bits and make the
       revision B guard unreachable.
     - model test test_deep_job_smallest_overflowing_depth, bench run deep
     - passed
   * - 5
     - A guard on the running sum's upper bits never fires, because a pass
       sum stays below 2^115. Sums pass 2^117 only at the merge adder, for
       example after 8 passes of 1.5 + 1.5i.
     - medium
     - The guard sits at the merge adder's upper bits with its flags piped to
       rounding, and revision A reserves room and slack there.
     - revision B bench run overflow, which starts with the jobs of deep,
       returning NaN and setting STATUS.overflow (runs/revb_bench.rst)
     - passed (revision B's sign-off in the release run, combiner and tile,
       runs/make_signoff_release.rst)
   * - 6
     - An infinity in pass 0 of a two-pass job is forgotten at the merge and
       a finite result returned. An all-zero vector in a later pass moves the
       stored scale and flushes the earlier sum to zero.
     - medium
     - Bit 255 of the partial-sum word is a sticky special flag ORed at every
       merge, and a zero pass never changes the stored sum or scale.
     - model tests test_special_in_any_pass and
       test_zero_vector_in_later_pass_keeps_sum, bench run special
     - passed
   * - 7
     - R = 128 and C = 1 with rows held sends 64 beats for every element and
       runs at 70 cycles an element (ZGEMM tile specification, section
       Schedule and throughput).
     - medium
     - JOB.hold_columns holds the columns instead. The tile keeps 56 cycles
       whenever each held vector serves at least two elements.
     - bench runs columns and workload
     - passed
   * - 8
     - At K_LANES = 6 a slot needs 77 words, and two slots need 154 of the
       128. K_LANES = 5 and 7 need 182 and 140.
     - low
     - 8 lanes fit, and 4 fit with two chunks in a word. Any other value
       needs a new macro plan before freeze.
     - first synthesis count of each level
     - passed
   * - 9
     - A period of 0.9375 ns is 1.0667 GHz, slower than the 1.067 GHz
       target.
     - low
     - clk_core is constrained at 0.937 ns.
     - sdc check of the early sign-off of every level
     - passed
   * - 10
     - Two upright register files stacked at the engine's inner edge cover
       67.2 of its 78 um and block M1 to M4, which leaves 10.8 um (225 M4
       tracks) for about 354 port nets.
     - high
     - The files stand in one row along the engine's north or south edge,
       away from the ports, each pin edge facing an 8 um gap to the lanes.
     - engine global route and floorplan check
     - passed (the engine's floorplan check on its placed database, by hand
       in the build of the make signoff of commit 11fa5a5, with the
       utilization measured and the row rule at the router's grid step;
       until then the check ran only for the combiner)
   * - 11
     - The fakeram Liberty charges 1.345 pJ an edge, 2.9 to 5.9 mW a macro
       at 1.067 GHz, on top of the 3 or 2 mW that power.macro_mw adds.
     - medium
     - The flow's run-time copy of each macro view drops the placeholder
       energy, and the drop split is checked again from the first measured
       current.
     - signoff power and ir at each level
     - passed on the engine (four files at 12.6 mW in all) and the combiner
       (two SRAMs at 4.3 mW), planned at the top
   * - 12
     - The link alone needs 2,176 flops, 2,176 port buffers and about 1,088
       repeaters, and the slicers about 4,800 cells, so the top lands near
       16,000 cells against the estimate of 13,000.
     - low
     - The plan carries about 16,000 and follows the first synthesis.
     - first synthesis count of each level
     - passed
   * - 13
     - Read as a share of 60% of the period for the partitions, the boundary
       split leaves the engine-to-combiner wire about 117 ps.
     - low
     - Each partition keeps 20% of the period for its side and the top wire
       gets the rest, 491 ps after uncertainty and derate.
     - flat timing of the engine-to-combiner paths
     - passed (scripts/check_flat_timing.tcl in the release run,
       runs/make_signoff_release.rst: engine-to-combiner setup +580.9 ps at SS, hold +0.5 ps at SS and +4.5 ps at FF)


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - 1
     - A zero partial sum keeps a large scale. With P = 2, pass 0 sums to
       zero at a scale of 2^894, 1000 bits above that of pass 1, which is
       -1.0 times 1.0. The result is -2^894 instead of -1.0.
     - high
     - A stored zero sum takes the incoming sum and scale unshifted, and an
       incoming zero pass never changes the stored sum.
     - model tests test_review_case_1_zero_pass_then_minus_one and
       test_merge_zero_rules, bench run special
     - passed
   * - 2
     - After a core reset at beat 11 of 32, the source, which was not reset,
       still offers beat 11, and the tile takes it as data of the next job.
     - high
     - op_ready stays 0 until the core takes a start and then accepts exactly
       that job's beats. The source must discard an aborted job's beats.
     - bench run reset_core
     - passed
   * - 3
     - A START acknowledged while the core is in reset is lost, and a 1 ns
       core reset can pass unseen by clk_cfg.
     - high
     - The START write is acknowledged only after the core has taken it, and
       waits across a core reset. core_in_reset comes from a reset
       synchronizer on clk_cfg driven by rst_core_n, and the core takes no
       start until clk_cfg has seen its reset.
     - bench run reset_core
     - passed
   * - 4
     - The result credit rule is one entry short, and a long res_ready stall
       loses a result.
     - high
     - An element starts only when fewer than 6 results are outstanding, so
       its own entry is reserved.
     - bench run stall
     - passed
   * - 5
     - The alignment rule contradicts itself for a vector of subnormal
       values.
     - medium
     - The shared exponent follows the true leading one down to 2^-1074, and
       the slicers shift left as well as right.
     - model tests test_review_case_5_subnormal_row_large_column and
       test_all_subnormal_vector_normalized, bench run special
     - passed
   * - 6
     - A cfg reset can make the core start a job with the default register
       values.
     - medium
     - A START copies JOB into a snapshot without reset that stays stable
       until the handshake ends. After a cfg reset no START is accepted until
       the core's acknowledge is seen low, and a start taken in that window
       runs with the values written.
     - bench run reset_cfg
     - passed

Finding 4 leaves the wrap in revision A. A pass sum is a multiple of 2^48
below 2^115, so no job of 16 passes or fewer can leave the range, and the
smallest depth that can is 17 passes of (2 - 2^-52)(1 + i) against
(2 - 2^-52)(1 - i).

The revision B run of finding 5 is the bench run overflow inside the
sign-off of revision B's combiner and tile, in the release run
(runs/make_signoff_release.rst).


Review of the first full pass
=============================

The first full pass was reviewed from its run records and sign-off reports.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - 1
     - The link's 2,176 flops float: global placement put first stages far
       from their pins, so link_w_in[173] to its first stage missed setup by
       305.9 ps at SS, first-stage inputs reached 0.875 ns of slew, and 357
       port registers missed the 46.9 ps port skew.
     - high
     - The link's port buffers and flops are fixed beside their pins in bit
       order, and each crossing gets a repeater in each channel
       (flow/zgemm_tile/link.tcl). Leaves with port registers are aimed 10 ps
       ahead of the mean arrival.
     - tile closure pass, placement and clock tree
       (runs/tile_closure_pass.rst), closure ECO (runs/tile_closure_eco.rst),
       clean make signoff (runs/make_signoff_clean.rst), slew stage
       (runs/tile_slew_stage.rst)
     - open (setup, hold and port skew pass in the release run's whole
       sign-off run, runs/make_signoff_release.rst, where the slew stage
       leaves 13 pins at SS over the slew limit on link crossings and link
       scan connections, against 76 after the closure ECO)
   * - 2
     - Every link flop came with an inverter (2,176 cells), since the kit's
       flops have only QN, while the requirements allow two flop stages and
       no logic.
     - high
     - The second stage holds the complement, so each first stage's QN feeds
       the second stage's D directly. The port buffers that sign-off asks for
       at each switching port and the planned repeaters stay.
     - first synthesis of the closure pass: the link module maps to 2,176
       DFFHQNx1 and nothing else (runs/tile_closure_pass.rst)
     - passed
   * - 3
     - Global routing counts about half of M6 over the partitions.
     - medium
     - OpenROAD's global router halves a transition layer (default via wider
       than 0.8 of the track pitch) over any macro obstruction on the layer
       below that spans more than one routing cell. The partitions' M5 cover
       causes the whole loss. The top plans M6 over the partitions for the
       link alone. An abstract with real M5 shapes would recover 92% of the
       loss and was not adopted in this pass.
     - runs/grt_m6_transition_layer.rst
     - passed
   * - 4
     - 1,961 of the second pass's 2,019 router violations lay in the 40 um
       gap between the staging SRAMs.
     - high
     - The combiner is shorter and wider (aspect ratio 0.63), which grows the
       centre region from 68 to about 79 um, and the staging SRAMs stand at
       the ends of the centre column, 80 um apart.
     - global route of the closure pass with zero overflow
       (runs/tile_closure_pass.rst)
     - passed (global route without overflow, no router violation)
   * - 5
     - The write bus drove four engines from one register, and flat timing
       read -239.0 ps into engine 1.
     - high
     - A plane-write stage for each engine pair, with the slicers' done flags
       one cycle later. The schedule leaves 56 cycles between a word's write
       and its first read.
     - scripts/check_plane_reads.tcl in make checks, bench runs, and flat
       timing of the closure pass (runs/write_stage_schedule.rst)
     - passed (bench and flat timing setup)
   * - 6
     - The top's timing against the partition views and flat timing disagree
       on paths into and between partitions.
     - medium
     - Flat timing is right. The views time every arc from a sharp edge and
       carry no slew limit, so the top left 1.64 ns of slew at the engines'
       write pins, and the views drop the 5% derate and give one clock-to-
       output delay. The tile's constraints now hold every net to 320 ps,
       hold repair keeps 15 ps at the top, and the flat check judges paths
       between partitions. Hold inside the blocks reads within 2.8 ps in both
       analyses, so the blocks keep their margin.
     - runs/tile_view_flat_timing.rst, flat timing of the closure pass
     - passed (flat timing of the closure ECO: setup +6.2 ps, hold +0.5 ps
       at SS and +3.1 ps at FF)
   * - 7
     - The IR check fed the grid along every M9 supply pin, not at the
       specified bump sites.
     - medium
     - The configuration feeds the drop at 7 x 3 bump sites a rail, 50 um
       apart, each a 16 um pad on the net's M8 and M9 straps. The top grid
       gets 2 um M8 and M9 straps at a 6 um pitch, twice the M5 over the
       top's rows and twice the M7 over the partitions: 0.84% VDD and 0.89%
       VSS in the flow's own analysis, where the old grid read 4.1% under
       the same feed.
     - runs/tile_ir_grid.rst, sign-off ir of the closure pass
     - passed (sign-off ir of the closure pass and of the closure ECO)
   * - 8
     - The first passes stopped the top's detailed route after iteration 9,
       kept its violations and allowed 300 congested places.
     - medium
     - The settings are removed. Global routing fails on any congested place
       and the detailed route on any violation.
     - flow/global_route.tcl and flow/route.tcl
     - passed
   * - 9
     - Hold missed by 17.6 ps at SS on a scan input and by 11.0 ps at FF on
       51 operand port paths.
     - medium
     - The ECO's buffering round now always runs, and the top's hold repair
       keeps 15 ps.
     - tile closure pass, sign-off slack, closure ECO
       (runs/tile_closure_eco.rst)
     - passed (hold +10.8 ps on the closure ECO's whole sign-off run)
   * - 10
     - Clock slew reached 107 ps at TT against 60 ps on 40 operand-register
       clock pins.
     - medium
     - Delay buffers on early leaves are placed at their registers
       (insert_buffer had left them at the driver, up to 30 um away), and
       leaf drivers over 70 ps at the slow corner are upsized.
     - tile closure pass, sign-off clocks
     - passed (33.7 ps at TT on the closure pass)


Review of the closure floorplan
===============================

The closure floorplan (Floorplan, Closure floorplan, Mesh link placement and
Plane-write stages in the specification) was reviewed from the requirements
and the changed plan alone.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - 1
     - Over the partitions global routing sees about 6.4 to 6.9 M6 tracks a
       micron, so the link fills 90 to 97% of it, not 79%.
     - medium
     - The specification gives the measured capacity (4 tracks a routing
       cell, 7.0 a micron, about 6.5 beside the straps). The link's routes
       are judged at global route.
     - runs/grt_m6_transition_layer.rst, global route of the closure pass
     - passed (the tile's global route in the release run ends with no
       overflow, M6 at 34% of its capacity)
   * - 2
     - Port skew: the link flops move to the die edges, about 352 um from the
       clock root, and nothing aims them at the mean.
     - medium
     - Leaves with port registers are aimed 10 ps ahead of the mean arrival.
     - clock tree of the closure pass, sign-off clocks, closure ECO
       (runs/tile_closure_eco.rst)
     - passed (clocks pass on the closure ECO's whole sign-off run)
   * - 3
     - Link input hold at FF: the path from pin to first flop is about 10 ps,
       but the flop may be clocked up to 46.85 ps after the mean.
     - low
     - The 10 ps early aim covers it, and hold repair may add buffers between
       the input buffer and the first flop.
     - sign-off slack of the closure pass and of the closure ECO
     - passed (closure ECO)
   * - 4
     - The specification gave two dies, two strip widths and stale track
       counts.
     - low
     - Superseded figures replaced.
     - this specification
     - passed
   * - 5
     - The cited M6 record was missing.
     - low
     - Added.
     - runs/grt_m6_transition_layer.rst
     - passed


Review of the register file and the sign-off configuration
==========================================================

The register file's handling of a core reset was reviewed from the ZGEMM
tile interface, sections Where requests meet and Resets, and the sign-off
configuration from the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - 1
     - A START with R = C = P = 1 is taken by the core, and a core reset of
       401 ps falls after the take and before the next clk_cfg edge F. The
       start acknowledge synchronizer has no reset, so when core_in_reset
       clears at F + 2 it still delivers the acknowledge sampled at F. The
       write is acknowledged at F + 3, the request falls, and the core,
       which dropped the take in its reset, never runs the job. A refused
       shape is acknowledged the same way and leaves STATUS.refused at 0.
     - high
     - The register file trusts the core's synchronized values only through
       a two-flop copy of core_in_reset, which clears two clk_cfg edges after
       core_in_reset, once those synchronizers hold values sampled after the
       reset. The copy sees a reset two edges late, so the start request
       stays up for two cycles after each acknowledge, and a start whose
       acknowledge followed a reset is requested again and taken after it.
     - bench run reset_core (short core resets between the take and the
       acknowledge of an accepted and a refused START, swept over the
       clk_core cycle before the next clk_cfg edges)
     - passed on the RTL of commit 11fa5a5 (bench of make test and of the
       partitions' sign-off), and in the tile sign-off of the layout of
       commit 3ebc1b8 of the present RTL (bench, gate simulation), whose
       verdict is SIGNOFF OPEN on one slew pin (runs/make_signoff_1_4.rst)
   * - 2
     - A JOB write is acknowledged, or a START is armed, at a clk_cfg edge
       within whose setup and hold window rst_core_n falls. core_in_reset
       rises at once and, as data, enables the 25 JOB flops, cfg_ack,
       cfg_rdata, the 25 snapshot flops and start_armed, which see the change
       at different times. JOB can then be taken as written while part of it
       is old, or a START can wait out the reset and run with a snapshot of
       old and new bits. No zero-delay simulation shows it.
     - high
     - The decode and the STATUS read take the two-flop copy of
       core_in_reset, which changes only at clk_cfg edges. The interface
       gives the edges at which JOB and START accesses now wait. The one
       clk_cfg flop that still samples core_in_reset is core_reset_seen,
       which feeds only the core's two-flop synchronizer.
     - the synthesized register file's structure (no decode flop has
       core_in_reset in its fan-in), the tile sign-off's crossings check,
       and the bench's register port monitor of the new edges
     - passed on the RTL of commit 11fa5a5 (scripts/check_reset_decode.py
       and the bench); scripts/check_reset_decode.py passed on the tile
       netlist of the present RTL in the make signoff of the fourth register
       file mend run (commit d14d1ac), and the tile's crossings check passed
       on that run's layout of commit 3ebc1b8
   * - 3
     - The tile's pending rows named the whole electrical check, so a new
       capacitance or fanout miss would still give SIGNOFF OPEN.
     - medium
     - The rows name the slew items alone and the pins that fail.
     - the tile sign-off's electrical check
     - passed for revision A on the layout of commit 3ebc1b8 of the
       present RTL (runs/make_signoff_1_4.rst): only the slew items at SS
       were open, on one pin in both modes, and slew at TT and FF,
       capacitance, fanout and port buffers passed; the rows name
       slew/*/SS. Revision B's tile of that layout showed the same:
       slew at SS open on that pin, capacitance and fanout passing.
   * - 4
     - The floorplan check ran for the combiner alone. The engine's would
       have failed on a rule that held CORE_UTILIZATION at 54, where the flow
       sets 51 to reach a measured 54%, and on a register file row tolerance
       of one M4 pitch, where the flow lowers the files onto the global
       router's 4.56 um grid. The tile's check ran nowhere.
     - medium
     - make signoff runs the floorplan check of every level on its placed
       database. The engine is held to its measured utilization, and the row
       rule allows the grid step. A register file lowered by 5 um fails the
       check.
     - make signoff, floorplan check of every level
     - passed for every level inside make signoff, on the placed databases
       of the fourth register file mend run (runs/make_signoff_1_4.rst,
       commit d14d1ac)
   * - 5
     - Revision B's function sign-off ran only in make signoff, so a landing
       that broke revision B's patch was first seen there.
     - low
     - make test runs make function-revb.
     - make test
     - passed (make test at commit 11fa5a5, run at NUM_CORES=3)
   * - 6
     - A refused START (JOB = 0x0001080F) is acknowledged at the first
       clk_cfg edge after a core reset of 236 ps falls, so it is taken again
       after the reset. The first STATUS read that shows core_in_reset at 0
       returns busy 1 and refused 0, because busy read 1 for a start that
       waits to be taken again, and the refusal crosses only three cycles
       later. A driver that follows the integration notes takes the job as
       accepted and waits for results that never come.
     - high
     - core_in_reset reads 1 until the core has taken such a start again
       and its answer has crossed, and busy reads the core's busy alone. The
       core shows busy for the eight clk_core cycles of a refused start's
       setup, so busy counts as the answer only once it has been seen at
       three clk_cfg edges in a row. The interface gives the new edge.
     - bench run reset_core (a START cut off by a 236 ps core reset, accepted
       and refused shape, acknowledged at the first and at the second
       clk_cfg edge after the fall, at 19 positions, STATUS read back to back
       from the acknowledge and from one cycle later) and the bench's
       register port monitor of core_in_reset
     - failed on the register file of commit 18abb7d (114 errors) and on a
       first mend that took busy as the answer at once (38 errors, the
       refused shape read busy 1 at 19 positions), passed on the RTL of this
       commit in both revisions, and in the bench and gate simulation of the
       tile sign-off of the layout of commit 3ebc1b8, in both revisions
