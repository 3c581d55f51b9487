name,figure,value
zgemm_combiner,bench_cycles_per_element,56
zgemm_combiner,cell_area_um2,3185.18
zgemm_combiner,core_area_um2,13236.7
zgemm_combiner,die_area_um2,13751.8
zgemm_combiner,excepted_endpoints,10
zgemm_combiner,exceptions,3
zgemm_combiner,hold_slack_ns,0.004402
zgemm_combiner,period_ns,0.937
zgemm_combiner,power_mw,9.85077
zgemm_combiner,setup_slack_ns,0.00299
zgemm_combiner,synth_cells,21804
zgemm_combiner,timed_endpoints,12200
zgemm_combiner,wire_length_um,175793
zgemm_combiner_revb,bench_cycles_per_element,56
zgemm_combiner_revb,cell_area_um2,3188.59
zgemm_combiner_revb,core_area_um2,13236.7
zgemm_combiner_revb,die_area_um2,13751.8
zgemm_combiner_revb,eco_cells_added_or_moved,23
zgemm_combiner_revb,excepted_endpoints,10
zgemm_combiner_revb,exceptions,3
zgemm_combiner_revb,hold_slack_ns,0.004335
zgemm_combiner_revb,period_ns,0.937
zgemm_combiner_revb,power_mw,9.85342
zgemm_combiner_revb,setup_slack_ns,0.002735
zgemm_combiner_revb,synth_cells,22040
zgemm_combiner_revb,timed_endpoints,12230
zgemm_combiner_revb,wire_length_um,176991
zgemm_engine,bench_cycles_per_element,56
zgemm_engine,cell_area_um2,2033.44
zgemm_engine,core_area_um2,5835.18
zgemm_engine,die_area_um2,6170.05
zgemm_engine,excepted_endpoints,6
zgemm_engine,exceptions,3
zgemm_engine,hold_slack_ns,0.003129
zgemm_engine,period_ns,0.937
zgemm_engine,power_mw,19.6371
zgemm_engine,setup_slack_ns,0.003697
zgemm_engine,synth_cells,13455
zgemm_engine,timed_endpoints,4472
zgemm_engine,wire_length_um,91608.4
zgemm_tile,bench_cycles_per_element,56
zgemm_tile,cell_area_um2,5870.53
zgemm_tile,core_area_um2,63125.6
zgemm_tile,die_area_um2,64282.6
zgemm_tile,excepted_endpoints,144
zgemm_tile,exceptions,8
zgemm_tile,hold_slack_ns,0.01075
zgemm_tile,max_delays_ns,0.937
zgemm_tile,period_ns,0.937
zgemm_tile,power_mw,129.221
zgemm_tile,setup_slack_ns,0.006982
zgemm_tile,synth_cells,26502
zgemm_tile,timed_endpoints,36434
zgemm_tile,wire_length_um,809995
zgemm_tile_revb,bench_cycles_per_element,56
zgemm_tile_revb,cell_area_um2,5874.84
zgemm_tile_revb,core_area_um2,63125.6
zgemm_tile_revb,die_area_um2,64282.6
zgemm_tile_revb,excepted_endpoints,148
zgemm_tile_revb,exceptions,8
zgemm_tile_revb,hold_slack_ns,0.010616
zgemm_tile_revb,max_delays_ns,0.937
zgemm_tile_revb,period_ns,0.937
zgemm_tile_revb,power_mw,129.233
zgemm_tile_revb,setup_slack_ns,0.006668
zgemm_tile_revb,synth_cells,26503
zgemm_tile_revb,timed_endpoints,36442
zgemm_tile_revb,wire_length_um,810183
