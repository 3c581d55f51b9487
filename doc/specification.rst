=========================
ZGEMM tile specification
=========================

The ZGEMM tile computes complex double-precision dot products for matrix
multiplication by integer emulation. Every FP64 significand of a vector is
aligned to one shared exponent and cut into seven signed 8-bit digits. Four
engines multiply digit planes with the three-product (Gauss) form, and a
combiner adds the products exactly in 120-bit integers and rounds the result
back to FP64. The tile is one of 256 in the accelerator and passes the chip's
east-west mesh link through two flop stages in each direction.

The tile is built in ASAP7 for clk_core at 1.067 GHz as a top level
(zgemm_tile) with two hardened partitions, the engine (zgemm_engine, placed
four times) and the combiner (zgemm_combiner, placed once). What you see at
the ports and registers is specified in the ZGEMM tile interface, and the
chip-level use in the ZGEMM tile integration notes.


Function
========

Jobs
----

A job computes an R by C block of the product A·B over a depth of 64·P.
R, C and P each range from 1 to 256, and you set them, together with the
operand that is held, in the JOB register before you write START. A job with
P greater than 1 and R·C greater than 128 is refused, because the
partial-sum store holds 128 elements.

Operands arrive as vectors of 64 complex values. The row vector A[r, p] is row
r of A over the K-slice p (depth 64p to 64p + 63), and the column vector
B[p, c] is column c of B over the same slice. One operand is held while the
other streams past it. With rows held, each pass sends every row vector
followed by all C column vectors, and the elements of a pass are computed in
row-major order. With columns held the roles swap and the elements follow in
column-major order. Element (r, c) of pass p is computed once both of its
vectors have been staged and sliced. Results leave after the last pass in
element order, one complex value per result beat. The beat layout and the
exact stream order are given in the ZGEMM tile interface, section Operand
stream.

Shared exponent and digits
--------------------------

The top finds one shared exponent for each vector, over the real and
imaginary parts of all 64 values, while the vector is written into staging.
The true exponent of a finite nonzero part is e - 1023 for a normal number and
-1074 + m for a subnormal one, where m is the bit position of the leading one
of its fraction. Emax is the largest true exponent among the finite nonzero
parts of the vector. A vector with no finite nonzero part is a zero vector
with Emax = -1074. The vector's scale E = Emax - 53 is the weight of bit 0 of
its integers.

Each part x becomes a 56-bit two's-complement integer
``X = sign(x) * floor(|x| * 2^(53 - Emax))``. The magnitude is truncated
before the sign is applied, so X is rounded toward zero. The largest part of
the vector has its leading one at bit 53, so the magnitude of X is below 2^54.
This holds for a vector of subnormal numbers as well. Its parts are shifted left until the
true leading one reaches bit 53, so the slicers shift in both directions.

X is recoded into seven signed digits d0 (most significant) to d6, each from
-128 to 127, with ``X = sum(d_i * 2^(8*(6 - i)))``. The digits are read off
``Y = X + 0x80808080808080 (mod 2^56)``. Digit i is byte 6 - i of Y with its
top bit inverted, taken as a signed byte. Every X below 2^54 in magnitude
recodes this way. A leading one at bit 54 would not, because values above
about 1.992·2^54 carry 128 into d0.

A vector is special when any of its parts has the exponent field 0x7FF (NaN
or infinity). The integers of a special vector are unspecified, because the
result is NaN in any case.

Digit pairs and Gauss sums
--------------------------

The dot product of a row vector a and a column vector b is formed from digit
pairs (i, j). Only the 28 pairs with i + j at most 6 are computed. Pair (i, j)
carries the weight ``W = 2^(8*(12 - i - j))``, which runs from 2^96 down to
2^48. For lane k let ar and ai be digit i of the real and imaginary parts of
a_k, and br and bi digit j of those of b_k. The pass sum of the element is

.. code-block:: text

   real = sum over k, (i, j) of W * (ar*br - ai*bi)
   imag = sum over k, (i, j) of W * ((ar + ai)*(br + bi) - ar*br - ai*bi)

in units of 2^S, where S = Ea + Eb is the pass scale. The dropped pairs and
the truncation are part of the defined function. The reference model and the
RTL agree bit for bit, and the result can differ from the correctly rounded
dot product in its last bits.

The engines form three lane sums for each pair, S1 = sum(ar·br),
S2 = sum(ai·bi) and S3 = sum((ar + ai)·(br + bi)), the last on 9-bit
pre-added digits. The combiner subtracts after the reduction. Pre-adding once
and subtracting after the reduction leaves plain signed multipliers in the
lanes, as described in Karatsuba Matrix Multiplication and its Efficient
Custom Hardware Implementations, sections 2-Digit Karatsuba Scalar
Multiplication (KSM2) and Karatsuba Matrix Multiplication (KMM)
Architectures. Because the digits are integers, the three-product form gives
exactly the sums of the four-product form, as noted for fixed-point data in
Algebraic Enhancements for GEMM & AI Accelerators, section Champ
d'application et contraintes.

