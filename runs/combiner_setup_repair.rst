Combiner setup repair after placement
=====================================

The first combiner placement missed the placement target (-47 ps) after
legalization. All ten worst paths ran from the accumulator's running sum to
the merge stage's scale register, through a zero test of the sum built as a
chain of AND4 and AND5 gates.

::

    legalized: setup WNS -60.3 ps, TNS -1864.4 ps (slow corner)
    Startpoint: u_accumulate/imag_sum[5]$_DFF_P_
    Endpoint: u_merge/merge_scale[1]$_DFF_P_

The flow had only repaired slew, capacitance and fanout so far. It now runs
``repair_timing -setup`` on the legalized placement and legalizes again.
Most of the gain came from swaps to a lower threshold voltage.

::

    [INFO RSZ-0094] Found 101 endpoints with setup violations.
    [INFO RSZ-0051] Resized 238 instances: 3 up, 0 up match, 0 down, 235 VT
    placed: setup WNS 0.3 ps, TNS 0.0 ps (slow corner)
    place: 31276 cells, RVT 63.9%, LVT 35.3%, SLVT 0.8%

====================  ==========  ==========
Figure                Before      After
====================  ==========  ==========
Setup WNS             -60.3 ps    +0.3 ps
Setup TNS             -1864 ps    0 ps
Violating endpoints   101         0
SLVT share            0%          0.8%
Area                  7138 um2    7138 um2
====================  ==========  ==========

The zero test is a matter for the RTL, and the report of the worst paths
before repair (``reports/3_place_unrepaired.rpt``) keeps such paths in
view. The combiner RTL has since shrunk to 21,781 cells, and it places at
-18.9 ps before repair and +0.4 ps after. The repair runs before any clock
tree, so its margin can shrink once clock skew is real.
