# Engine floorplan

# The engine is drawn as E0 (north-west, R0): its ports on the east edge,
# which faces the tile's centre, and its register files in one row along
# the north edge. The other three copies are mirrored at the top.

# Size the core for the utilization target at the planned aspect ratio
set site 0.054
set row 0.270
set margin $::env(CORE_MARGIN)
set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set width [expr {$site * round(sqrt($core_target / $::env(CORE_ASPECT_RATIO)) / $site)}]
set height [expr {$row * round($core_target / $width / $row)}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set die [$block getDieArea]

# Register files: upright, flush with the north edge of the core and
# mirrored (MY) so that each pin edge faces east into its own routing gap
set files [instances_of fakeregfile_128x64]
if {[llength $files] != 4} {
    utl::error FLW 30 "expected 4 register files, found [llength $files]"
}

# Put the files on the M4 track grid. Their pins lie on M4 at the track
# pitch, and a file placed off the grid leaves the pins beside its own M4
# supply stripes without a legal way out (DRT-0255).
#
# Their south edges also stand on a line of the global router's routing
# cells (0.57 um, from the die's origin; 4.56 um is the least step on both
# grids). A south edge that cut a routing cell left that cell without
# horizontal capacity, and five of the engine's six congested places at
# global routing lay in such cells (5_congestion.rpt, core of 51%).
set m4_pitch [expr {round(0.048 * $dbu)}]
set grid_step [expr {round(4.56 * $dbu)}]
set gap [expr {round(8.0 * $dbu)}]
set x [$core xMin]
foreach inst $files {
    set master [$inst getMaster]
    set y [expr {([$core yMax] - [$master getHeight]) / $grid_step * $grid_step}]
    $inst setOrient MY
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM

    # Keep the gap in front of the pins for routing; repair may still use it
    set blockage [odb::dbBlockage_create $block [expr {$x + [$master getWidth]}] $y \
        [expr {$x + [$master getWidth] + $gap}] [$core yMax]]
    $blockage setSoft
    set x [expr {$x + [$master getWidth] + $gap}]
}

# Ports on the east edge, in data-flow order from north to south: plane
# writes and read requests beside the files, terms next to the lane array
# and its reduction
set ports [ports_matching {wr_a_* wr_b_* rd_* clk_core rst_n scan_* term_*}]
place_edge_pins $ports east M4 [expr {[$core yMax] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]