A pass sum is below 2^115 in magnitude, and its lowest 48 bits are zero
because the lowest weight kept is 2^48.

Accumulation and pass merge
---------------------------

Within a pass the combiner adds the terms of all 56 cycles into a 120-bit
two's-complement running sum for each part. The first term set of an element
clears the sum. The sum is exact because a pass sum stays below 2^115.

Passes are merged outside the one-cycle loop. Between passes the partial-sum
store keeps, for each element, the two sums, the scale and a sticky special
flag. A sum counts as zero when both of its parts are zero. The incoming pass
is merged by the first rule that applies:

1. In the element's first pass the incoming sums and scale are stored.
2. An incoming zero sum leaves the stored sums and scale unchanged.
3. A stored zero sum is replaced by the incoming sums with their own scale,
   unshifted.
4. Otherwise the sums with the smaller scale are shifted right arithmetically
   (toward minus infinity) by the scale difference and added to the others
   modulo 2^120. The larger scale is kept. A shift of 120 bits or more gives
   0 or -1.

In every pass the special flag is ORed with the special flags of both vectors.

Rules 2 and 3 keep a zero pass from carrying a scale into the element. Without
them a pass that sums to zero at a large scale would shift the next pass's sum
away. A single pass sum loses nothing when it is shifted by up to
48 bits. A pass sum is a multiple of 2^48 below 2^115, so 16 passes give at
most 16·(2^115 - 2^48), which is below 2^119, and no job of 16 passes or fewer
can leave the range. A deeper job can. The smallest such case is 17 passes of
(2 - 2^-52)(1 + i) against (2 - 2^-52)(1 - i), whose pass sum is
2^115 - 2^63. With 1.75 + 1.75i against 1.75 - 1.75i it takes 21 passes.
Revision A wraps such a sum modulo 2^120, and revision B returns NaN (see
Revision B provisions).

Rounding and special values
---------------------------

After the last pass each part is rounded to nearest even from its 120-bit sum
times 2^S to FP64, with overflow to infinity and gradual underflow into the
subnormals. A zero sum gives +0.0. If the element's special flag is set, both
parts are the default quiet NaN 0x7FF8000000000000. Note that this includes
an infinity times a finite value, which gives NaN rather than infinity.


Schedule and throughput
=======================

The K dimension of a pass is cut into chunks of K_LANES = 8 lanes, so a pass
has 8 chunks and chunk k holds values 8k to 8k + 7. The 28 pairs of a chunk are
spread over the four engines in 7 cycles by a fixed table. Number the pairs n
in order of increasing i + j and, for one value of i + j, increasing i. Pair n
is computed by engine n mod 4 in cycle n div 4 of every chunk.

.. table:: Pair table, (i, j) by cycle and engine

   =====  ========  ========  ========  ========
   cycle  engine 0  engine 1  engine 2  engine 3
   =====  ========  ========  ========  ========
   0      (0, 0)    (0, 1)    (1, 0)    (0, 2)
   1      (1, 1)    (2, 0)    (0, 3)    (1, 2)
   2      (2, 1)    (3, 0)    (0, 4)    (1, 3)
   3      (2, 2)    (3, 1)    (4, 0)    (0, 5)
   4      (1, 4)    (2, 3)    (3, 2)    (4, 1)
   5      (5, 0)    (0, 6)    (1, 5)    (2, 4)
   6      (3, 3)    (4, 2)    (5, 1)    (6, 0)
   =====  ========  ========  ========  ========

Every engine computes one pair in every cycle, so a pass takes 56 cycles. An
element of depth 64 completes every 56 cycles, which at 0.937 ns is about
19 million elements a second for each tile. This holds when every held vector
serves at least two elements. With rows held, a row of C elements needs
32·(1 + C) beats of stream against 56·C engine cycles, which fits for C of 2
or more. With C = 1 every element needs two new vectors, which are 64 beats.
Each slicer starts a vector only at the end of its seven-cycle frame, so an
element takes a whole number of frames in steady state, and the 64 beats
need more than 9 frames even at one beat a cycle. In 10 frames (70 cycles)
each slicer spends 56 cycles on its vector, and both slicers are busy for 42
of them. In those 42 cycles the staging banks leave the stream 6 beats in
every 7 cycles, and op_ready falls for one cycle in every 7. The other 28
cycles take a beat each, which gives exactly the 64 beats, so such a job runs
at 70 cycles an element. The same holds with columns held and R = 1. The
reference model's timing plan applies the rate of 6 beats in 7 cycles to
every beat of such a job, which bounds it at 76 cycles an element. Hold the
columns instead.

The stream runs faster than the engines (32 beats against 56 cycles a
vector). Staging has four vector slots, so the stream can run ahead and hide
the change from one held vector to the next.


