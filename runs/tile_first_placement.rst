First placement of the top
==========================

The first run of the top through placement stopped at the flow's setup
check, which found two kinds of item.

::

    Warning: There are 2 input ports missing set_input_delay.
      rst_cfg_n
      rst_core_n
    Warning: There are 17 unconstrained endpoints.
      scan_out[0]
    [ERROR FLW-0060] check_setup is not clean

The resets are asynchronous inputs and are bounded by ``set_max_delay``
instead, as the early sign-off run also accepts. The 17 scan outputs are
driven by the partitions, whose scan outputs are tied low until the chains
are stitched, so their timing models have no arc to them. The top's
settings now name both groups (``ASYNC_INPUTS``, ``UNTIMED_SCAN_OUTPUTS``),
and the check still fails unless each named input has a path under a
maximum delay. The partitions' own runs name nothing.

The next run passed the check. The placer had also raised the target
density from 0.60 to 0.62 (GPL-0302), so the top now asks for 0.65. Its
worst path ended at an engine's plane-write pin, with only 338 ps left for
the top, because the engine's timing model carried a clock insertion of
493 ps (1572 ps late) from its unbuffered clock net.

::

    u_engine0/clk_core (zgemm_engine)
    -492.6  416.4   macro clock tree delay
    -7.9   slack (VIOLATED)

The abstract stage now builds a provisional clock tree in its own session
before it writes the model, which gives an insertion of 318 ps (383 ps
late) and leaves the partition's database untouched. The same run showed
one channel at 12.03 um after ``place_macro`` snapped the combiner to its
tracks, so the planned channel is now 11.88 um.

The table compares that second run with the third.

====================  ==========  ==========
Figure                Before      After
====================  ==========  ==========
Setup WNS (global)    -54.8 ps    +23.6 ps
Setup WNS (placed)    -7.9 ps     +20.0 ps
Engine insertion      493 ps      318 ps
Widest channel        12.03 um    11.91 um
Cells                 32,629      32,142
====================  ==========  ==========

The top's slack at the partition pins rests on these provisional models and
is an estimate. The models count the clock port's driver into every arc and
serve the fast corner as well, so hold at the top is not judged yet.
