# Derates, drivers and loads

source /opt/signoff/sdc.tcl

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit macros come with a typical view only, so their delays take a 10% derate
foreach macro $typical_only_macros {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Drivers and loads, clocks included. The flow leaves the drivers out when
# it writes a partition's timing views, because the model would count the
# driver's delay into every arc.
if {![info exists ::partition_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