Units and memories
==================

========  =============  ========================
level     unit           function
========  =============  ========================
top       operand input  port registers and skid buffer on the operand stream
top       staging        two single-port 64x256 SRAMs holding four vector slots, each word of a slot in the bank of its parity
top       exponent       shared exponent and special flag of each vector, found during the write
top       slicers        one for row vectors and one for column vectors, each writing one plane word pair a cycle to all four engines
top       issue          job sequencer, pair table, engine read addresses, element descriptors and result credits
top       registers      register file on clk_cfg with the start handshake and the status synchronizers
top       result port    two-entry skid buffer beside the north pins, the only register on the live res_ready
top       link           two flop stages each way on the 544-bit mesh link, without reset or logic
engine    planes         four dual-port 128x64 register files for row real, row imaginary, column real and column imaginary digits
engine    lanes          pre-adders and 24 signed multipliers (8 lanes of 8x8, 8x8 and 9x9)
engine    reduction      three 8-input adder trees in carry-save form and the output registers with weight and tags
combiner  align          real and imaginary terms of each engine, shifted by weight and compressed to two vectors per part
combiner  accumulate     the one-cycle carry-save loop of the two running sums
combiner  merge          carry-propagate add, pass merge and the partial-sum store of two 64x256 SRAMs
combiner  round          leading-zero count, normalization, rounding and special values
combiner  result         four-entry result FIFO that sends to the top's skid buffer by credit
========  =============  ========================

Staging word w (0 to 31) of slot s is kept in bank w mod 2 at address
16·s + w div 2. Each bank serves one access a cycle. The slicers have
priority over the stream write, so a full or busy staging memory shows as
op_ready low.

A slicer reads the four words of a chunk, shifts each part to the shared
exponent, recodes it and writes one plane word pair a cycle, the real and
imaginary digit words of one chunk and one plane. It takes 56 cycles a
vector, chunk 0 planes 0 to 6 first. An engine word holds the digits of one
plane for the 8 lanes of a chunk, lane L in bits 8L + 7 to 8L, at address
{slot, chunk, plane}. A vector fills 56 words, so each register file holds
two slots (112 of its 128 words). The issue unit reads one slot while the
slicer writes the other.

A new vector may be written into a slot while the last element that reads the
slot's previous vector is still running, provided that the first write into
the slot comes at least 7 cycles after that element's first read. Writes and
reads both advance one chunk every 7 cycles, and the last read of a plane word
falls at most 6 cycles after the first read of its chunk, so every word is
overwritten only after its last read. A plane read and a plane write never
meet on one address.

The partial-sum store keeps element e of a pass in bank e mod 2 at address
(e mod 128) div 2. Its word is laid out as follows.

=======  ========================
bits     contents
=======  ========================
119:0    real sum
239:120  imaginary sum
252:240  scale S, two's complement
254:253  guard bits, written as zero in revision A
255      sticky special flag
=======  ========================

The 20 macros are kit fakerams behind the project's wrappers, each with a
behavioral model for simulation.

===============  ==================  ==============  =====  ============  ============  =========
macro            kit cell            wrapper         count  size (um)     placed in     power
===============  ==================  ==============  =====  ============  ============  =========
operand staging  fakeram7_64x256     sram_64x256     2      33.25 x 46.8  top           2 mW each
digit planes     fakeregfile_128x64  regfile_128x64  16     8.36 x 33.6   4 per engine  3 mW each
partial sums     fakeram7_64x256     sram_64x256     2      33.25 x 46.8  combiner      2 mW each
===============  ==================  ==============  =====  ============  ============  =========


Pipeline and latency
====================

The element latency is counted from the engine memory read of an element's
last pair (cycle 0) to the first cycle in which its result is valid at
res_valid. The specification's budget is 16 cycles. The plan uses 15, which
leaves one cycle in hand.

========  ========  ========================
cycle     level     stage
========  ========  ========================
0         engine    plane read, address from the boundary input register
1         engine    plane data registered beside the macro pins
2         engine    pre-add and partial products
3         engine    lane reduction in carry-save form
4         engine    output registers (S1, S2, S3, weight and tags)
5         combiner  input registers, after a top-level wire without a flop
6         combiner  real and imaginary terms, alignment and compression
7         combiner  accumulate loop
8 to 9    combiner  carry-propagate add
10        combiner  merge with the stored partial sum
11 to 12  combiner  leading-zero count and normalization
13        combiner  rounding
14        combiner  result FIFO output register
15        top       skid buffer beside the north pins, result valid at the port
========  ========  ========================

The running sum is kept in carry-save form, so the loop is one 4:2 compressor
and a select, and the carry-propagate add follows outside the loop. The
reference model writes the same update as a clear-or-hold select and a 120-bit
three-input add. The RTL is free to restructure the loop but stays cycle-exact
at the ports.


Flow control
============

The datapath never stalls inside an element. Backpressure acts only at
element boundaries, through the issue unit.

