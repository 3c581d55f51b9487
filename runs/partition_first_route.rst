First routed partitions
=======================

Both partitions were taken from synthesis to GDS with the scan chains
stitched after global placement, their own clock trees, global and detailed
routing on M2 to M5, fill, and the timing ECO that swaps threshold voltages
on the routed database. Timing below is read on the final database with
parasitics extracted by OpenRCX from the platform's rules, with one SPEF
read into each corner, and the constraints read after the SPEF.

::

    zgemm_engine: route: global route overflow 0
    zgemm_engine: route: 0 router violations
    zgemm_engine: [INFO RSZ-0051] Resized 14 instances: 0 up, 0 up match, 0 down, 14 VT
    zgemm_engine: final: slow setup WNS 1.9 ps, TNS 0.0 ps
    zgemm_engine: final: slow hold WNS -3.0 ps, TNS -14.3 ps
    zgemm_combiner: route: 0 router violations
    zgemm_combiner: final: slow setup WNS 5.7 ps, TNS 0.0 ps
    zgemm_combiner: final: fast hold WNS -0.5 ps, TNS -0.5 ps

Before the ECO the engine missed setup by 7.1 ps on 19 endpoints, most of
them plane-write inputs (``wr_b_im``). The swaps that closed them also made
the input buffers of seven of those inputs faster, and hold at the slow
corner now misses by up to 3.0 ps there. Both checks are tight on these
inputs for the same reason: their registers hang on a leaf buffer whose
wire from the tree is long, so they are clocked 40 ps after the register
that the port budgets count from. The combiner misses hold by 0.5 ps on one
endpoint at the fast corner.

=====================  ==============  ==============
Figure                 zgemm_engine    zgemm_combiner
=====================  ==============  ==============
Standard cells         15,592          22,692
Utilization            56.5%           47.0%
SLVT share             1.3%            1.1%
Setup WNS, slow        +1.9 ps         +5.7 ps
Setup WNS, fast        +65.2 ps        +83.9 ps
Hold WNS, slow         -3.0 ps         +0.2 ps
Hold WNS, fast         +1.0 ps         -0.5 ps
Shift hold, slow/fast  +12.4/+1.0 ps   +10.1/+4.7 ps
Insertion, slow        250.7 ps        307.2 ps
Register spread, slow  38.2 ps         41.9 ps
Overflow               0               0
Router violations      0               0
Detailed route time    12 min          27 min
=====================  ==============  ==============

The cell count leaves out fill, decap and taps, and utilization counts
cells and macros over the core. The run used 6 threads for each partition,
side by side.

Sign-off was not run on these databases. The SPEF is the flow's own
extraction, and the register files and SRAMs are timed by their typical
view with a 10% derate, so their paths are estimates. The ECO that reroutes
changed nets was tried as well: its detailed route stopped with a crash
after reporting 173,006 violations against the existing wires, so the ECO
stays limited to threshold-voltage swaps for now.
