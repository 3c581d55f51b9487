======================
ZGEMM tile interface
======================

The tile takes operands as a valid/ready stream of 256-bit beats and returns
results on a 128-bit valid/ready stream, both on clk_core. You control it
through a register port on clk_cfg with a request/acknowledge handshake. The
mesh link passes through the tile on flops of its own. Every signal is active
high except the two resets. What the tile computes is given in the ZGEMM tile
specification, section Function.


Tile ports
==========

The ports of zgemm_tile, in the order of the module header:

===========  ===  =====  ========  ========================
port         dir  width  clock     description
===========  ===  =====  ========  ========================
clk_core     in   1                core clock, 0.937 ns
clk_cfg      in   1                register port clock, 5.0 ns, asynchronous to clk_core
rst_core_n   in   1                core reset, active low, asserted asynchronously
rst_cfg_n    in   1                register port reset, active low, asserted asynchronously
op_valid     in   1      clk_core  operand beat offered
op_data      in   256    clk_core  operand beat
op_ready     out  1      clk_core  tile can take a beat, from a register
res_valid    out  1      clk_core  result offered, from the skid buffer
res_data     out  128    clk_core  result, from the skid buffer
res_ready    in   1      clk_core  sink can take the result, used live by the skid buffer only
link_w_in    in   544    clk_core  mesh link from the west neighbour
link_e_out   out  544    clk_core  link_w_in after two flop stages
link_e_in    in   544    clk_core  mesh link from the east neighbour
link_w_out   out  544    clk_core  link_e_in after two flop stages
cfg_req      in   1      clk_cfg   register request
cfg_write    in   1      clk_cfg   1 for a write, 0 for a read
cfg_addr     in   8      clk_cfg   register address
cfg_wdata    in   32     clk_cfg   write data
cfg_ack      out  1      clk_cfg   acknowledge, from a register
cfg_rdata    out  32     clk_cfg   read data, from a register
scan_en      in   1                scan shift enable and clock gate test enable
test_mode    in   1                holds every synchronized reset inactive
scan_in      in   27               scan chain inputs
scan_out     out  27               scan chain outputs
===========  ===  =====  ========  ========================

In functional use you tie scan_en and test_mode to 0.


Operand stream
==============

A beat is transferred at a rising edge of clk_core where op_valid and
op_ready are both 1. op_ready comes from a register and never depends on
op_valid in the same cycle. While op_ready is 0 the source may drive op_valid
and op_data to any value, and it may withdraw a beat that has not been taken.

A vector of 64 complex values takes 32 beats. Beat n of a vector carries the
values 2n and 2n + 1:

=======  ========================
bits     contents
=======  ========================
63:0     real part of value 2n
127:64   imaginary part of value 2n
191:128  real part of value 2n + 1
255:192  imaginary part of value 2n + 1
=======  ========================

Value k of the row vector A[r, p] is A(r, 64p + k), and value k of the column
vector B[p, c] is B(64p + k, c). Every part is an IEEE 754 binary64 number.

The stream order depends on the held operand (JOB.hold_columns):

* With rows held, each pass p from 0 to P - 1 sends, for each row r from 0
  to R - 1, the row vector A[r, p] followed by the column vectors B[p, 0] to
  B[p, C - 1].
* With columns held, each pass p sends, for each column c from 0 to C - 1,
  the column vector B[p, c] followed by the row vectors A[0, p] to
  A[R - 1, p].

A job therefore takes exactly 32·P·R·(1 + C) beats with rows held and
32·P·C·(1 + R) beats with columns held. op_ready is 0 outside a job. It rises
only after the core has taken the job's start, and it stays 0 once the job's
last beat has been taken. Within a job op_ready falls whenever staging has no
room, and the source waits.


Results
=======

A result is transferred at a rising edge of clk_core where res_valid and
res_ready are both 1. Once res_valid is 1 it stays 1, and res_data holds its
value, until the result is taken. A core reset is the only exception. The
sink may drive res_ready in any pattern, and no result is lost or repeated.

========  ========================
bits      contents
========  ========================
63:0      real part of the element
127:64    imaginary part of the element
========  ========================

A job returns R·C results after its last pass, in element order. With rows
held the results follow in row-major order (element r·C + c), and with
columns held in column-major order (element c·R + r). A refused job returns
no result.


Register port
=============

Handshake
---------

A transfer happens at a rising edge of clk_cfg where cfg_req and cfg_ack are
both 1. You hold cfg_req, cfg_write, cfg_addr and cfg_wdata stable from the
rise of cfg_req until that edge. cfg_ack is 1 for exactly one cycle for each
transfer, and cfg_rdata is valid in that cycle (0 for a write). Outside that
cycle cfg_rdata has no meaning.

