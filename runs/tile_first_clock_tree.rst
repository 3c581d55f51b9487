First clock tree of the top
===========================

The top was built against the views of the routed partitions, with its own
ten scan chains stitched after global placement (nine of 734 or 735 flops
on clk_core and one of 85 on clk_cfg). Placement met setup with 24.9 ps to
spare. The stock tree builder then took the clock port at the south centre
as its root, gave the five partitions and the clock gates a macro tree, and
balanced the rest by itself. The run was stopped after the tree, because
the spread could not be repaired.

::

    cts: 454 early leaves delayed
    built: clk_core at slow, insertion mean 727.3 ps, 624.1 to 1034.0 ps, skew 409.8 ps over 6613 registers
    built: u_engine0 at slow, clock pin 342.7 ps, registers 599.4 ps
    built: u_combiner at slow, clock pin 332.8 ps, registers 576.4 ps
    clock tree: slow setup WNS -342.2 ps, TNS -32182.1 ps
    clock tree: fast hold WNS -268.2 ps, TNS -137840.7 ps

The partitions' registers sit at 576 to 616 ps, within 40 ps of each other,
but the top's own registers spread over 410 ps. The gated branches of the
slicers and the operand converters (up to 1,024 sinks behind one gate) came
out far later than the free branch, and the step that delays early leaves
then chased a mean that those late branches had pulled up, delaying 454
leaves.

The planned trunk is not built yet. It needs buffers placed up the centre
column from the south-centre root, one tap for each partition clock pin,
for each link strip and for the top's logic, a tree built under each tap
alone (``clock_tree_synthesis -clk_nets``), and delay at the taps so that
the top's registers meet the partitions' registers, which arrive about
260 ps (engine) and 245 ps (combiner) after their clock pins at the slow
corner. The early-leaf step must count from that target at the top, not
from the top's own mean.

================================  ==========
Figure (slow corner)              Value
================================  ==========
Top registers, spread             409.8 ps
Top registers, mean               727.3 ps
Partition registers               576 to 616 ps
Setup WNS after the tree          -342.2 ps
Hold WNS after the tree (fast)    -268.2 ps
================================  ==========
