# Partition views for the top

source flow/load.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    utl::error FLW 110 "the views need a session with one corner, not $corner"
}

# Read the routed partition with its extracted parasitics
read_db $build/6_final.odb
read_spef -corner $corner $build/6_final.spef

# Read the constraints without the input drivers, because the timing model
# would count a driver's delay into every arc
set ::clock_tree_built 1
set ::partition_view 1
read_constraints $::env(SDC_FILE)

# Physical view: pins, supply straps and a blockage over every layer the
# partition uses, so that the top routes only above M5 there
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
    puts "abstract: wrote $build/$level.lef"
}

# Timing view of this corner
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
puts "abstract: wrote $build/${level}_$corner.lib"