cfg_ack rises at the first clk_cfg edge that samples cfg_req at 1, unless the
request has to wait, and the transfer is at the next edge. A request is
acknowledged at the edge at which cfg_ack rises. For a read, cfg_rdata is
loaded at that edge with the value that the register holds just before it.
Requests to JOB and START can wait, as the table in Where requests meet
gives. The port serves one request at a time, so a waiting request holds off
every later one.

You may keep cfg_req at 1 and present the next request in the cycle after the
acknowledge. The register file acknowledges at most every second cycle.

Register map
------------

=======  ======  ======  =====  ========================
address  name    access  reset  contents
=======  ======  ======  =====  ========================
0x00     JOB     RW      0      job shape and held operand
0x01     START   W              a write with bit 0 at 1 requests a start, reads 0
0x02     STATUS  RO             job and reset status
others                          read 0, writes are ignored and acknowledged
=======  ======  ======  =====  ========================

A write to STATUS is ignored and acknowledged. A write to START with bit 0 at
0 has no effect.

.. table:: JOB fields

   ======  ============  ========================
   bits    field         meaning
   ======  ============  ========================
   7:0     R - 1         rows of the block, less one
   15:8    C - 1         columns of the block, less one
   23:16   P - 1         passes of 64 in the depth, less one
   24      hold_columns  0 holds rows, 1 holds columns
   31:25                 read 0, writes ignored
   ======  ============  ========================

.. table:: STATUS fields

   =====  ==============  ========================
   bit    field           meaning
   =====  ==============  ========================
   0      busy            a start has been taken and not every result of its job has been taken at the port
   1      core_in_reset   the core domain is in reset, or the answer to a START that a core reset cut off has not yet crossed
   2      refused         the last start taken was refused (P > 1 and R·C > 128)
   3      overflow        a merged sum left the 120-bit range (revision B), reads 0 in revision A
   31:4                   read 0
   =====  ==============  ========================

busy and refused are set in the core and reach STATUS through two-flop
synchronizers. Counted from the clk_core edge at which the core changes them,
a STATUS read acknowledged at the first or second clk_cfg edge after it
returns the previous value, a read at the third edge returns either value,
and every read from the fourth edge returns the new value. From the
acknowledge of a START on, STATUS shows that start. busy reads 1 until the
job's last result has been taken, and then returns to 0: the core clears it
at the second clk_core edge after the edge at which the last result is
taken, and the read timing above counts from that edge. A refused start
leaves busy at 0 and sets refused, which stays 1 until the next start is
taken. A core reset clears busy and refused at the first clk_core edge after
rst_core_n falls.

core_in_reset reads a copy of the core reset that changes only at clk_cfg
edges. It is set at the second clk_cfg edge after rst_core_n falls and
cleared at the fourth edge after rst_core_n rises. Each of these edges can be
one later where rst_core_n changes within the setup window of an edge. A
STATUS read acknowledged from the third edge after the fall up to and
including the fourth edge after the rise returns 1, so even a core reset
shorter than a clk_cfg cycle is seen. After a core reset that cut off a
START (Where requests meet, core reset while a START waits), core_in_reset
reads 1 for longer: until the core has taken that START again and its
answer, busy or refused, has crossed into clk_cfg. Every read acknowledged
after the tenth clk_cfg edge after rst_core_n rises shows it at 0, and the
first read that shows it at 0 shows that start as any read after a START's
acknowledge does.

The copy of the core reset, without that extension, holds JOB and START
accesses. An access first sampled at the first or second edge after the
fall is served as usual, a later one waits, and a waiting access is
acknowledged from the fifth edge after the rise (Where requests meet gives
the outcome).
The copy clears two edges after the register file's synchronizer of
rst_core_n, so once core_in_reset reads 0 the synchronizers from the core
(start acknowledge, busy and refused) hold no value sampled before the core
reset.

Overflow status
---------------

In revision B, STATUS.overflow shows whether a sum of the last job left its
120-bit range (ZGEMM tile specification, section Revision B provisions). The
combiner sets a sticky flag at such an overflow and clears it when the next
job's first element reaches it. The flag crosses into clk_cfg through a
two-flop synchronizer without reset, and reads follow a change of the
combiner's flag by the same clk_cfg edges as they follow a change of busy.

Unlike busy and refused, overflow does not follow a START at once. It keeps
the previous job's value until the first element of the new job reaches the
combiner. Read it once busy is 0 to get a value that belongs to the job
alone.

