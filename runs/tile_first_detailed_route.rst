First detailed route of the top
===============================

The top's first pass, from the global route of the centre-region
placement (`tile_centre_region <tile_centre_region.rst>`_) to GDS and a
whole sign-off run. Flow of commit ``0478920``, 12 threads for the
detailed route, 11 for the ECO and the final stage.

Stages split
------------

The route stage held the global route, its repair and the detailed route
in one session, so that any change to the detailed route repeated about an
hour of global routing and repair. The global route is now the stage
``5_global_route`` (``flow/global_route.tcl``) and the detailed route
starts from its database, which keeps every net's guides (37,145 of
37,169 nets, the rest being supply and unconnected nets). The commands
are unchanged. The database of the global route recorded in the centre
region run was taken over as the new stage's output, since it came from
the same commands on the same inputs.

Settings that only the detailed route and the ECO read now stand in
``flow/LEVEL/route.mk``, so that they rerun those two stages alone. The
top's first pass stops the router after 12 iterations
(ROUTE_END_ITERATIONS) and lets its violations stand for sign-off
(ROUTE_KEEP_VIOLATIONS). The ECO then runs no buffering round, whose
detailed route would have to clear every router violation first.

Detailed route
--------------

========== ========== ================
Iteration  Violations Elapsed
========== ========== ================
0          21,815     11 min 27 s
1          7,146      12 min 14 s
2          6,143      5 min 11 s
3          3,136      8 min 16 s
4          2,748      7 min 34 s
5          2,419      6 min 25 s
6          2,261      6 min 11 s
7          2,232      4 min 52 s
8          2,149      6 min 57 s
9          1,983      8 min 4 s
10         1,639      17 min 38 s
11         1,498      17 min 38 s
12         1,326      26 min 51 s
========== ========== ================

The stage took 2 h 19 min with a peak of 25 GB. The last three
iterations used about two of the twelve threads. The router's own
summary after the last iteration::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short               56      3     42      1     39      1     28      4    374      3      3
    eolKeepOut          78      0     33      0    129      0    100      0    138      0      0
    route: 1326 router violations
    [WARNING FLW-0102] detailed route left 1326 violations, which stand for sign-off

All but 15 of the 1,326 violations lie between x = 140 and 180 um and
y = 120 and 178 um (count by 20 um squares from
``reports/5_route_drc.rpt``): the centre region between the two staging
SRAMs, where the operand stream's logic stands. None lies over the
combiner. So the congestion that the detailed router cannot clear is in
the centre region's logic, not in the link's crossing.

ECO and final stage
-------------------

The swap round changed the threshold voltage of 973 cells in 2 minutes::

    routed:  slow setup WNS -285.5 ps, TNS -28826.1 ps
    swapped: slow setup WNS -285.5 ps, TNS -16318.3 ps
    swapped: fast hold WNS -3.9 ps, TNS -7.7 ps
    eco: no buffering round on a route with violations; 749 slew and 2 capacitance misses, worst hold slack -3.9 ps

The final stage reads clk_core at the slow corner with a mean insertion
of 530.6 ps, from 492.3 to 614.7 ps over 6,613 registers, and the
partitions' registers at 511.8 (combiner) to 529.3 ps (engine 0). The GDS
was streamed in 16 s.

Whole sign-off run
------------------

The first whole run on the routed top (signoff 1.6d, 13 cores) ended
with 7 checks passed. Fourteen checks failed only because their open
rows, written before the top was routed, no longer had anything under
them; those rows were removed. Crossings and structure failed on what the
configuration did not yet list: the start handshake's synchronizers, the
JOB snapshot, the two reset inputs, and the JOB bits 31:25 that read 0 and
ignore writes (interface, JOB fields). Both pass once listed. The run
with those changes is recorded in ``runs/signoff.csv``; its open items
are:

==========  ==============================================================
Check       Figure
==========  ==============================================================
routing     the router's 1,326 violations
drc         7 rules at the same places, 96 markers on 130 of 648 windows
lvs         102 shorts from the router's shorts
slack       setup -285.9 ps at SS on 352 endpoints, the link's port paths;
            hold -3.9 ps at FF on 4 scan-in endpoints
clocks      port skew 84.2 ps against 46.9 ps on 325 of 2,886 port
            registers; clock slew 87.2 ps against 60 ps on 32 pins at TT
electrical  697 pins over the 0.32 ns slew limit at SS: about 340 test
            enables of clock-gate copies that the top's tree script made,
            on a net without buffers (up to 5.8 ns), and about 240 link
            first-stage inputs
ir          2.11% on VDD and 2.79% on VSS against 1.8%
levels      the combiner's whole run is open
==========  ==============================================================

Link flops beside their ports (scratch, third try)
--------------------------------------------------

A scratch copy of the flow, not in the repository, held the link flops in
their strips at their ports' heights, as the centre region record
proposed. Two causes of the earlier failures were found:

- Timing-driven global placement leaves its buffers in the netlist. The
  link's paths carried 2,263 of them, standing where the registers had
  been, so moving the registers stretched every path back across the die.
  Taking them out before the move (remove_buffers on exactly those cells)
  cut repair's buffers from 6,025 on 2,395 nets to 186 on 62 nets.
- The inverter on each link register's output shares its net with the next
  scan flop's input, so a test for a two-pin net never moved it. It is now
  found by its pin.

With repeaters in the channels and the crossing nets kept from repair,
placement legalized and repaired to +1.9 ps, and the clock tree to +0.1 ps
setup and +4.6 ps hold. The global route then overflowed::

    M2   640680   420976   65.71%   9 / 0 / 41991
    M4   633541   424125   66.95%   9 / 0 / 60544
    M6  1093619   702934   64.28%   8 / 0 / 157443
    route: global route overflow 10549, limit 300
    global route: slow setup WNS -897.1 ps, TNS -205569.5 ps

The overflow covers x = 90 to 240 um at every height: each crossing now
runs straight at its port's height, 1,088 of them over the combiner and
the centre region, where the global router counts only 3 to 4 M6 tracks a
routing cell over the partitions (the unexplained capacity loss of the
centre region record). The try is not taken into the flow. The next step
is to find that capacity loss, since the link needs 6.2 of M6's 15.6 tracks
a micron; until then the link flops stay where placement puts them.
