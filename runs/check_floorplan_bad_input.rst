Floorplan check on a damaged database
=====================================

The floorplan check must fail when the placed design breaks the plan and
when it cannot run. It was run on a copy of the placed combiner in which
the west SRAM was turned to R0, so that its pins face the die edge and it
overlaps the cells beside it, and one result pin (``out_valid``) was moved
to M4 on the west edge.

::

    FAIL  no cell within 1 um of a macro (4950 cells)
    FAIL  SRAM pin edges face each other (west, west)
    FAIL  ports elem_* out_* on the north edge (154 ports, 1 elsewhere out_valid)
    check: 3 failures
    make: *** [level.mk:113: check] Error 1

Every other item passed, as on the intact database, where the check ends
with ``check: all passed``. Pointed at a database that does not exist, the
check stops with an error and make fails:

::

    Error: check_floorplan.tcl, 11 check: build/flow/scratch/missing.odb does not exist
    make: *** [level.mk:113: check] Error 1

The settings items fail in the same way when make is given settings that
differ from the plan, here on the intact database:

::

    make -f level.mk LEVEL=zgemm_combiner check MAX_ROUTING_LAYER=M7 CORE_UTILIZATION=50
    FAIL  setting CORE_UTILIZATION 50, specified 46%
    FAIL  setting MAX_ROUTING_LAYER M7, specified M5
    check: 2 failures

The damaged copy was written by a throwaway openroad session and is not
part of the flow.

Engine rules after the register file's mend
-------------------------------------------

The settings item that held CORE_UTILIZATION at the specified 54% is
removed, since the flow sets 51 to reach a measured 54%, and the engine's
row rule now allows the 4.56 um step by which the flow lowers the register
files onto the global router's grid. On the engine's placed database of
the release 1.1 build (files 0.15 um below the core's north edge, 52.4%
utilization) the check passes. On a copy in which u_row_real/u_macro was
moved 5 um further down, written by a throwaway openroad session, it
fails::

    FAIL  no cell within 1 um of a macro (183 cells)
    FAIL  register files upright in one row along the north edge
    check: 2 failures
