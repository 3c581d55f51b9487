Flow runs
=========

Each row is a run that decided something about the flow. Rows at
placement read setup at the slow corner on placement parasitics with ideal
clocks, 28 ps of uncertainty and 5% derates. Rows from the clock tree on
read both corners with the tree propagated, and routed rows read the
flow's own extraction. The hold column gives the worse of the two corners.
Area counts standard cells and macros, and at the top the partitions as
well.

The top is timed against views of the partitions, so its figures at the
partition pins are estimates. The kit macros have a typical view only,
which the constraints derate by 10%.

====================================  ==============  =========  ========  =========  =========  ========  ====  ==========
Record                                Level           Stage      WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC   Area (um2)
====================================  ==============  =========  ========  =========  =========  ========  ====  ==========
`engine_threshold_mix`_ (before)      zgemm_engine    placed     -7.0      -15.1      --         --        --    3026
`engine_threshold_mix`_ (after)       zgemm_engine    placed     -26.4     -76.9      --         --        --    3053
`combiner_setup_repair`_ (before)     zgemm_combiner  legalized  -60.3     -1864.4    --         --        --    7138
`combiner_setup_repair`_ (after)      zgemm_combiner  placed     0.3       0.0        --         --        --    7138
`tile_first_placement`_ (before)      zgemm_tile      placed     -7.9      -7.9       --         --        --    45386
`tile_first_placement`_ (after)       zgemm_tile      placed     20.0      0.0        --         --        --    45296
`placement_baseline`_                 zgemm_engine    placed     1.7       0.0        --         --        --    3053
`placement_baseline`_                 zgemm_combiner  placed     0.4       0.0        --         --        --    6154
`placement_baseline`_                 zgemm_tile      placed     20.0      0.0        --         --        --    45296
`partition_clock_tree`_ (before)      zgemm_combiner  tree       -33.3     -791.2     -37.5      --        --    --
`partition_clock_tree`_ (after)       zgemm_combiner  tree       -28.9     -491.4     -47.5      --        --    --
`partition_hold_budget`_ (before)     zgemm_combiner  repaired   0.1       0.0        -24.5      --        --    --
`partition_hold_budget`_ (after)      zgemm_combiner  repaired   0.1       0.0        5.0        --        --    6239
`engine_pin_access`_ (before)         zgemm_engine    routing    --        --         --         0         stop  --
`partition_first_route`_              zgemm_engine    routed     1.9       0.0        -3.0       0         0     3112
`partition_first_route`_              zgemm_combiner  routed     5.7       0.0        -0.5       0         0     6241
`tile_first_clock_tree`_              zgemm_tile      tree       -342.2    -32182.1   -400.6     --        --    --
`partition_eco_wires`_                zgemm_combiner  eco        5.7       0.0        -0.5       --        --    6241
`partition_second_route`_             zgemm_engine    routed     3.8       0.0        1.1        0         0     3118
`partition_second_route`_             zgemm_combiner  global     0.2       0.0        5.1        0         --    --
`signoff_first_pass`_                 zgemm_engine    sign-off   -5.7      -20.7      1.1        --        0     --
`signoff_first_pass`_                 zgemm_combiner  sign-off   5.7       0.0        -0.5       --        784   --
`engine_signoff_second_route`_        zgemm_engine    sign-off   4.0       0.0        1.1        --        0     --
`combiner_signoff_second_route`_      zgemm_combiner  sign-off   4.6       0.0        -0.3       --        0     6266
`engine_routed_eco`_                  zgemm_engine    sign-off   3.9       0.0        1.1        --        0     3117
`tile_clock_trunk`_ (before)          zgemm_tile      tree       -1688.8   -406634.3  -134.3     --        --    --
`tile_clock_trunk`_ (after)           zgemm_tile      repaired   0.4       0.0        4.4        --        --    --
`tile_first_route`_                   zgemm_tile      global     --        --         --         134283    --    --
`tile_centre_region`_ (before)        zgemm_tile      global     --        --         --         134283    --    --
`tile_centre_region`_ (after)         zgemm_tile      global     --        --         --         897       --    --
`tile_first_detailed_route`_          zgemm_tile      eco        -285.5    -16318.3   -3.9       161       1326  45760
`tile_first_detailed_route`_ (link)   zgemm_tile      global     -897.1    -205569.5  -70.8      10549     --    --
`partition_clean_rebuild`_            zgemm_engine    sign-off   3.7       0.0        3.1        0         0     3157
`partition_clean_rebuild`_            zgemm_combiner  sign-off   3.2       0.0        1.3        0         0     6285
`tile_second_pass`_ (global)          zgemm_tile      global     -392.1    -26234.4   -9.3       238       --    --
`tile_second_pass`_                   zgemm_tile      final      -305.7    -13413.0   -17.3      238       2019  --
`tile_closure_pass`_ (placed)         zgemm_tile      placed     49.1      0.0        --         --        --    --
`tile_closure_pass`_ (tree)           zgemm_tile      repaired   5.5       0.0        7.6        --        --    --
`tile_closure_pass`_ (global)         zgemm_tile      global     0.7       0.0        15.0       0         --    --
`tile_closure_pass`_ (final)          zgemm_tile      final      6.9       0.0        -2.2       0         0     --
`tile_closure_eco`_ (margin 20)       zgemm_tile      eco        --        --         --         --        stop  --
`tile_closure_eco`_ (margin 5)        zgemm_tile      eco        --        --         --         --        stop  --
`tile_closure_eco`_ (rerouted)        zgemm_tile      eco        --        --         --         --        stop  --
`tile_closure_eco`_ (whole tile)      zgemm_tile      eco        7.0       0.0        10.7       --        0     --
`tile_closure_eco`_                   zgemm_tile      sign-off   7.0       0.0        10.8       --        0     --
`revb_combiner_eco`_ (revision B)     zgemm_combiner  sign-off   2.7       0.0        4.3        --        0     --
`make_signoff_clean`_                 zgemm_engine    sign-off   3.7       0.0        3.1        --        0     --
`make_signoff_clean`_                 zgemm_combiner  sign-off   3.0       0.0        4.4        --        0     --
`make_signoff_clean`_                 zgemm_tile      sign-off   7.0       0.0        10.8       --        0     --
`make_signoff_clean`_ (revision B)    zgemm_combiner  sign-off   2.7       0.0        4.3        --        0     --
`slew_stage_trial`_ (before)          zgemm_combiner  eco        3.1       0.0        4.4        --        --    --
`slew_stage_trial`_ (after)           zgemm_combiner  slew       1.8       0.0        2.5        --        0     --
`tile_slew_stage`_ (first round)      zgemm_tile      sign-off   6.7       0.0        10.6       --        0     --
`tile_slew_stage`_ (second round)     zgemm_tile      sign-off   6.7       0.0        10.6       --        0     --
`make_signoff_release`_               zgemm_engine    sign-off   3.7       0.0        3.1        --        0     --
`make_signoff_release`_               zgemm_combiner  sign-off   3.0       0.0        4.4        --        0     --
`make_signoff_release`_               zgemm_tile      sign-off   6.7       0.0        10.6       --        0     --
`make_signoff_release`_ (revision B)  zgemm_combiner  sign-off   2.7       0.0        4.3        --        0     --
`make_signoff_release`_ (revision B)  zgemm_tile      sign-off   6.7       0.0        10.6       --        0     --
`make_signoff_repeat`_                zgemm_engine    sign-off   3.7       0.0        3.1        --        0     --
`make_signoff_repeat`_                zgemm_combiner  sign-off   3.0       0.0        4.4        --        0     --
`make_signoff_repeat`_ (by hand)      zgemm_tile      sign-off   6.7       0.0        10.6       --        0     --
`make_signoff_repeat`_ (revision B)   zgemm_combiner  sign-off   2.7       0.0        4.3        --        0     --
`make_signoff_repeat`_ (revision B)   zgemm_tile      sign-off   6.7       0.0        10.6       --        0     --
`make_signoff_1_0`_                   zgemm_engine    sign-off   3.7       0.0        3.1        --        0     --
`make_signoff_1_0`_                   zgemm_combiner  sign-off   3.0       0.0        4.4        --        0     --
`make_signoff_1_0`_                   zgemm_tile      sign-off   6.7       0.0        10.6       --        0     --
`make_signoff_1_0`_ (revision B)      zgemm_combiner  sign-off   2.7       0.0        4.3        --        0     --
`make_signoff_1_0`_ (revision B)      zgemm_tile      sign-off   6.7       0.0        10.6       --        0     --
`make_signoff_1_1`_                   zgemm_engine    sign-off   3.7       0.0        3.1        --        0     --
`make_signoff_1_1`_                   zgemm_combiner  sign-off   3.0       0.0        4.4        --        0     --
`make_signoff_1_1`_ (revision B)      zgemm_combiner  sign-off   2.7       0.0        4.3        --        0     --
`make_signoff_1_1`_                   zgemm_tile      global     0.4       0.0        10.1       0         --    --
`make_signoff_1_1`_                   zgemm_tile      eco        -65.9     -1644.0    1.1        --        --    --
`make_signoff_1_2`_                   zgemm_engine    sign-off   3.7       0.0        3.1        --        0     --
`make_signoff_1_2`_                   zgemm_combiner  sign-off   3.0       0.0        4.4        --        0     --
`make_signoff_1_2`_ (revision B)      zgemm_combiner  sign-off   2.7       0.0        4.3        --        0     --
`make_signoff_1_2`_                   zgemm_tile      global     0.0       0.0        15.0       0         --    --
`make_signoff_1_2`_                   zgemm_tile      eco        7.6       0.0        4.1        --        0     --
`make_signoff_1_2`_                   zgemm_tile      sign-off   6.7       0.0        3.2        --        0     --
`make_signoff_1_3`_                   zgemm_engine    sign-off   3.7       0.0        3.1        --        0     --
`make_signoff_1_3`_                   zgemm_combiner  sign-off   3.0       0.0        4.4        --        0     --
`make_signoff_1_3`_ (revision B)      zgemm_combiner  sign-off   2.7       0.0        4.3        --        0     --
`make_signoff_1_3`_                   zgemm_tile      global     1.0       0.0        15.0       0         --    --
`make_signoff_1_3`_                   zgemm_tile      eco        0.3       0.0        -1.3       --        --    --
`make_signoff_1_4`_                   zgemm_engine    sign-off   3.7       0.0        3.1        --        0     --
`make_signoff_1_4`_                   zgemm_combiner  sign-off   3.0       0.0        4.4        --        0     --
`make_signoff_1_4`_ (revision B)      zgemm_combiner  sign-off   2.7       0.0        4.3        --        0     --
`make_signoff_1_4`_                   zgemm_tile      global     0.0       0.0        15.0       0         --    --
`make_signoff_1_4`_                   zgemm_tile      eco        -5.8      -15.3      1.7        --        --    --
`make_signoff_1_4`_                   zgemm_tile      slew       -7.1      --         0.3        --        0     --
`make_signoff_1_4`_ (round 1)         zgemm_tile      split      9.1       0.0        6.7        --        0     --
`make_signoff_1_4`_ (ea7dd4a)         zgemm_tile      sign-off   9.0       0.0        6.7        --        0     --
`make_signoff_1_4`_ (round 3)         zgemm_tile      split      8.6       0.0        6.3        --        0     --
`make_signoff_1_4`_ (3ebc1b8)         zgemm_tile      sign-off   8.4       0.0        6.2        --        0     --
====================================  ==============  =========  ========  =========  =========  ========  ====  ==========