.. table:: STATUS.overflow by event

   ==============================================  ========================
   event                                           STATUS.overflow
   ==============================================  ========================
   overflow in an element without special vectors  set, and 1 until one of the clears below
   end of a job, once a read shows busy at 0       1 exactly when the job had such an overflow
   START of a job that is not refused              previous value until the job's first element reaches the combiner, then cleared
   START of a refused job                          unchanged
   write to STATUS                                 ignored
   rst_core_n alone                                cleared, and every read acknowledged from the fifth clk_cfg edge after rst_core_n falls returns 0
   rst_cfg_n alone                                 unchanged, and the first read after the reset shows the combiner's flag
   both resets                                     0 once the core reset has cleared the flag
   ==============================================  ========================

A read that shows busy at 0 after a job that was not refused shows every
overflow of that job and none of an earlier job. The combiner's flag rises
at least two clk_core cycles before the overflowing element's result is
valid at res_valid, and it is cleared at least 13 clk_core cycles before the
job's first result, while busy falls only after the job's last result has
been taken. Both bits cross through equal synchronizers, so no read sees busy
fall before the overflow status of its job.

An element with a NaN or infinity operand returns NaN in both parts
whatever its sums are, and it reports no overflow from its first special
pass on. A job of such elements alone can therefore leave overflow at 0.

Starting a job
--------------

A START write with bit 0 at 1 copies JOB into a snapshot and requests a
start from the core. The core takes the start when it is idle, which means
that every result of the previous job has been taken at the port, and once
the cfg domain has seen the core's last reset. The job then runs with the
snapshot's values, and later writes to JOB affect only the next start. The
write is acknowledged once the core has taken the start and core_in_reset is
0. A START with nothing to wait for is acknowledged at the fourth clk_cfg
edge after the edge that first samples it. A further START is accepted only
after the core has withdrawn the acknowledge of the previous one.

A refused start is taken and acknowledged like any other. The core accepts no
beat for it and sends no result.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - START while a job runs
     - The write waits with cfg_ack at 0 until the job's last result has been
       taken, and is then taken and acknowledged. No other access is served
       meanwhile, so you poll STATUS.busy before START. A read of START and a
       write with bit 0 at 0 are acknowledged at once, except while the core
       is in reset.
   * - START while the core is in reset
     - The write waits until the core is out of reset and the cfg domain has
       seen the reset. The core then takes the start and the write is
       acknowledged.
   * - core reset while a START waits
     - The running job is aborted. The waiting START is taken after the reset
       and runs with the values written, and the write is then acknowledged.
       A START acknowledged at the first or second clk_cfg edge after
       rst_core_n falls, before core_in_reset shows the reset, was taken by
       the core before the reset. It is taken again after the reset and runs
       with the values written. STATUS.core_in_reset reads 1 until the
       core's answer to it has crossed, so every read that shows
       core_in_reset at 0 shows that start: busy at 1 for an accepted shape,
       refused at 1 and busy at 0 for a refused one.
   * - START before the core has withdrawn its last acknowledge
     - The write waits until the acknowledge is seen low, then proceeds as
       above.
   * - JOB write while a job runs
     - Acknowledged at once. It changes JOB for the next start and never the
       running job.
   * - JOB or START access while the core is in reset
     - An access first sampled from the third clk_cfg edge after rst_core_n
       falls waits, a read of JOB or START too, and is acknowledged from
       the fifth edge after rst_core_n rises, even where
       STATUS.core_in_reset still reads 1 for a START that the reset cut
       off. A START write waits further until the core has taken it, as the
       rows above give. An access first sampled at the first or second
       edge after the fall is served as usual. A JOB write then completes
       whole, and a START copies JOB, waits out the reset and is taken
       after it.
   * - cfg reset while a START waits
     - The write is abandoned without an acknowledge. If the core took the
       start before the request fell, that job runs with the values written,
       and otherwise it never runs. A START that you hold through the reset
       (cfg_req at 1) is answered after the release as a new START, which
       copies JOB as the reset left it (0). If you drop cfg_req during the
       reset and no other job was running, STATUS.busy tells you after the
       reset whether the abandoned start was taken. A cfg reset also abandons
       a START that a core reset made the core take again, and that job never
       runs.
   * - START after a cfg reset
     - Waits until the core's acknowledge of any abandoned start is seen low.
   * - cfg reset while a job runs
     - The job continues and every result is delivered.
   * - STATUS or unmapped address
     - Never waits, except during a cfg reset.
   * - STATUS read in the clk_cfg cycle of a new overflow (revision B)
     - Returns the previous value. The overflow shows from the third or
       fourth clk_cfg edge after the combiner's flag rises (see Overflow
       status).
   * - operand beats beyond the job's count
     - Not taken. op_ready stays 0 until the next start.
   * - beats of an aborted job
     - Taken as the next job's data if they are still offered after the next
       start. The source must discard an aborted job's remaining beats before
       it requests the next start.
   * - slicer read and stream write on one staging bank
     - The slicer goes first and the stream write waits, which shows only as
       op_ready at 0. The order between the two slicers is free and not
       visible at the ports.
   * - plane read and plane write on one engine address
     - They never meet. A slot is rewritten only after the last read of each
       of its words (ZGEMM tile specification, section Units and memories).
   * - partial-sum read and write
     - They never meet. Each element reads its word and then writes it, in
       different cycles, once a pass, and the accesses of two elements are
       at least 56 cycles apart.
   * - res_ready held at 0
     - Results wait in the skid buffer and the combiner's FIFO, and issue
       stops at an element boundary once 6 results are outstanding.