The issue unit starts an element when its row and column planes are complete
and fewer than 6 results are outstanding. Outstanding results are the
last-pass elements issued whose results have not yet been taken at the
result port. The combiner's result FIFO holds 4 results and the top's skid
buffer 2, so the rule reserves an entry for every element that is started,
and a stall of res_ready of any length stops issue without losing or
repeating a result. Elements of an earlier pass produce no result and need no
entry.

The skid buffer is the only register driven by the live res_ready, so every
partition boundary stays registered. The combiner starts with 2 credits,
spends one for each result it sends and gets one back for each skid entry
that empties.


Clocks, resets and modes
========================

=====================  =====  ========================
name                   kind   value
=====================  =====  ========================
clk_core               clock  0.937 ns (1.0672 GHz), uncertainty 28 ps setup and 8 ps hold
clk_cfg                clock  5.0 ns, asynchronous to clk_core, uncertainty 150 ps setup and 8 ps hold
rst_core_n, rst_cfg_n  reset  active low, asserted asynchronously, released through a two-stage synchronizer in its own domain
func                   mode   both clocks at their periods, scan_en and test_mode at 0
shift                  mode   both clocks at 10 ns (100 MHz), scan_en and test_mode at 1
=====================  =====  ========================

clk_core is constrained at 0.937 ns because 0.9375 ns would give 1.0667 GHz,
just below the 1.067 GHz target.

Every functional flop has a synchronous reset or none, because no ASAP7 scan
flop has an asynchronous reset. Only the reset synchronizer flops are cleared
asynchronously, and they are not scanned. The synchronized core reset reaches
each partition as the ordinary input rst_n and is registered once inside it.
test_mode holds every synchronized reset inactive.

The two domains meet in the register file. A START write copies JOB into a
snapshot register, which has no reset, and raises a start request. The core
takes the start when it is idle, copies the snapshot into its own job
registers and acknowledges. The cfg side acknowledges the write only after
the core has taken it. A reset synchronizer on clk_cfg, driven by rst_core_n,
gives the cfg domain a core-in-reset flag that even a short core reset sets.
The register file decodes and reads that flag only through a two-flop copy,
because the flag rises as soon as rst_core_n falls. The copy clears two edges
after the flag, once the synchronizers from the core hold no value sampled
before the reset. It shows a reset two edges late, so the start request stays
up for two cycles after the acknowledge, and a start whose acknowledge
followed a reset that the copy had not yet shown is requested again and
taken after the reset. After a core reset the core takes no start until the
cfg domain has returned, through a synchronizer, that it has seen the reset.
Status bits and the start acknowledge cross through two-flop synchronizers
without reset.

A reset of one domain alone has these effects on the tile's state. The
port-level rules, and the first access after each reset, are given in the
ZGEMM tile interface, section Resets.

================  ==================================  ========================
reset             cleared                             kept
================  ==================================  ========================
rst_core_n alone  the job, staging, the engine and    the register file and the snapshot
                  combiner pipelines, the result
                  FIFO and the skid buffer
rst_cfg_n alone   the registers (to their defaults)   the snapshot, the job and all clk_core state
                  and the start request
================  ==================================  ========================

Neither reset touches the mesh link, whose flops have no reset and forward
data in every cycle.


Partitions and boundary budgets
===============================

Each partition registers every input at its boundary and drives every output
from a register. On a path between two partitions, each partition keeps 20%
of the period (187 ps) for its own side, and the top's wire gets the rest,
less uncertainty and derate. In a partition's own constraints every boundary
port therefore carries an external delay of 80% of the period (750 ps). The
5% derate is taken on the whole data path and the uncertainty is counted
once.

.. table:: Budgets at 0.937 ns

   ===================================  ===========================  ===========
   path                                 derivation                   budget (ps)
   ===================================  ===========================  ===========
   partition side of a boundary path    0.2 x 937                    187
   top wire, partition to partition     (937 - 28) / 1.05 - 2 x 187  491
   top wire, partition to top register  (937 - 28) / 1.05 - 187      678
   operand pins to port registers       (937 - 28 - 420) / 1.05      466
   result registers to pins             (937 - 28 - 375) / 1.05      509
   link pins to and from link flops     (937 - 28 - 470) / 1.05      418
   register port pins, on clk_cfg       (5000 - 150 - 2000) / 1.05   2714
   ===================================  ===========================  ===========

The longest partition-to-partition wire, from engine 0 or engine 2 to the
combiner, is at most about 180 um, which repeaters cover well within 491 ps.
Flat timing of the engine-to-combiner paths checks the split, including the
clock derate that the table leaves out.


Floorplan
=========

The die is a 2:1 rectangle. It was estimated at 364 x 182 um before the
first synthesis, and RTL freeze fixes it from the measured areas (see
Measured areas at RTL freeze below). Utilization counts standard cells and
macros over the core area, without fill.

