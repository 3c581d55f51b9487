First synthesis of every level
==============================

Each level was synthesized alone through the flow's synthesis step, with
RVT first, SLVT kept out of mapping, an empty adder map and hierarchy kept.
The top was synthesized with the partitions as black boxes. The counts
below are the synthesis report's cells including submodules, and the flops
and clock gates of the placed database, where every flop is a scan flop.

==============  ========  ========  ======  ===========  ==============
Level           Estimate  Cells     Flops   Clock gates  Area (um2)
==============  ========  ========  ======  ===========  ==============
zgemm_engine    22,000    13,459    940     3            2,858
zgemm_combiner  19,000    21,806    2,717   17           5,820
zgemm_tile      13,000    27,589    6,702   10           6,920
==============  ========  ========  ======  ===========  ==============

The unique logic comes to about 62,900 cells against the estimate of
54,000, and the placed tile holds about 111,000 cells (four engines, the
combiner and the top's own) before clock trees, against about 120,000.

The engine is well under its estimate and the combiner 15% over. The
top is more than twice its estimate. Its operand stream alone has 15,700
cells, of which the two part converters take 8,600, and each of the mesh
link's 2,176 flops comes with an inverter, because the kit's plain flop has
only an inverted output.

K_LANES stays at 8. The planned register files admit 8 lanes, or 4 with
two chunks packed in each word. At 8 lanes an engine has 13,459 cells,
which is the nearest of the two to the estimate of 22,000, and 4 lanes
would halve the throughput.

The figures come from the flow run recorded in the placement baseline, on
the RTL of commit 2b7b4b0.
