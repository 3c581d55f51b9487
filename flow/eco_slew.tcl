# Slew round on the routed database

source flow/load.tcl
source flow/eco_common.tcl

# Return the driving instance of each net with a miss, by name
proc miss_drivers {misses} {
    set drivers [dict create]
    foreach name [dict keys $misses] {
        set net [get_nets -quiet -of_objects [sta::find_pin $name]]
        if {![llength $net]} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {![[$inst getMaster] isBlock] && [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
                dict set drivers [$inst getName] $inst
            }
        }
    }
    return $drivers
}

# Return the stronger masters of a cell's own function and threshold, from
# the next drive strength up to SLEW_MAX_DRIVE, weakest first
proc stronger_masters {master} {
    if {![regexp {^(.*)x([0-9]+)(f?)(_ASAP7_75t_.*)$} [$master getName] -> family drive fast suffix]} {
        return {}
    }
    set current [expr {$drive + ($fast eq "f" ? 0.5 : 0.0)}]
    set candidates {}
    foreach library [[ord::get_db] getLibs] {
        foreach other [$library getMasters] {
            set name [$other getName]
            if {![regexp "^[string map {. \\.} $family]x(\[0-9\]+)(f?)[string map {. \\.} $suffix]\$" $name -> other_drive other_fast]} {
                continue
            }
            set strength [expr {$other_drive + ($other_fast eq "f" ? 0.5 : 0.0)}]
            if {$strength > $current && $other_drive <= $::env(SLEW_MAX_DRIVE) && ![dont_use $name]} {
                lappend candidates [list $other $strength]
            }
        }
    }
    return [lmap entry [lsort -real -index 1 $candidates] {lindex $entry 0}]
}

# Return the worst slew on a driver's output net as a fraction of its
# limit, from a dict of pins_near_limit
proc worst_fraction {inst slews} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == input"] {
            set name [get_full_name $pin]
            if {[dict exists $slews $name]} {
                lassign [dict get $slews $name] limit value
                set worst [expr {max($worst, $value / $limit)}]
            }
        }
    }
    return $worst
}

# A pin within 1% of its limit counts as a miss, since sign-off's
# extraction differs from the flow's by about 0.1%
set guard [expr {[info exists ::env(SLEW_GUARD)] ? $::env(SLEW_GUARD) : 0.01}]
set edits_file $build/5_slew_edits.tcl

# Each round starts from the one before, since a rerouted net can come out
# longer and miss where it met the limit before
set round [expr {[info exists ::env(SLEW_ROUND)] ? $::env(SLEW_ROUND) : 1}]
set input [expr {$round == 1 ? "5_eco" : "5_slew"}]

# Routing session: the edits of every round so far, on an untouched copy
# of the ECO's routed database. A round's own output has lost the guides
# of the nets that it did not route, and the router cannot put back a
# neighbour that it rips up without them.
if {[info exists ::env(SLEW_ROUTE)]} {
    read_db $build/5_eco.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Note every cell and the pins of every net
    set cells [cell_places]

    start_incremental_route

    # Release the nets that placement planned, as the closure ECO's
    # buffering round does. They stay dont-touch when that round was
    # rejected, and a swap or a reroute on one of them then stops (ODB-0372).
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
        }
    }

    # Apply the edits
    source $edits_file
    foreach {name master} $edits {
        [$block findInst $name] swapMaster [$db findMaster $master]
    }
    puts "eco_slew: [expr {[llength $edits] / 2}] cells changed"

    # Legalize the resized cells only
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] &&
            [[$inst getMaster] getWidth] == [[$db findMaster [lindex [dict get $cells $name] 0]] getWidth]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    check_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Reroute the nets of every changed cell. The router's callback takes
    # the wires off every net of a swapped cell, a threshold swap too.
    set dbu [$block getDbUnitsPerMicron]
    set changed [dict create]
    set outlines {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            continue
        }
        lassign [dict get $cells $name] master location
        set moved [expr {[$inst getLocation] ne $location}]
        if {[[$inst getMaster] getName] eq $master && !$moved} {
            continue
        }
        if {$moved} {
            lassign $location x y
            lassign [$inst getLocation] new_x new_y
            puts [format "eco_slew: %s moved %.2f um" $name [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]]
        }
        if {$moved || [[$inst getMaster] getWidth] != [[$db findMaster $master] getWidth]} {
            set box [$inst getBBox]
            lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }

    # Route those nets and the nets whose M1 or M2 wires cross a resized
    # cell, since they may run over its new pins
    set connected [dict size $changed]
    set changed [add_nets_near $changed {M1 M2} $outlines]
    puts "eco_slew: [dict size $changed] nets to reroute, [expr {[dict size $changed] - $connected}] of them under resized cells"
    set violations [route_changed_nets $changed $build/reports/5_slew_drc.rpt]
    if {$violations} {
        utl::error FLW 172 "the slew round's route left $violations violations"
    }

    # Write the database before extraction, which drops the router's patches
    write_db $build/5_slew.odb.tmp
    exit
}

