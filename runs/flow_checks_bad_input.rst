Flow checks on damaged inputs
=============================

The flow fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro and an unconnected supply. Each check was seen to
fail once, on the combiner in a scratch copy of the project, with one
input damaged at a time and restored afterwards.

A constraint naming a port that does not exist
(``set_false_path -from [get_ports no_such_port]`` added to the functional
SDC) stopped the floorplan stage, because the flow turns every STA warning
met while reading the SDC into an error:

::

    [ERROR FLW-0002] constraints .../zgemm_combiner.func.sdc: [WARNING STA-0366] port 'no_such_port' not found.

The east SRAM moved 20 um in from the west edge of the core, onto the west
SRAM, stopped the floorplan stage at its macro check:

::

    floorplan: u_merge/u_bank0/u_macro overlaps u_merge/u_bank1/u_macro
    [ERROR FLW-0020] 1 macro placement problems

The ground connection limited to the cells under ``u_round`` stopped the
power-grid stage:

::

    pdn: _290_/VSS is not on a GROUND net
    [ERROR FLW-0050] 18955 supply pins unconnected

Output delays set on ``out_data`` only, so that ``out_valid`` had none,
stopped the placement stage after global placement:

::

    place: endpoint out_valid is unconstrained
    place: check_setup -no_output_delay: out_valid
    [ERROR FLW-0060] check_setup found 2 problems

In each case make stopped with an error and wrote no database for the
stage. The off-grid and outside-the-core macro checks and the grid
connectivity check (``check_power_grid``) were not damaged on purpose.
