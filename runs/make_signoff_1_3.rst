Third register file mend run
============================

``make -j4 signoff`` of commit ``9e0fbcf``, on a clean clone in the folder
of the earlier runs with an empty HOME, started at 08:55 (build folder
/var/cache/zgemm/runG). The partitions' layouts were copied from the
second register file mend run's build and reused, since their stage
inputs did not change. The tile was built again from synthesis, because
the register file changed.

Two starts before it were stopped:

- A clone in another folder rebuilt the partitions from synthesis. Their
  canonical RTL names cells after the source file's path, and the
  synthesis stamp hashes it.
- A make of commit ``015cdc6``, the first version of the third mend, was
  stopped in its closure ECO once the bench showed that version wrong.

Partitions
----------

=============================  ==========================================
Configuration                  Verdict
=============================  ==========================================
``zgemm_engine``               SIGNOFF PASS, 28 checks
``zgemm_combiner``             SIGNOFF PASS, 28 checks
``zgemm_combiner_revb``        SIGNOFF PASS, 30 checks
=============================  ==========================================

Tile to the closure ECO
-----------------------

Stage times at 12 threads::

    3_place.odb: 506.88 s
    4_cts.odb: 338.62 s
    5_global_route.odb: 313.00 s
    5_route.odb: 1983.63 s, 29368768 kB peak
    5_eco.odb: 2696.21 s, 31679980 kB peak

The clock tree put the port registers from -26.6 to +20.5 ps of the mean
at slow, with 37 buffers beside far loads of the register tree. Global
route had no overflow and, after repair, setup +1.0 ps at SS and hold
+15.0 ps at FF. The detailed route ended with 0 violations.

The closure ECO did not end as in the earlier layouts::

    routed: slow setup WNS -31.9 ps, TNS -83.3 ps
    swapped: slow setup WNS 0.2 ps, TNS 0.0 ps
    swapped: fast hold WNS -1.3 ps, TNS -1.3 ps
    eco: clk_core round 6, port registers from -41.0 to 40.0 ps of the mean, 0 later than 40.0 ps
    eco: 650 slew and 2 capacitance misses on 279 nets, worst hold slack -1.3 ps
    [ERROR FLW-0124] the buffering round left a setup miss of -10.823897377228198 ps, 108 slew and 0 capacitance misses, 5 buffered nets within 5% of the slew limit
    eco: buffering round rejected (child process exited abnormally), the swapped database stands

The threshold swaps met setup and port skew but left hold at -1.3 ps at
FF on the write data pin ``wd_in[118]`` of the staging SRAM
``u_operand_stream/u_staging/u_bank1/u_macro``. The buffering round, which
repairs hold (360 hold buffers) and slew, missed setup on its full
reroute, so its database was rejected.

Slew stage
----------

The slew stage of commit ``9e0fbcf`` sized 284 drivers, which left 125
of the 650 misses on the old wires, with hold still at -1.3 ps. Its check
session rejects any round that misses hold, so the make was stopped
during the round's route. Commit ``847d711`` lets a round stand whose hold
miss is no deeper than its input's by more than a picosecond, and the
split stage now puts a BUFx2 in front of every endpoint that misses hold
where 25 ps of setup slack covers it. The make started again at 10:44
from the slew stage, with every earlier stage reused.

The slew stage then took 3,904 s in two rounds, and both rounds stood::

    eco_slew: 0 open nets, 175 slew and 0 capacitance misses, setup 0.3 ps, hold -1.4 ps (650 misses before)
    eco_slew: 0 open nets, 100 slew and 0 capacitance misses, setup 0.4 ps, hold -1.3 ps (175 misses before)

Split stage
-----------

The split stage's plan session found 283 pins over 95% of the slew limit
and planned buffers on 114 nets. Several short nets were left alone since
their loads lie within 60 um of the driver, among them scan enable nets
of clock gates up to 0.394 ns at SS (``u_operand_stream/u_convert0/u_distance_gate/u_icg/SE``),
so those misses will stand after the stage. Its first run stopped on the
hold report, as an unparsed line must::

    [ERROR FLW-0192] unexpected line in the hold report: [WARNING STA-1010] No common period was found between clocks clk_core and clk_cfg.

Commit ``30d158c`` reads past that warning, and the make started again at
12:29 from the split stage.

The second run placed its 114 repeaters, at most 13.97 um from their
planned places, and a BUFx2 in front of the one endpoint that missed
hold (``wd_in[118]``, 1.3 ps short, with 469.5 ps of setup slack). It
routed 325 nets, 94 of them under new cells. The router's violations fell
from 4,707 after the first iteration to 61 after the third, and then the
kernel stopped the route session for want of memory::

    Out of memory: Killed process 16877 (openroad.bin) total-vm:38589580kB, anon-rss:36342888kB
    [ERROR FLW-0191] the split stage's route failed: child killed: kill signal

The partitions' sign-off runs, which make signoff starts beside the
tile's flow, held about 10 GB at the time. The stage has not run to its
end on this layout.

Not run
-------

The tile's final stage and GDS, revision B's tile ECO, the sign-off of
both tiles, the project's own checks and the hand-off views had not run
when this record was written, so the tile has no verdict at this commit.
