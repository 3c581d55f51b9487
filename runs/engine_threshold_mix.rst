Engine threshold-voltage mix
============================

The first placement of the engine let ABC map with RVT, LVT and SLVT cells,
as the stock setting does once all three are listed. It met timing but used
SLVT for over a third of the cells, and the specification allows at most
28% at every level.

::

    placed: setup WNS -7.0 ps, TNS -15.1 ps (slow corner)
    place: 14092 cells, RVT 54.0%, LVT 8.8%, SLVT 37.2%

ABC picks the fastest cell for every gate on the critical side of its delay
target, so the SLVT share follows the mapping rather than the slack. The
flow now keeps SLVT cells out of mapping (``*_ASAP7_75t_SL`` in the
synthesis don't-use list) while RVT stays first, so flops and clock buffers
are RVT. Repair after placement may still use SLVT, where a path needs it.

====================  ==========  ==========
Figure                Before      After
====================  ==========  ==========
Setup WNS (placed)    -7.0 ps     -26.4 ps
Setup TNS             -15.1 ps    -76.9 ps
Cells                 14,092      14,432
RVT / LVT / SLVT      54/9/37%    60/40/0%
Area                  3026 um2    3053 um2
====================  ==========  ==========

The 26 ps lost here were won back by the setup repair that now follows
legalization (see the combiner's record), which placed the current engine
at +1.7 ps with no SLVT cell. Both runs used the engine RTL of that time,
with the same floorplan. Hold and routing were not run.
