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

# Note each cell's outline
set widths [dict create]
foreach inst [$block getInsts] {
    dict set widths [$inst getName] [[$inst getMaster] getWidth]
}

# Swap threshold voltages only. A swap keeps the cell's outline and pins,
# so that every routed wire stays as it is and no new route is needed. The
# global router runs incrementally, because a swap without it crashes in
# the router's callback. The 3 ps margin covers the difference to
# sign-off's own extraction.
global_route -start_incremental
repair_timing -setup -setup_margin 3 -sequence vt_swap -skip_last_gasp -match_cell_footprint \
    -repair_tns 100 -verbose
report_figures "swapped"

# Check that no cell changed its outline
set changed 0
foreach inst [$block getInsts] {
    if {![dict exists $widths [$inst getName]] || [dict get $widths [$inst getName]] != [[$inst getMaster] getWidth]} {
        puts "eco: [$inst getName] is new or changed its outline"
        incr changed
    }
}
if {$changed} {
    utl::error FLW 120 "$changed cells changed their outline"
}
report_level_figures

save_stage 5_eco
