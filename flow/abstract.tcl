# Partition abstract for the top

source flow/load.tcl
load_stage $build/3_place.odb

# Physical view: pins, supply straps and a blockage over every layer the
# partition uses, so that the top routes only above M5 there
write_abstract_lef -bloat_occupied_layers $build/$level.lef

# Build a provisional clock tree in this session only, because the
# placed partition's bare clock net would give the model an insertion
# delay of half a period. The database keeps no trace of it.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -sink_clustering_enable \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing view of the slow corner, on placement parasitics. Note that it
# counts the clock port's driver into every arc.
write_timing_model -scene slow -library_name ${level}_slow -cell_name $level $build/${level}_slow.lib
puts "abstract: wrote $build/$level.lef and $build/${level}_slow.lib"
