Register file pin access
========================

The first detailed route of the engine stopped in its first iteration on
thirteen register file pins, all on the pin edges of the files.

::

    Failed to find a path between pin u_column_imag/u_macro/wdata_in[5] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net u_column_imag/net3894 in worker of routeBox ( 7980 47880 ) ( 11970 51870 ).
    Error: route.tcl, 48 DRT-0255

The files' pins are 24 nm squares on M4 at three times the M4 pitch, and
the files' own M4 supply stripes end 24 nm from some of them. The floorplan
put the files flush with the core's north edge, 6 nm off the M4 track
grid, so a wire leaving such a pin along its track came too close to the
stripe. The combiner's SRAMs sat on the core's south edge at half an M4
pitch off the grid, which would have left every one of their pins between
two tracks. Allowing vias inside the M4 pins gave no way out either
(``DRT-0073 No access point`` for ``rdata_out[0]``).

The floorplans now lower each register file, and raise each SRAM, onto the
nearest M4 track, by less than a pitch, and the floorplan check accepts
that offset from the core edge.

====================================  ==========  ==========
Figure                                Before      After
====================================  ==========  ==========
Register file offset from M4 grid     6 nm        0
SRAM offset from M4 grid              24 nm       0
Pins without a route (DRT-0255)       13          0
====================================  ==========  ==========