# Check session: time the new route and keep it only when it is clean and
# has fewer misses
if {[info exists ::env(SLEW_CHECK)]} {
    source $edits_file
    read_db $build/5_slew.odb.tmp
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build/5_slew.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $build/5_slew.spef
    }
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FILE)
    report_figures "slew round"
    report_level_figures

    set opens [open_drivers]
    foreach name [lrange $opens 0 9] {
        puts "eco_slew: open at driver $name"
    }
    set setup [worst_slack max]
    set hold [worst_slack min]
    set misses [pins_near_limit max_slew [expr {1 - $guard}]]
    set capacitance_misses [pins_near_limit max_capacitance [expr {1 - $guard}]]
    puts [format "eco_slew: %d open nets, %d slew and %d capacitance misses, setup %.1f ps, hold %.1f ps (%d misses before)" \
        [llength $opens] [dict size $misses] [dict size $capacitance_misses] $setup $hold $misses_before]
    set failures {}
    if {[llength $opens]} {
        lappend failures "[llength $opens] open nets, first at [lindex $opens 0]"
    }
    if {[dict size $misses] >= $misses_before} {
        lappend failures "[dict size $misses] slew misses against $misses_before before"
    }
    if {[dict size $capacitance_misses]} {
        lappend failures "[dict size $capacitance_misses] capacitance misses"
    }
    # A hold miss that the closure ECO left may stand, since the split
    # stage puts delay buffers on it, but the round must not deepen it
    if {$hold < 0 && $hold < min(0.0, $hold_before) - 1.0} {
        lappend failures "a hold miss of $hold ps"
    }
    # So may a setup miss, since the split stage repairs setup, but the
    # round must not deepen it by more than a picosecond either
    if {$setup < 0 && $setup < min(0.0, $setup_before) - 1.0} {
        lappend failures "a setup miss of $setup ps"
    }
    if {[llength $failures]} {
        utl::error FLW 173 "the slew round left [join $failures {, }]"
    }
    file rename -force $build/5_slew.odb.tmp $build/5_slew.odb
    puts "wrote $build/5_slew.odb"
    exit
}

# Timing session: time the routed wires
file delete $build/eco_extra_nets.txt
set earlier {}
if {$round > 1} {
    source $edits_file
    set earlier $all_edits
}
read_db $build/$input.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(FLOW_DONT_USE)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_slew_input.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/5_slew_input.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
report_figures "routed"
set setup_before [worst_slack max]
set hold_before [worst_slack min]
set misses [pins_near_limit max_slew [expr {1 - $guard}]]
set misses_before [dict size $misses]
puts [format "eco_slew: %d slew misses, setup %.1f ps, hold %.1f ps" $misses_before $setup_before $hold_before]