Resets
======

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. No port accepts a transfer while the logic
behind it is in reset, except that a transfer at the first clock edge of a
reset can complete a result offered or a request acknowledged before the
reset, as the table gives.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - what you see
   * - rst_core_n alone
     - The running job is aborted and its remaining results are lost.
       op_ready falls as soon as rst_core_n falls and stays 0 until the core
       takes the next start. res_valid falls at the first clk_core edge after
       rst_core_n falls, and a result transferred at that edge belongs to the
       aborted job. STATUS.core_in_reset reads 1, and JOB and START accesses
       wait, with the edges given under STATUS fields. A waiting START is
       taken after the reset. JOB and the snapshot keep their values. The
       register port keeps working.
   * - rst_cfg_n alone
     - cfg_ack falls at the first clk_cfg edge after rst_cfg_n falls, and a
       transfer at that edge completes a request that was acknowledged before
       the reset. JOB returns to 0 (R = C = P = 1, rows held) and a waiting
       START is abandoned. The running job, the operand stream and the result
       stream continue. STATUS shows the core's state through synchronizers
       without reset.
   * - either
     - The mesh link keeps forwarding, because its flops have no reset.

The first access after each reset is handled as follows:

* After a core reset, an operand beat offered in the first clk_core cycle is
  not taken, because op_ready stays 0 until a start is taken. A result sink
  that is ready sees no result. A JOB or START request first sampled from
  the third clk_cfg edge after rst_core_n falls waits, and is acknowledged
  from the fifth edge after the rise. A STATUS read is answered at once,
  and one acknowledged from the third edge after the fall up to the fourth
  edge after the rise shows core_in_reset at 1 (later where a START was cut
  off, as STATUS fields gives).
* After a cfg reset, cfg_ack stays 0 until the synchronized reset is released
  two clk_cfg edges after rst_cfg_n rises. A request held across the release
  is then answered as a new request by the usual rules, so a held START
  copies JOB as the reset left it. JOB reads 0, STATUS shows the core's
  state, and START waits as the table above gives.


Mesh link
=========

Bit n of link_w_in appears on link_e_out[n] two clk_core cycles later, and
bit n of link_e_in on link_w_out[n] two cycles later. The path has no logic
and no reset and forwards in every cycle, through either reset. The outputs
are unknown until two clk_core edges have passed after power-up. In shift
mode the link flops are part of the scan chains, so the outputs carry scan
data.


Scan ports
==========

Each partition copy has chains of its own, which take these bits of the
tile's scan ports:

=================  ==========
chains             bits
=================  ==========
engine k (0 to 3)  3k + 2 to 3k
combiner           16 to 12
top                26 to 17
=================  ==========

Until the netlist is stitched, scan_in is unused and scan_out is 0.


Engine ports
============

zgemm_engine is placed four times (u_engine0 to u_engine3). All its ports are
on clk_core.