.. code-block:: text

   north:      op pins (west half)           res pins (east half)
   +------+---------+--------------------------------+---------+------+
   | link | E0      | operand registers, staging     | E2 (MY) | link |
   | W    |         | SRAMs, exponent, slicers,      |         | E    |
   |      +---------+ issue                         +---------+      |
   |      | E1 (MX) +--------------------------------+ E3 (R180)      |
   |      |         | combiner                       |         |      |
   +------+---------+--------------------------------+---------+------+
   south:      cfg, scan, clock and reset pins (centre)

Partition sizes follow from the cell estimates, an average placed cell of
about 0.11 um² (an estimate until the first synthesis) and the specification's
utilization.

=========  ======  ===============  =================  ===========  ===============  =========
partition  cells   cell area (um²)  macro area (um²)   utilization  core area (um²)  size (um)
=========  ======  ===============  =================  ===========  ===============  =========
engine     22,000  2,420            4 x 281 = 1,124    54%          6,563            84 x 78
combiner   19,000  2,090            2 x 1,556 = 3,112  46%          11,309           120 x 94
=========  ======  ===============  =================  ===========  ===============  =========

The engine stack sets the height. Two engines and their channel take 168 um,
and 182 um leaves 14 um to spare. The 2:1 ratio then gives a width of 364 um,
which leaves 26 um for each link strip beside two engine columns of 84 um, the
combiner column of 120 um and two channels of 12 um. In the centre column the
combiner and a channel leave 76 um for the top's centre region and the strip
of top rows under the combiner, and the staging SRAMs stand upright (46.8 um)
in the centre region.

Measured areas at RTL freeze
----------------------------

The RTL is frozen at commit 2b7b4b0. The partitions' areas below come from
their whole sign-off runs on the routed layouts (the engine's buffering ECO
run and the combiner's second route), and they include scan, the clock
tree and repair.

==========  ======  ===============  =================  ===========  ===============  ===========
level       cells   cell area (um²)  macro area (um²)   utilization  core area (um²)  die (um)
==========  ======  ===============  =================  ===========  ===============  ===========
engine      15,615  1,994            4 x 281 = 1,124    57.5%        5,502            79.1 x 73.7
combiner    22,815  3,154            2 x 1,556 = 3,112  47.5%        13,269           132.5 x 104.0
==========  ======  ===============  =================  ===========  ===============  ===========

At the specification's utilizations the engine needs a core of 5,773 um²
and the combiner one of 13,622 um². With the same aspect ratios and 1.08 um
margins, the engine becomes 80.9 x 75.4 um and the combiner 134.2 x 105.3
um. The centre region above the combiner holds the staging SRAMs (3,112 um²)
and the top's own cells, about 4,500 um² after the clock tree and repair
besides the 900 um² of link flops in the link strips. A centre region of 68
um from the combiner to the north edge holds them at about 55% of its free
rows. With the south strip of 6 um the height becomes 179.3 um, so the 2:1
outline is 358.6 x 179.3 um. Two engines and their channel take 162.7 um of
that height, and its width leaves link strips of 19.4 um beside the two
engine columns, the combiner and two channels of 11.88 um.

An outline from the partitions alone (338.5 x 169.3 um) leaves the top's
cells no room in the centre region. Placement then puts them into the
channels, and the top's first global route overflowed on M6 over the
combiner (runs/tile_first_route.rst and runs/tile_centre_region.rst). The
layouts of the first full pass keep the partitions as routed, where the
engine routed 3.5 points above its 54%, and a die of 356.40 x 178.20 um.
From commit fedd919 on, the engine's floorplan starts at 51%, and the
engine routes at 54.9% on a die of 81.32 x 75.87 um; the combiner routes
at 47.7%. The tile's die stayed 356.40 x 178.20 um for the second pass,
since the centre column set its height (runs/partition_clean_rebuild.rst).
The closure floorplan below replaces these figures.

Closure floorplan
-----------------

The second layout pass showed that the centre region between the staging
SRAMs was too dense to route (runs/tile_second_pass.rst): 1,961 of the
router's 2,019 violations lay in the 40 um gap between the SRAMs, where the
operand stream's logic stood, and the link's flops floated far from their
pins. The closure floorplan changes four things, and the die is the outline
fixed at RTL freeze, 358.56 x 179.28 um in whole rows.

* The combiner is shorter and wider. Its floorplan keeps 46% and takes an
  aspect ratio of 0.63 in place of 0.78, so its die becomes about
  147.2 x 93.4 um. The centre column then holds the combiner and a centre
  region of about 78.8 um above it, which gives the top's cells about 8,400
  um² of free rows instead of about 5,900 um².
* The link strips shrink to what the width leaves, about 12.5 um. The link
  needs two columns of flops and port buffers, about 3.5 um, and the
  clock buffers that serve them.
* The staging SRAMs stand at the north ends of the centre column, upright,
  with their pin edges facing the logic between them. The gap between them
  grows from 40 um to about 80 um, and the op and res pins lie over that gap
  instead of over the west SRAM.
* The link's cells are placed by script before global placement (see Mesh
  link placement below).

