Flow runs
=========

Each row is a run that decided something about the flow. Every run stops
at placement, so setup is the only slack measured. It is read at the slow
corner on placement parasitics with ideal clocks, 28 ps of uncertainty and
5% derates. Hold, routing overflow and DRC have no figures until the clock
tree and the router run. Area counts standard cells and macros, and at the
top the partitions as well.

The top is timed against abstracts of the placed partitions, so its figures
at the partition pins are estimates. The kit macros have a typical view
only, which the constraints derate by 10%.

================================  ==============  =========  ========  ========  ====  ========  ===  ===========
Record                            Level           Stage      WNS (ps)  TNS (ps)  Hold  Overflow  DRC  Area (um2)
================================  ==============  =========  ========  ========  ====  ========  ===  ===========
`engine_threshold_mix`_ (before)  zgemm_engine    placed     -7.0      -15.1     --    --        --   3026
`engine_threshold_mix`_ (after)   zgemm_engine    placed     -26.4     -76.9     --    --        --   3053
`combiner_setup_repair`_ (before) zgemm_combiner  legalized  -60.3     -1864.4   --    --        --   7138
`combiner_setup_repair`_ (after)  zgemm_combiner  placed     0.3       0.0       --    --        --   7138
`tile_first_placement`_ (before)  zgemm_tile      placed     -7.9      -7.9      --    --        --   45386
`tile_first_placement`_ (after)   zgemm_tile      placed     20.0      0.0       --    --        --   45296
`current_placement`_              zgemm_engine    placed     1.7       0.0       --    --        --   3053
`current_placement`_              zgemm_combiner  placed     0.4       0.0       --    --        --   6154
`current_placement`_              zgemm_tile      placed     20.0      0.0       --    --        --   45296
================================  ==============  =========  ========  ========  ====  ========  ===  ===========

.. _engine_threshold_mix: engine_threshold_mix.rst
.. _combiner_setup_repair: combiner_setup_repair.rst
.. _tile_first_placement: tile_first_placement.rst
.. _current_placement: current_placement.rst

The floorplan check was also seen to fail on purpose, as
`check_floorplan_bad_input <check_floorplan_bad_input.rst>`_ records.
