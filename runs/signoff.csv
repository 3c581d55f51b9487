name,figure,value
zgemm_engine,bench_cycles_per_element,56
zgemm_engine,cell_area_um2,1993.54
zgemm_engine,core_area_um2,5501.91
zgemm_engine,die_area_um2,5827.22
zgemm_engine,excepted_endpoints,6
zgemm_engine,exceptions,3
zgemm_engine,hold_slack_ns,0.001091
zgemm_engine,period_ns,0.937
zgemm_engine,power_mw,19.5263
zgemm_engine,setup_slack_ns,0.00401
zgemm_engine,synth_cells,13455
zgemm_engine,timed_endpoints,4472
zgemm_engine,wire_length_um,90901.2
