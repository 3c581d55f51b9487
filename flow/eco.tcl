# Timing ECO on the routed database

source flow/load.tcl
read_db $build/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $::env(FLOW_DONT_USE)

# Time the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/5_eco.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
report_figures "routed"

# Note each cell's outline and master
set widths [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set widths [$inst getName] [[$inst getMaster] getWidth]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Swap threshold voltages only. A swap keeps the cell's outline and pins,
# so the routed wires serve the new cell and no new route is needed. The
# global router runs incrementally, because a swap without it crashes in
# the router's callback. The 3 ps margin covers the difference to
# sign-off's own extraction.
global_route -start_incremental
repair_timing -setup -setup_margin 3 -sequence vt_swap -skip_last_gasp -match_cell_footprint \
    -repair_tns 100 -verbose
report_figures "swapped"

# Swap the driver of every pin over its slew limit to SLVT of the same
# footprint. Repair before routing leaves a few long nets within a
# picosecond or two of the limit, which the extracted wires then cross.
utl::teeStringBegin
report_check_types -max_slew -violators
set text [utl::teeStringEnd]
set drivers [dict create]
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        dict set drivers [$inst getName] $inst
    }
}
dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster]} {
        puts "eco: $name from $master to $faster for slew"
        $inst swapMaster [[ord::get_db] findMaster $faster]
    }
}
report_figures "slew repaired"
report_check_types -max_slew -violators

# Note the swaps, and check that no cell changed its outline
set swaps [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $widths $name] || [dict get $widths $name] != [[$inst getMaster] getWidth]} {
        puts "eco: $name is new or changed its outline"
        incr changed
    } elseif {[[$inst getMaster] getName] ne [dict get $masters $name]} {
        dict set swaps $name [[$inst getMaster] getName]
    }
}
if {$changed} {
    utl::error FLW 120 "$changed cells changed their outline"
}
report_level_figures

# Apply the swaps to an untouched copy of the routed database. The router's
# callback in this session takes the wires off every net of a swapped cell,
# and extraction drops the router's patches, so this session's database is
# never written.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/5_route.odb
set routed_block [[$routed getChip] getBlock]
dict for {name master} $swaps {
    [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
puts "eco: [dict size $swaps] cells swapped on the routed database"
set file $build/5_eco.odb
odb::write_db $routed $file.tmp
file rename -force $file.tmp $file
puts "wrote $file"