Mesh link placement
-------------------

Each link bit has an input buffer, a first flop, two repeaters, a second
flop and an output buffer. The first flop holds the bit and the second its
complement, since the kit's flops have an inverting output only, so the link
has no inverter. The input buffer and the first flop stand in the row
nearest to the input pin, and the second flop and the output buffer in the
row nearest to the output pin, in bit order up each edge. The whole cycle
between the flops is left to the crossing, about 343 um on M6, which gets a
repeater in each channel between the engine columns and the centre column
at the height of its bit. Every link cell is fixed before global placement,
so the link's 1,088 crossings run straight across the die, about 6.1 nets a
micron of height. The global router counts fewer than half of the M6 tracks
over the partitions, because their abstracts cover M5 and the router halves
the layer above such a cover (runs/grt_m6_transition_layer.rst). It sees
4 tracks in each 0.57 um routing cell there, 7.0 a micron, or about 6.5 a
micron beside the top's M6 straps, so the link takes over 90% of M6 over
the engines, and no other top net should cross a partition on M6.

Plane-write stages
------------------

The slicers' plane-write bus reaches engines about 300 um apart. Each engine
pair gets its own copy of the bus one cycle later (write_stage, one for
engines 0 and 1 and one for engines 2 and 3), placed between the pair's
ports, and the slicers report a vector done one cycle later to match, so
that no read overtakes its write. The copies add 544 flops.

Each engine has all its ports on its inner edge. Its four register files
stand upright, because their supply pins are M4 stripes that the M5 straps
must cross. They sit side by side in one row along the engine's north or
south edge, away from the port edge, and each file's pin edge faces a routing
gap of about 8 um that leads to the lane array (4 x (8.36 + 8) = 65 um of the
84 um width). No macro stands between the ports and the lanes, since a file
blocks M1 to M4 and a partition has no horizontal layer above M4. E1, E2 and
E3 are placed mirrored (MX, MY and R180), so all four engines share one
abstract with the files along the die edge.

The combiner has its SRAMs upright on its south side, with their pin edges
facing open routing toward the merge logic. Its engine inputs are on its west
and east edges, and its results and descriptors on its north edge.

Channels between partitions are at most 12 um wide and hold the link
repeaters, the plane-write bus and the term buses. The link strips along the
west and east edges hold the link flops, 1,088 for each edge, which is the
first stage of one direction and the second stage of the other. A strip of
top rows under the combiner holds the south port buffers, the reset
synchronizers and the clock root. The register file sits in the top's centre
region.

The link pins interleave input and output bits from the south end upward in
one bit order on both edges. On the west edge bit n of link_w_in is followed
by bit n of link_w_out, and on the east edge bit n of link_e_out by bit n of
link_e_in. Bit n of link_w_in and bit n of link_e_out lie at one height, and so
do the pins of abutted tiles. The op pins take the west half and the res pins
the east half of the north edge, both within the top's centre region. The
register port, scan, clock and reset pins are at the centre of the south edge.

.. table:: Layers

   ==========  ========================
   level       use
   ==========  ========================
   partitions  route M1 to M5, pins on M4 (vertical edges) and M5 (horizontal edges), supply pins on the M5 straps
   top         routes M1 to M7, link on M6 across the whole die, link pins on M6, north and south pins on M5
   power       M8 and M9 carry the top's mesh
   ==========  ========================

An engine's inner edge (a core of 73.71 um) has 1,535 M4 tracks for about
370 pins. A link edge of 179.28 um has 2,801 M6 tracks for its 1,088 pins.


Clock, power and scan
=====================

clk_core enters at the south centre. At the top, a tree of its own reaches
the top's registers, and each partition's clock pin has a buffer chain from
the clock port along the south strip and up the channel beside it. The chains
are balanced so that the registers inside each partition, at the pin arrival
plus the mean insertion of the partition's timing view, arrive with the mean
of the top's registers, and flat timing across the levels checks the result.
clk_cfg runs from the south pins to the register file and its synchronizers
only.

The top's clock gates clock 3,642 of its 6,613 registers, up to 1,024 of them
from one gate across most of the die. The flow splits each gate into copies
(ICGx3) for groups of at most ten registers within 20 um, so that each copy
serves as a leaf buffer, and delays early leaves toward the 90th percentile
of the arrivals. In the top's clock tree run, its registers arrive within
91 ps at the slow corner, with a mean of 571 ps, and the partitions'
registers within 16 ps of that mean.

