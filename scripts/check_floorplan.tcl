# Floorplan and settings check

set level $::env(DESIGN_NAME)
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/$level/3_place.odb"}]
if {![file exists $odb]} {
    error "check: $odb does not exist"
}
puts "check: $level, $odb"
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc result {ok text} {
    global failures
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

# Side of a macro on which its signal pins lie
proc pin_side {inst} {
    set box [$inst getBBox]
    set sides [dict create west 0 east 0 south 0 north 0]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set distances [dict create \
            west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
            south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        dict incr sides $nearest
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

# Die edge on which a port lies
proc port_side {bterm} {
    global die
    set box [$bterm getBBox]
    set distances [dict create \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

# Ports whose names match the patterns lie on the given edge
proc check_port_side {patterns edge} {
    set wrong {}
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                incr count
                if {[port_side $bterm] ne $edge} {
                    lappend wrong $name
                }
                break
            }
        }
    }
    result [expr {$count > 0 && ![llength $wrong]}] \
        "ports $patterns on the $edge edge ($count ports, [llength $wrong] elsewhere [lrange $wrong 0 2])"
}

# Upright means the macro's long side stays vertical, as its M4 supply
# stripes must run across the M5 straps
proc upright {inst} {
    expr {[$inst getOrient] in {R0 MX MY R180}}
}

# Plan targets
set targets {
    zgemm_engine {utilization 54 max_layer M5 pin_layers {M4 M5} supply_layer M5}
    zgemm_combiner {utilization 46 max_layer M5 pin_layers {M4 M5} supply_layer M5}
    zgemm_tile {utilization {} max_layer M7 pin_layers {M4 M5 M6 M7} supply_layer M9}
}
if {![dict exists $targets $level]} {
    error "check: no targets for $level"
}
set target [dict get $targets $level]

# Settings. The specified utilization is measured below, since the flow's
# CORE_UTILIZATION sizes the core before the partition's macros and repair
# buffers are counted.
set utilization_target [dict get $target utilization]
result [expr {$::env(MAX_ROUTING_LAYER) eq [dict get $target max_layer]}] \
    "setting MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), specified [dict get $target max_layer]"
result [expr {$::env(MIN_ROUTING_LAYER) eq "M2"}] "setting MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER)"

# Utilization: cells, taps and macros over the core, without fill
set used 0.0
set slvt 0
set cells 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    set name [$master getName]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    if {[regexp {^DFF(H|L)Q} $name]} {
        lappend plain_flops [$inst getName]
    }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
if {$utilization_target ne ""} {
    result [expr {abs($utilization - $utilization_target) <= 3.0}] \
        [format "utilization %.1f%%, specified %d%% within 3 points" $utilization $utilization_target]
} else {
    puts [format "NOTE  utilization %.1f%% with the partitions counted as macros" $utilization]
}
result [expr {$cells > 0 && 100.0 * $slvt / $cells <= 28.0}] \
    [format "SLVT %.1f%% of %d cells, at most 28%%" [expr {100.0 * $slvt / max($cells, 1)}] $cells]

# Scan: every functional flop is a scan flop; the chains are not stitched yet
result [expr {![llength $plain_flops]}] \
    "no plain flop left ([llength $plain_flops] [lrange $plain_flops 0 2])"

# Every cell is placed, and none lies in a macro's keep-out
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo [expr {round(1.0 * $dbu)}]
set unplaced 0
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            break
        }
    }
}
result [expr {$unplaced == 0}] "every cell placed ($unplaced not)"
result [expr {$intruders == 0}] "no cell within 1 um of a macro ($intruders cells)"

# Pin layers
set wrong_layers {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni [dict get $target pin_layers]} {
                lappend wrong_layers [$bterm getName]/$layer
            }
        }
    }
}
result [expr {![llength $wrong_layers]}] \
    "signal pins on [dict get $target pin_layers] ([llength $wrong_layers] elsewhere [lrange $wrong_layers 0 2])"

# Supply: the grid's top layer carries the level's supply pins, and no grid wire lies above it
set supply_layer [$tech findLayer [dict get $target supply_layer]]
set highest 0
set on_pin_layer 0
foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
        result 0 "supply net $net exists"
        continue
    }
    foreach swire [$db_net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            set highest [expr {max($highest, [$layer getRoutingLevel])}]
            if {$layer eq $supply_layer} {
                incr on_pin_layer
            }
        }
    }
}
result [expr {$highest == [$supply_layer getRoutingLevel] && $on_pin_layer > 0}] \
    "power grid tops out on [dict get $target supply_layer] ($on_pin_layer straps there)"

