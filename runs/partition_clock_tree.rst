Partition clock trees
=====================

The first clock tree of each partition was built with the tree builder's
default leaf clusters, the register files and SRAMs taken off the tree and
hung on it afterwards, and clock wires estimated on M5. The engine's
registers then spread over 55 ps at the slow corner, and its port registers
arrived up to 48 ps ahead of the mean, which is where the port budgets
count from.

::

    built: clk_core at slow, insertion mean 258.8 ps, 211.0 to 265.7 ps, skew 54.7 ps over 940 registers
    slow port regs: 358, -47.8 .. 6.9 from mean

The early registers sat on short branches near the root, in clusters the
tree builder had drawn up to 60 um wide. Leaf clusters of at most 10 sinks
and 20 um (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``) brought the
engine's spread down to 27 ps with every port register within 16 ps of the
mean.

The combiner has seventeen clock gates, and the tree builder balanced their
branches against the free one only to within about 30 ps, with a few leaves
65 ps early. The flow now measures each leaf net's registers after the tree
is built and puts a buffer (``CTS_DELAY_BUFFER``) in front of every leaf
whose registers arrive more than 15 ps ahead of the mean. Ten leaves were
delayed.

::

    cts: 10 early leaves delayed
    built: clk_core at slow, insertion mean 343.0 ps, 327.0 to 365.0 ps, skew 38.0 ps over 2717 registers

A register file's clock pins load a leaf with 25 fF each, which made that
leaf 65 ps late. Each macro now gets a clock buffer of its own beside its
pins, fed by the net that feeds the nearest leaf buffer.

=============================  ==========  ==========
Figure (slow corner)           Before      After
=============================  ==========  ==========
Engine insertion, mean         258.8 ps    260.6 ps
Engine spread                  54.7 ps     17.2 ps
Engine port registers          -48/+7 ps   -11/+16 ps
Combiner insertion, mean       341.4 ps    343.0 ps
Combiner spread                86.6 ps     38.0 ps
=============================  ==========  ==========

The spread is measured over the registers' clock pins with placement
parasitics, and the macros are not counted in it. The slack in the runs
table is read before any repair, where the tree's skew is all that
changed. The engine's port registers were measured in a trial of the
cluster settings without the delayed leaves. After routing, the spread
grows to 38 ps in the engine and 42 ps in the combiner, as the record of
the first routed partitions shows.
