# Floorplan stage

source flow/load.tcl

# Read the netlist
read_physical_views
read_verilog $build/1_synth.v
link_design $level
read_constraints $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap in the scan flops before the core is sized, so that it holds them
source flow/scan_replace.tcl

# Separate the tie cells' loads
set tielo [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
set tiehi [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]
repair_tie_fanout -separation 0 [lindex $tielo 0]
repair_tie_fanout -separation 0 [lindex $tiehi 0]

# Measure what the core must hold
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Instances of one master, in name order
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set ordered {}
    foreach pair [lsort -index 0 $found] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}

# Port names in the order of the patterns, each group in bit order
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names} {
                lappend group $name
            }
        }
        if {![llength $group]} {
            utl::error FLW 21 "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# Spread ports evenly over a stretch of one die edge, in order from the
# first coordinate to the second (um), each on a track of its layer
proc place_edge_pins {names edge layer from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    if {$edge eq "west" || $edge eq "east"} {
        set tracks [$grid getGridY]
        set size [list 0.096 $width]
    } else {
        set tracks [$grid getGridX]
        set size [list $width 0.096]
    }
    set low [expr {round(min($from, $to) * $dbu)}]
    set high [expr {round(max($from, $to) * $dbu)}]
    set usable {}
    foreach track $tracks {
        if {$track >= $low && $track <= $high} {
            lappend usable $track
        }
    }
    if {$from > $to} {
        set usable [lreverse $usable]
    }
    if {[llength $usable] < [llength $names]} {
        utl::error FLW 22 "[llength $names] ports do not fit [llength $usable] $layer tracks on the $edge edge"
    }
    set step [expr {[llength $usable] / double([llength $names])}]
    set index 0
    foreach name $names {
        set track [expr {[lindex $usable [expr {int(($index + 0.5) * $step)}]] / double($dbu)}]
        switch $edge {
            west {set location [list [expr {[$die xMin] / double($dbu)}] $track]}
            east {set location [list [expr {[$die xMax] / double($dbu)}] $track]}
            south {set location [list $track [expr {[$die yMin] / double($dbu)}]]}
            north {set location [list $track [expr {[$die yMax] / double($dbu)}]]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    puts [format "floorplan: %d ports on the %s edge (%s), %.3f um apart" [llength $names] $edge $layer \
        [expr {$step * ($high - $low) / double($dbu) / max(1, [llength $usable] - 1)}]]
}

# Die, core, rows, tracks, macros and pins of this level
source flow/$level/floorplan.tcl

set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
        incr placed
    }
}
if {$placed != [llength [$block getBTerms]]} {
    utl::error FLW 23 "[expr {[llength [$block getBTerms]] - $placed}] ports are not placed"
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "floorplan: core %.2f x %.2f um, utilization %.1f%%" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Check that every macro lies on the grid, inside the core and clear of the others
set grid [[$db getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set problems 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        puts "floorplan: [$inst getName] is not fixed"
        incr problems
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "floorplan: [$inst getName] is off the manufacturing grid"
        incr problems
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "floorplan: [$inst getName] lies outside the core"
        incr problems
    }
    foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            puts "floorplan: [$inst getName] overlaps [$other getName]"
            incr problems
        }
    }
}
if {$problems} {
    utl::error FLW 20 "$problems macro placement problems"
}
puts "floorplan: [llength $macros] macros placed legally"

save_stage 2_floorplan
