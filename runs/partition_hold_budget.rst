Hold at the partition ports
===========================

After the clock tree, hold repair left the combiner's inputs failing at the
fast corner, and a second round inserted nothing at all. Every failing
endpoint was a port register (``term_*``, ``descriptor_*``) or the first
flop of a scan chain.

::

    repaired: fast hold WNS -24.5 ps, TNS -4032.1 ps
    [INFO RSZ-0046] Found 282 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The input budgets counted an input's minimum delay as zero after the mean
clock arrival. With 5% derates on both clock paths, and the port register
clocked 27 ps after the mean at the fast corner, hold asked for about 50 ps
of delay between pin and register, while setup at the slow corner left 29
ps. The two windows did not meet, so the repair could not add a buffer.

Every functional partition port is driven from a register through the
sending side's output buffer, which takes more than 30 ps at the fast
corner. The partition constraints now split that hold margin like the setup
one: an input counts on 30 ps and an output must provide them. The scan
ports come from the tile's pins and keep zero. The scan inputs' setup in
functional mode is no longer timed, because only the shift input of the
first flop reads them and functional mode never selects it; the shift mode
times it at the shift period, and hold stays timed in both modes.

==========================  ==========  ==========
Combiner, fast corner       Before      After
==========================  ==========  ==========
Hold WNS after the tree     -24.5 ps    +5.0 ps
Hold TNS after the tree     -4032 ps    0 ps
Slow setup WNS              +0.1 ps     +0.1 ps
==========================  ==========  ==========

Both rows come from the tree stage with placement parasitics. The split is
checked again by flat timing across the tile, where the real drivers meet
the partitions' inputs.