Each partition's grid has M1 and M2 rails and M5 straps, which are its supply
pins. The top's grid is an M8 and M9 mesh with M6 and M7 straps down to the
partition pins and the top's own rows. The rails are VDD and VSS. M8 and M9
carry power alone, in 2 um straps at a 6 um pitch for each pair. M7 straps
stand 10.8 um apart over the top's rows and 5.4 um apart over the
partitions, and M5 straps 2.7 um apart over the top's rows. One M6 pitch
(about 11 um) serves the whole die, set so that a strap pair crosses the
middle row of every engine's supply straps (runs/tile_ir_grid.rst).

The static drop limit of 2.5% per rail is divided between the levels,
because their drops add.

========  =================  =========  ========================
level     share of the drop  at 0.63 V  macro power
========  =================  =========  ========================
engine    0.7%               4.4 mV     4 x 3 mW = 12 mW
combiner  0.7%               4.4 mV     2 x 2 mW = 4 mW
top       1.8%               11.3 mV    2 x 2 mW = 4 mW, and 56 mW of macros in all below it
========  =================  =========  ========================

The macro powers enter the power and drop checks through power.macro_mw. The
kit's fakeram Liberty also carries a placeholder clock energy of 1.345 pJ an
edge, which would add 2.9 to 5.9 mW a macro. The flow removes it from its
run-time copy of each macro view, so the specified power is counted once. The
split is checked again once the first power run gives the real current.

The drop is fed at bump sites assumed 50 um apart for each rail on M9, 7 by
3 sites a rail on this die, until the chip's bump map is known. The VSS
sites stand 25 um east of the VDD sites. Each site is a 16 um pad that feeds
its net where the net's M8 and M9 straps cross under it, and the tile's
sign-off configuration gives these points as its power sources
(scripts/bump_sources.tcl). The split holds with the measured currents: an
engine reads 0.69% of its own, and the top's drop at an engine read 0.87%
in the flow's own analysis of the second pass with the new grid, 1.56% in
all against 2.5%. The engine uses its whole share and the top about half
of its own.

Scan replaces every functional flop with SDFHx1_ASAP7_75t_R and stitches
chains by location. A chain holds flops of one clock domain, at most 1,000 of
them. Once its clock tree stands, the top stitches each of its clk_core chains
again in falling order of clock arrival, leaf by leaf, so that every shift
goes from a later clock to an earlier one and holds without buffers. The engine has 3 chains, the combiner 5 and the top 10 of its own, one
of which holds the clk_cfg flops, which gives the 27 scan ports of the tile.
Clock gates (ICGx1 behind the clock_gate wrapper) take scan_en as their test
enable. The reset synchronizer flops are not scanned.

SLVT cells are limited to 28% of the cells at every level. Synthesis maps to
RVT first, and repair may use LVT and SLVT.


Revision B provisions
=====================

Revision B adds an overflow guard as an ECO. A running sum that leaves its
120-bit range returns the default quiet NaN, the partial-sum word keeps a
guard bit for each part, and the sticky STATUS.overflow bit is readable on
the register port. A sum can leave the range only at the merge adder, because
a pass sum stays below 2^115, so the guard sits at the merge adder's upper
bits and its flags are piped to the rounding stage. The combiner gets a
status_overflow output, which is synchronized into the register file.

Revision A reserves what the ECO needs, so that the change stays within 250
cells in the combiner:

* bits 254:253 of the partial-sum word, written as zero
* STATUS bit 3, read as zero
* a pin slot on the combiner's north edge
* room and slack at the merge adder's upper bits, along its path to rounding
  and beside the register file

The engines, the clock tree and the top beyond the status path stay frozen.
New flops join existing clock leaves and scan chains. The RTL of revision B
is revision A with the patch eco/revb.patch, which ``make revb-rtl`` applies
to a copy in build/revb/rtl. The patch changes the combiner's merge stage and
ports, the register file and the top's wiring between them.

Overflow guard
--------------

Revision B computes and stores the same sums, scales and special flags as
revision A. The two revisions differ only in the guard bits and in the
results that read them. A part overflows when a merge by rule 4 (see
Accumulation and pass merge) gives a sum outside -2^119 to 2^119 - 1 before
it is wrapped. Rules 1 to 3 never overflow. Neither does the running sum
within a pass, because the magnitudes of all its terms add up to less than
2^118. The smallest depth that can overflow is therefore 17 passes.

Each part has a guard of its own. The first pass of an element clears both
guards. In every later pass an overflow of a part sets its guard, and
otherwise the guard keeps its value, whichever merge rule applies. A guard
therefore survives later passes that bring the sum back into range, zero
passes, and a stored sum that wraps to exactly zero and is then replaced
under rule 3. For example, 128 passes of 1 + i against 1 - i in every lane
wrap the real sum to zero, after a first overflow in pass 64, and a 129th
pass replaces the sums while the real guard stays set.

After the last pass each part gives the following result.

============  ============  ==============================================
special flag  part's guard  result of the part
============  ============  ==============================================
clear         clear         the rounded sum, as in revision A
clear         set           the default quiet NaN 0x7FF8000000000000
set           either        the default quiet NaN, in both parts
============  ============  ==============================================