# The swaps below change no outline, but the router's callback needs the
# incremental global route open
global_route -start_incremental

# Size up the driver of every net that misses, one drive strength a step,
# then take the drivers that the largest size leaves to the fastest
# threshold. A larger cell loads its own input net, so each step looks for
# misses again, on those nets too.
set originals [dict create]
set stuck [dict create]
for {set step 1} {$step <= $::env(SLEW_STEPS) && [dict size $misses]} {incr step} {
    set drivers [miss_drivers $misses]
    set changed 0
    dict for {name inst} $drivers {
        if {[dict exists $stuck $name]} {
            continue
        }
        set master [$inst getMaster]
        set next [lindex [stronger_masters $master] 0]
        if {$next eq ""} {
            if {[regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} faster] && [$db findMaster $faster] ne "NULL"} {
                set next [$db findMaster $faster]
            } else {
                dict set stuck $name 1
                continue
            }
        }
        if {![dict exists $originals $name]} {
            dict set originals $name [$master getName]
        }
        $inst swapMaster $next
        incr changed
    }
    set misses [pins_near_limit max_slew [expr {1 - $guard}]]
    puts [format "eco_slew: step %d changed %d drivers, %d misses left" $step $changed [dict size $misses]]
    if {!$changed} {
        break
    }
}

# Drop the changes that ended where they began
set slews [pins_near_limit max_slew 0.0]
set edits {}
dict for {name original} $originals {
    set inst [$block findInst $name]
    set now [[$inst getMaster] getName]
    if {$now ne $original} {
        lappend edits $name $now
        puts [format "eco_slew: %s from %s to %s, worst slew %.1f%% of its limit" \
            $name $original $now [expr {100 * [worst_fraction $inst $slews]}]]
    }
}
set setup_sized [worst_slack max]
set hold_sized [worst_slack min]
puts [format "eco_slew: %d cells changed, %d misses left, setup %.1f ps, hold %.1f ps on the old wires" \
    [expr {[llength $edits] / 2}] [dict size $misses] $setup_sized $hold_sized]
dict for {name reason} $stuck {
    puts "eco_slew: $name has no stronger cell"
}
if {![llength $edits]} {
    puts "eco_slew: nothing to change in round $round, the routed database stands"
    if {$round == 1} {
        file copy -force $build/5_eco.odb $build/5_slew.odb
    }
    exit
}

# Route the edits in a session of its own, since this one's extraction
# dropped the router's patches, then time the route in a third, since a
# session reads one design
set all_edits [dict merge $earlier $edits]
set channel [open $edits_file w]
puts $channel "set edits {$all_edits}"
puts $channel "set all_edits {$all_edits}"
puts $channel "set misses_before $misses_before"
puts $channel "set setup_before $setup_before"
puts $channel "set hold_before $hold_before"
close $channel
for {set attempt 1} {1} {incr attempt} {
    set failed [catch {exec env SLEW_ROUTE=1 openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit [info script] \
        >@ stdout 2>@ stderr} message]
    if {!$failed} {
        break
    }
    if {$attempt == 3 || ![file exists $build/eco_extra_nets.txt]} {
        utl::error FLW 175 "the slew round's route failed: $message"
    }
    puts "eco_slew: routing again with the nets of $build/eco_extra_nets.txt"
}

# A later round that fails its own checks leaves the round before it
set failed [catch {exec env SLEW_CHECK=1 openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit [info script] \
    >@ stdout 2>@ stderr} message]
if {$failed && $round == 1} {
    utl::error FLW 176 "the slew round failed its checks: $message"
} elseif {$failed} {
    puts "eco_slew: round $round rejected, the database of round [expr {$round - 1}] stands"
    exit
}
if {$round < $::env(SLEW_ROUNDS)} {
    exec env SLEW_ROUND=[expr {$round + 1}] openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit [info script] \
        >@ stdout 2>@ stderr
}