.. _engine_threshold_mix: engine_threshold_mix.rst
.. _combiner_setup_repair: combiner_setup_repair.rst
.. _tile_first_placement: tile_first_placement.rst
.. _placement_baseline: placement_baseline.rst
.. _partition_clock_tree: partition_clock_tree.rst
.. _partition_hold_budget: partition_hold_budget.rst
.. _engine_pin_access: engine_pin_access.rst
.. _partition_first_route: partition_first_route.rst
.. _tile_first_clock_tree: tile_first_clock_tree.rst
.. _partition_eco_wires: partition_eco_wires.rst
.. _partition_second_route: partition_second_route.rst
.. _signoff_first_pass: signoff_first_pass.rst
.. _engine_signoff_second_route: engine_signoff_second_route.rst
.. _combiner_signoff_second_route: combiner_signoff_second_route.rst
.. _engine_routed_eco: engine_routed_eco.rst
.. _tile_clock_trunk: tile_clock_trunk.rst
.. _tile_first_route: tile_first_route.rst
.. _tile_centre_region: tile_centre_region.rst
.. _tile_first_detailed_route: tile_first_detailed_route.rst
.. _partition_clean_rebuild: partition_clean_rebuild.rst
.. _tile_second_pass: tile_second_pass.rst
.. _tile_closure_pass: tile_closure_pass.rst
.. _tile_closure_eco: tile_closure_eco.rst
.. _revb_combiner_eco: revb_combiner_eco.rst
.. _make_signoff_clean: make_signoff_clean.rst
.. _slew_stage_trial: slew_stage_trial.rst
.. _tile_slew_stage: tile_slew_stage.rst
.. _make_signoff_release: make_signoff_release.rst
.. _make_signoff_repeat: make_signoff_repeat.rst
.. _make_signoff_1_0: make_signoff_1_0.rst
.. _make_signoff_1_1: make_signoff_1_1.rst
.. _make_signoff_1_2: make_signoff_1_2.rst
.. _make_signoff_1_3: make_signoff_1_3.rst
.. _make_signoff_1_4: make_signoff_1_4.rst

The floorplan check was also seen to fail on purpose, as
`check_floorplan_bad_input <check_floorplan_bad_input.rst>`_ records.

The flow's own checks were seen to fail in the same way, as
`flow_checks_bad_input <flow_checks_bad_input.rst>`_ records, and so were
the project's other checks, as
`own_checks_bad_input <own_checks_bad_input.rst>`_ records. The cell counts
of the first synthesis are in `first_synthesis <first_synthesis.rst>`_.
Records that decided something without a layout run of their own:
`grt_m6_transition_layer <grt_m6_transition_layer.rst>`_,
`partition_abstract_m5 <partition_abstract_m5.rst>`_,
`tile_view_flat_timing <tile_view_flat_timing.rst>`_,
`tile_ir_grid <tile_ir_grid.rst>`_,
`write_stage_schedule <write_stage_schedule.rst>`_,
`revb_bench <revb_bench.rst>`_,
`bench_survivor_cases <bench_survivor_cases.rst>`_ and
`accumulate_loop <accumulate_loop.rst>`_.
The file signoff.csv holds the sign-off figures that the record check
compares, as ``signoff run --record`` writes them. Sign-off rows read the
whole ``signoff run`` of the level, and their DRC
column counts the KLayout deck's markers beyond a stock block's.