# Level floorplans
switch $level {
    zgemm_engine {
        set files [instances_of fakeregfile_128x64]
        result [expr {[llength $files] == 4}] "four register files ([llength $files])"
        set row_ok 1
        set gap_ok 1
        foreach inst $files {
            set box [$inst getBBox]
            # The flow lowers each file onto a line of the global router's
            # cells, by less than their 4.56 um step
            if {![upright $inst] || [$core yMax] - [$box yMax] >= round(4.56 * $dbu) || [$box yMax] > [$core yMax]} {
                set row_ok 0
            }
            # Nothing but cells within 7.5 um in front of the pin edge
            set side [pin_side $inst]
            if {$side eq "east"} {
                set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + round(7.5 * $dbu)}] [$box yMax]]
            } else {
                set front [list [expr {[$box xMin] - round(7.5 * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
            }
            foreach other $files {
                set next [$other getBBox]
                if {$other ne $inst && [$next xMin] < [lindex $front 2] && [$next xMax] > [lindex $front 0]} {
                    set gap_ok 0
                }
            }
            if {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]} {
                set gap_ok 0
            }
            puts [format "      %s %s at (%.2f, %.2f), pins %s" [$inst getName] [$inst getOrient] \
                [um [$box xMin]] [um [$box yMin]] $side]
        }
        result $row_ok "register files upright in one row along the north edge"
        result $gap_ok "each register file's pin edge faces a routing gap of 7.5 um or more"
        check_port_side {*} east
    }
    zgemm_combiner {
        set srams [instances_of fakeram7_64x256]
        result [expr {[llength $srams] == 2}] "two partial-sum SRAMs ([llength $srams])"
        lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams] west east
        set south_ok 1
        foreach inst $srams {
            # The flow raises each SRAM onto the M4 track grid, by less than a pitch
            set offset [expr {[[$inst getBBox] yMin] - [$core yMin]}]
            if {![upright $inst] || $offset < 0 || $offset >= round(0.048 * $dbu)} {
                set south_ok 0
            }
        }
        result $south_ok "SRAMs upright on the south edge"
        result [expr {[pin_side $west] eq "east" && [pin_side $east] eq "west"}] \
            "SRAM pin edges face each other ([pin_side $west], [pin_side $east])"
        check_port_side {e0_* e1_*} west
        check_port_side {e2_* e3_*} east
        check_port_side {elem_* out_*} north
        check_port_side {clk_core rst_n scan_*} south
    }
    zgemm_tile {
        set width [um [$die dx]]
        set height [um [$die dy]]
        result [expr {abs($width / $height - 2.0) < 0.005}] [format "die %.2f x %.2f um, 2:1" $width $height]

        # Engines in the corners, each port edge toward the centre
        set engines [instances_of zgemm_engine]
        set corners {}
        foreach inst $engines {
            set box [$inst getBBox]
            set x [expr {[$box xMin] + [$box xMax] < [$die xMax] ? "W" : "E"}]
            set y [expr {[$box yMin] + [$box yMax] < [$die yMax] ? "S" : "N"}]
            lappend corners "$y$x [$inst getOrient]"
        }
        result [expr {$corners eq {{NW R0} {SW MX} {NE MY} {SE R180}}}] \
            "engines E0 to E3 at NW R0, SW MX, NE MY, SE R180 ([join $corners ", "])"
        set inward 1
        foreach inst $engines {
            set box [$inst getBBox]
            set side [pin_side $inst]
            if {([$box xMin] + [$box xMax] < [$die xMax]) != ($side eq "east")} {
                set inward 0
            }
        }
        result $inward "engine port edges face the centre"

        set combiner [lindex [instances_of zgemm_combiner] 0]
        set box [$combiner getBBox]
        result [expr {[$combiner getOrient] eq "R0" && abs([$box xMin] + [$box xMax] - [$die xMax]) <= 2 * $dbu &&
            [$box yMin] + [$box yMax] < [$die yMax]}] "combiner R0 at the south centre"

        # Channels between neighbouring partitions
        lassign $engines e0 e1 e2 e3
        set channels [list \
            E0-E1 [expr {[[$e0 getBBox] yMin] - [[$e1 getBBox] yMax]}] \
            E2-E3 [expr {[[$e2 getBBox] yMin] - [[$e3 getBBox] yMax]}] \
            E1-combiner [expr {[$box xMin] - [[$e1 getBBox] xMax]}] \
            combiner-E3 [expr {[[$e3 getBBox] xMin] - [$box xMax]}]]
        set channels_ok 1
        foreach {name width} $channels {
            if {$width <= 0 || $width > 12 * $dbu} {
                set channels_ok 0
            }
        }
        result $channels_ok "channels between partitions at most 12 um ([lmap {name width} $channels {format %s=%.2f $name [um $width]}])"

        set srams [instances_of fakeram7_64x256]
        set north_ok [expr {[llength $srams] == 2}]
        foreach inst $srams {
            set sram [$inst getBBox]
            if {![upright $inst] || [$sram yMin] < [$box yMax] || [$sram xMin] < [[$e0 getBBox] xMax] ||
                [$sram xMax] > [[$e2 getBBox] xMin]} {
                set north_ok 0
            }
        }
        result $north_ok "staging SRAMs upright in the north centre, above the combiner"

        # Pins
        check_port_side {link_w_*} west
        check_port_side {link_e_*} east
        check_port_side {op_* res_*} north
        check_port_side {cfg_* clk_* rst_* scan_* test_mode} south
        set halves_ok 1
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            set centre [expr {[[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]}]
            if {([string match op_* $name] && $centre > [$die xMax]) ||
                ([string match res_* $name] && $centre < [$die xMax])} {
                set halves_ok 0
            }
        }
        result $halves_ok "operands on the west half, results on the east half of the north edge"

        # Link bit order: bit n of link_w_in and of link_e_out at one height,
        # inputs and outputs alternating from the south end upward
        set order_ok 1
        set previous -1
        for {set bit 0} {$bit < 544} {incr bit} {
            set west_in [[[$block findBTerm "link_w_in\[$bit\]"] getBBox] yMin]
            set west_out [[[$block findBTerm "link_w_out\[$bit\]"] getBBox] yMin]
            set east_out [[[$block findBTerm "link_e_out\[$bit\]"] getBBox] yMin]
            set east_in [[[$block findBTerm "link_e_in\[$bit\]"] getBBox] yMin]
            if {$west_in != $east_out || $west_out != $east_in || $west_in <= $previous || $west_out <= $west_in} {
                set order_ok 0
            }
            set previous $west_out
        }
        result $order_ok "link pins in one bit order on both edges, inputs and outputs alternating"
    }
}

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: all passed"
