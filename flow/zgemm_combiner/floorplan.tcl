# Combiner floorplan

# The combiner sits at the south centre of the tile: terms of the west
# engines enter on its west edge and those of the east engines on its east
# edge, descriptors and results use the north edge, and clock, reset and
# scan come from the south.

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

# Partial-sum SRAMs: upright in the south corners, bank 0 west and bank 1
# east, with their pin edges facing each other across the merge logic
set srams [instances_of fakeram7_64x256]
if {[llength $srams] != 2} {
    utl::error FLW 30 "expected 2 SRAMs, found [llength $srams]"
}

# Put the SRAMs on the M4 track grid, because their pins lie on M4 at the
# track pitch and would otherwise fall between two tracks
set m4_pitch [expr {round(0.048 * $dbu)}]
set y [expr {([$core yMin] + $m4_pitch - 1) / $m4_pitch * $m4_pitch}]
lassign $srams west east
$west setOrient MY
$west setLocation [$core xMin] $y
$west setPlacementStatus FIRM
$east setOrient R0
$east setLocation [expr {[$core xMax] - [[$east getMaster] getWidth]}] $y
$east setPlacementStatus FIRM

# Ports: the term pins start above the SRAMs, which block M1 to M4 below
set top [expr {[$core yMax] / double($dbu)}]
set bottom [expr {([$core yMin] + [[$west getMaster] getHeight]) / double($dbu) + 4.0}]
set left [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set middle [expr {($left + $right) / 2}]

set west_ports [ports_matching {e0_term_valid e0_term_first e0_term_last e0_term_* e1_term_*}]
place_edge_pins $west_ports west M4 $top $bottom
set east_ports [ports_matching {e2_term_* e3_term_*}]
place_edge_pins $east_ports east M4 $top $bottom
set north_ports [ports_matching {elem_* out_*}]
place_edge_pins $north_ports north M5 [expr {$left + 2.0}] [expr {$right - 2.0}]

set south_ports [ports_matching {clk_core rst_n scan_*}]
place_edge_pins $south_ports south M5 [expr {$middle - 4.0}] [expr {$middle + 4.0}]