The other part of the element is rounded as usual. The smallest overflowing
case of Accumulation and pass merge gives NaN in the real part and +0.0 in
the imaginary part. With both vectors (2 - 2^-52)(1 + i) in every lane, 17
passes give +0.0 in the real part and NaN in the imaginary part.

Merge and rounding
------------------

The merge adder adds the real part in one cycle and the imaginary part in the
next. In the cycle of each add, the sign bits of the two operands and of the
120-bit sum give the overflow, which is two operands of one sign with a sum
of the other. It is ORed with the part's stored guard, which counts only
after the first pass, and registered beside the sum as merge_guard. Rounding
takes merge_guard together with the special flag, so a guarded part leaves
as NaN in the same cycle as any other result, and the element latency stays
at 15 cycles. At the write-back both guards go into the partial-sum word, and
the next pass reads them with the stored sums.

=====  ============================
bit    contents in revision B
=====  ============================
253    guard of the real part
254    guard of the imaginary part
=====  ============================

The guard adds five flops to the combiner: the two guards read from the
store, merge_guard, the real part's guard held for the write-back, and the
status flag. The first four use the clock gates of the registers beside
them, and the status flag runs on the ungated clock like the merge control.

Overflow status
---------------

The combiner drives status_overflow from a sticky flag. The flag is set in
the cycle after an add whose merge_guard is set, in an element whose special
flag is clear. The integers of a special vector are unspecified, so an
element reports no overflow from its first special pass on. An overflow in an
earlier pass of that element has been reported already.

The flag is cleared by the core reset and by every element descriptor of a
first pass (elem_first_pass at 1). No pass of a job is merged before every
element of its first pass has been issued, so the clear never meets an
overflow of the same job. The flag thus holds every overflow of a job until
the first element of the next job reaches the combiner. A refused job sends
no element and leaves the flag unchanged.

With the pass's last term set at the combiner's inputs in cycle n,
status_overflow rises in cycle n + 7 when the real part overflows and in
cycle n + 8 when only the imaginary part does. A descriptor with
elem_first_pass at 1 in cycle n clears it in cycle n + 2. The register file
synchronizes the flag into clk_cfg as STATUS.overflow. What you see at the
register port, and the effect of each reset, are given in the ZGEMM tile
interface, section Overflow status.


Sizes and margins
=================

Cell estimates
--------------

=====================  ======  =====================  =======================  ==============
level                  placed  cells each (estimate)  cells in all (estimate)  measured (run)
=====================  ======  =====================  =======================  ==============
zgemm_engine           4       22,000                 88,000                   13,459 each
zgemm_combiner         1       19,000                 19,000                   21,806
zgemm_tile, own cells  1       16,000                 16,000                   27,589
tile, placed in all                                   123,000                  103,231
tile, unique                                          57,000                   62,854
=====================  ======  =====================  =======================  ==============

The requirements estimate the top at 13,000 cells of its own and the tile at
about 120,000 placed and 54,000 unique cells. A count of the top's units gives
about 16,000. The link alone has 2,176 flops, 2,176 port buffers and about
1,088 repeaters, and the two slicers need about 4,800 cells. The last column
gives the counts of the first synthesis (the first-synthesis run record),
before scan, clock trees and repair. The top is well above both estimates,
because its operand stream converts eight FP64 parts a cycle and holds two
slicers' plane words in flops. K_LANES stays at 8, the value nearest the
estimates among those that the planned macros admit.

K_LANES
-------

K_LANES sets the size and the throughput, and the requirements accept 4 to 12
after trial synthesis. Two slots of 7 planes for every chunk must fit the 128
words of an engine register file.

=======  ===============  ======================  =========  ================================  =================
K_LANES  chunks a vector  words a slot            two slots  fits                              cycles an element
=======  ===============  ======================  =========  ================================  =================
4        16               56 (two chunks a word)  112        yes, under the write mask         112
5        13               91                      182        no
6        11               77                      154        no
7        10               70                      140        no
8        8                56                      112        yes                               56
9 to 12  6 to 8                                              no, a word is wider than 64 bits
=======  ===============  ======================  =========  ================================  =================

K_LANES = 8 is chosen. Any other value except 4 needs another macro plan
before freeze.

Other margins
-------------

====================  ========================
quantity              margin
====================  ========================
element latency       15 of 16 cycles
120-bit range         no overflow up to 16 passes, a pass sum below 2^115
pass scale            S from -2254 to 1940 in a 13-bit field
vector scale          E from -1127 to 970 in a 12-bit field
engine term sums      S1 and S2 up to 8·2^14 in 19 bits, S3 up to 8·2^16 in 21 bits
engine register file  112 of 128 words in use
scan chains           room for 3,000 flops in the engine, 5,000 in the combiner and 10,000 in the top
====================  ========================
