# Tap cell stage

source flow/load.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# Cut the rows around the macros, then place end caps and taps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 2 -halo_width_y 2

# Check that no row is left without a tap
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
        dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
    }
}
set bare 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        puts "tapcell: row [$row getName] at y [expr {[$box yMin] / 1000.0}] has no tap"
        incr bare
    }
}
puts "tapcell: [llength [$block getRows]] rows, [expr {[llength [join [dict values $taps]]]}] taps"
if {$bare} {
    utl::error FLW 40 "$bare rows without a tap"
}

save_stage 2_tapcell