==============  ===  =====  ========================
port            dir  width  description
==============  ===  =====  ========================
clk_core        in   1      clock
rst_n           in   1      synchronized core reset, registered once inside
scan_en         in   1      scan enable and clock gate test enable
scan_in         in   3      scan chain inputs
scan_out        out  3      scan chain outputs
wr_a_en         in   1      write the row planes
wr_a_addr       in   7      {slot, chunk, plane}
wr_a_re         in   64     row real digits, lane L in bits 8L + 7 to 8L
wr_a_im         in   64     row imaginary digits
wr_b_en         in   1      write the column planes
wr_b_addr       in   7      {slot, chunk, plane}
wr_b_re         in   64     column real digits
wr_b_im         in   64     column imaginary digits
rd_valid        in   1      read request
rd_a_addr       in   7      row plane address {slot, chunk, i}
rd_b_addr       in   7      column plane address {slot, chunk, j}
rd_weight       in   3      i + j
rd_first        in   1      first pair of the element (chunk 0, cycle 0)
rd_last         in   1      last pair of the element (chunk 7, cycle 6)
term_valid      out  1      terms valid
term_s1         out  19     S1, signed
term_s2         out  19     S2, signed
term_s3         out  21     S3, signed
term_weight     out  3      rd_weight of the request
term_first      out  1      rd_first of the request
term_last       out  1      rd_last of the request
==============  ===  =====  ========================

Every input is registered at the boundary and every output comes from a
register. A read request in cycle n gives its terms in cycle n + 5. A write in
cycle n can be read by a request in cycle n + 2 or later. A read and a write
of one address never come in the same cycle. The term sums have no meaning
while term_valid is 0.

With ar[L] and ai[L] the signed digits of lane L in the row real and
imaginary words at rd_a_addr, and br[L] and bi[L] those of the column words
at rd_b_addr, the terms are

.. code-block:: text

   term_s1 = sum over L = 0..7 of ar[L]*br[L]
   term_s2 = sum over L = 0..7 of ai[L]*bi[L]
   term_s3 = sum over L = 0..7 of (ar[L] + ai[L])*(br[L] + bi[L])

All four engines run in lockstep. The combiner uses the valid and tags of
engine 0 only, and the top leaves term_valid, term_first and term_last of
engines 1 to 3 unconnected.


Combiner ports
==============

zgemm_combiner is placed once (u_combiner). All its ports are on clk_core.
N runs from 0 to 3.

===============  ===  =====  ========================
port             dir  width  description
===============  ===  =====  ========================
clk_core         in   1      clock
rst_n            in   1      synchronized core reset, registered once inside
scan_en          in   1      scan enable and clock gate test enable
scan_in          in   5      scan chain inputs
scan_out         out  5      scan chain outputs
e0_term_valid    in   1      terms valid, from engine 0
e0_term_first    in   1      first term set of the element
e0_term_last     in   1      last term set of the element
eN_term_s1       in   19     S1 of engine N
eN_term_s2       in   19     S2 of engine N
eN_term_s3       in   21     S3 of engine N
eN_term_weight   in   3      weight code of engine N
elem_valid       in   1      element descriptor valid
elem_scale       in   13     pass scale S = Ea + Eb, two's complement
elem_special     in   1      either vector of this pass is special
elem_index       in   7      element index within the pass, mod 128
elem_first_pass  in   1      no stored partial sum to merge
elem_last_pass   in   1      round and send, otherwise store the partial sum
out_valid        out  1      result sent, one cycle for each result
out_data         out  128    result, real part in 63:0, imaginary in 127:64
out_credit       in   1      one pulse for each skid buffer entry freed
===============  ===  =====  ========================

Every input is registered at the boundary and every output comes from a
register. The descriptor of an element comes with elem_valid in cycle n,
5 cycles before its last term set (e0_term_last in cycle n + 5). The partial
sum of the element is kept in bank elem_index[0] at address elem_index[6:1].

Each cycle with e0_term_valid at 1 adds the real term
sum(eN_term_s1 - eN_term_s2) and the imaginary term
sum(eN_term_s3 - eN_term_s1 - eN_term_s2), each engine's term at the weight
2^(8·(12 - eN_term_weight)), to the running sums, which e0_term_first clears
first. After the last term set the sums are merged, then stored or rounded as
the descriptor says (ZGEMM tile specification, sections Accumulation and pass
merge and Rounding and special values).

A last term set at the inputs in cycle n gives out_valid in cycle n + 9, or
n + 10 at most, when the combiner holds a credit. Results leave in the order of their descriptors. The combiner
sends a result only while it holds a credit. It holds 2 credits after reset,
spends one with each out_valid and gets one back with each out_credit.

Revision B adds one output on the combiner's north edge, in the pin slot
that revision A reserves.

===============  ===  =====  ========================
port             dir  width  description
===============  ===  =====  ========================
status_overflow  out  1      sticky overflow flag, from a register, synchronized into the register file
===============  ===  =====  ========================

Its set, clear and timing are given in the ZGEMM tile specification, section
Revision B provisions.
