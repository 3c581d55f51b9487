# Timing ECO on the routed database

source flow/load.tcl
source flow/eco_common.tcl

# Return the centre of a pin or port in um
proc terminal_location {terminal} {
    if {[sta::object_type $terminal] eq "Port"} {
        set box [[sta::sta_to_db_port $terminal] getBBox]
    } else {
        set box [[sta::sta_to_db_pin $terminal] getBBox]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    return [list $x $y]
}

# Return the clock pins of the registers on port paths: those that an input
# port reaches through logic alone, or that reach an output port. Scan,
# test, clock and reset ports are left out, and so are the partitions.
proc port_register_clock_pins {} {
    set skipped {scan_* test_mode clk_* rst_*}
    set inputs {}
    set nets {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set skip 0
        foreach pattern $skipped {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {$skip} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend nets [[sta::sta_to_db_port $port] getNet]
        }
    }
    set registers {}

    # Trace forward from the inputs
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[sta::object_type $pin] eq "Pin"} {
            lappend registers [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        }
    }

    # Trace back from the outputs through logic
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend registers $inst
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }

    set clock_pins [dict create]
    foreach inst $registers {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        set clock [get_pins -quiet "[$inst getName]/CLK"]
        if {[llength $clock] == 1} {
            dict set clock_pins [get_full_name $clock] [$inst findITerm CLK]
        }
    }
    return $clock_pins
}

# Return the clock cells from a register's clock pin up to the root, the
# nearest first
proc clock_path_cells {iterm} {
    set cells {}
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
            break
        }
        set inst [$driver getInst]
        lappend cells $inst
        set iterm "NULL"
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} {
                set iterm $other
            }
        }
    }
    return $cells
}

# Swap the clock cells above late port registers to SLVT, the leaves first,
# until no port register is more than a target (ps) from the clock's mean
# register arrival at any corner. A cell is swapped only while every port
# register below it stays within the target on the early side. Threshold
# swaps keep every outline and pin, so the routed wires stay as they are.
proc balance_port_skew {clock target} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set port_pins [port_register_clock_pins]
    puts "eco: [dict size $port_pins] port registers"
    set swapped [dict create]
    for {set round 1} {$round <= 6} {incr round} {
        lassign [::clock_arrival::measure $clock] name pins means
        set offsets [dict create]
        dict for {pin corners} $pins {
            set offset {}
            dict for {corner time} $corners {
                lappend offset [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
            }
            dict set offsets [get_full_name $pin] $offset
        }
        set late {}
        set early 0.0
        set latest -1e9
        dict for {pin iterm} $port_pins {
            if {![dict exists $offsets $pin]} {
                continue
            }
            set offset [dict get $offsets $pin]
            set latest [expr {max($latest, [tcl::mathfunc::max {*}$offset])}]
            set early [expr {min($early, [tcl::mathfunc::min {*}$offset])}]
            if {[tcl::mathfunc::max {*}$offset] > $target} {
                lappend late $iterm
            }
        }
        puts [format "eco: %s round %d, port registers from %.1f to %.1f ps of the mean, %d later than %.1f ps" \
            $clock $round $early $latest [llength $late] $target]
        if {![llength $late]} {
            break
        }

        # Pick the lowest cell not yet swapped on each late register's path
        set picks [dict create]
        foreach iterm $late {
            foreach inst [clock_path_cells $iterm] {
                set master [[$inst getMaster] getName]
                if {[regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster] && [$db findMaster $faster] ne "NULL"} {
                    dict set picks [$inst getName] [list $inst $faster]
                    break
                }
            }
        }

        # Keep the early side: no port register below a pick may be early
        set below [dict create]
        dict for {pin iterm} $port_pins {
            if {![dict exists $offsets $pin]} {
                continue
            }
            foreach inst [clock_path_cells $iterm] {
                if {[dict exists $picks [$inst getName]]} {
                    dict lappend below [$inst getName] [tcl::mathfunc::min {*}[dict get $offsets $pin]]
                }
            }
        }
        set count 0
        dict for {name pick} $picks {
            lassign $pick inst faster
            if {[dict exists $below $name] && [tcl::mathfunc::min {*}[dict get $below $name]] < 10 - $target} {
                puts "eco: $name kept, a port register below it is early"
                continue
            }
            puts "eco: $name from [[$inst getMaster] getName] to $faster for port skew"
            $inst swapMaster [$db findMaster $faster]
            dict set swapped $name 1
            incr count
        }
        if {!$count} {
            break
        }
    }
    puts "eco: [dict size $swapped] clock cells swapped for port skew"
}

# Return the nets of pins in a dict of misses, by name
proc miss_nets {misses} {
    set nets [dict create]
    foreach name [dict keys $misses] {
        set net [get_nets -of_objects [sta::find_pin $name]]
        dict set nets [get_full_name $net] $net
    }
    return $nets
}

# Size up each register that drives a slew miss, through the drive
# strengths of its own function and threshold, until the miss is gone or
# none is left. A register's output stage is weak, and a stronger one
# serves a long net better than a buffer beside it. Every register takes
# the same step at once, so that the timer updates once a step.
proc size_register_drivers {misses fraction} {
    set db [ord::get_db]
    set limits [dict create]
    dict for {name entry} $misses {
        dict set limits [get_full_name [get_nets -of_objects [sta::find_pin $name]]] [lindex $entry 0]
    }
    set pending [dict create]
    dict for {name net} [miss_nets $misses] {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set master [$inst getMaster]
        if {[$master isSequential] && [regexp {^(.*)x([0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> family drive suffix]} {
            dict set pending $name [list $net $inst [$master getName] $family $drive $suffix]
        }
    }
    set sized [dict create]
    for {set size 2} {$size <= 4 && [dict size $pending]} {incr size} {
        dict for {name entry} $pending {
            lassign $entry net inst original family drive suffix
            set larger [$db findMaster "${family}x$size$suffix"]
            if {$size > $drive && $larger ne "NULL" && ![dont_use [$larger getName]]} {
                $inst swapMaster $larger
                dict set sized [$inst getName] $original
            }
        }
        dict for {name entry} $pending {
            set net [lindex $entry 0]
            set worst 0.0
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                set worst [expr {max($worst, [get_property $pin slew_max] / [dict get $limits $name])}]
            }
            if {$worst <= $fraction} {
                dict unset pending $name
            }
        }
    }
    dict for {name original} $sized {
        puts "eco: $name from $original to [[[[ord::get_db_block] findInst $name] getMaster] getName] for slew"
    }
    puts "eco: [dict size $sized] registers sized up, [dict size $pending] of their nets still miss"
}

# Keep more hold margin on the top's registers that partition outputs
# feed, by a larger hold uncertainty at their clock pins. The partitions'
# views give a latest clock-to-output time, so hold on these paths reads
# better at the top than in flat timing.
proc widen_partition_hold {extra} {
    set outputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend outputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    # Read each clock's own hold uncertainty back, since a pin's replaces it
    set base [dict create]
    foreach clock [all_clocks] {
        dict set base [get_name $clock] 0.0
    }
    set file $::env(BUILD_DIR)/eco_constraints.sdc
    write_sdc -no_timestamp $file
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^set_clock_uncertainty -hold ([0-9.]+) (\S+)$} $line -> value clock]} {
            dict set base $clock $value
        }
    }
    close $channel
    # Find every clock pin first, since each new uncertainty makes the
    # timer search its arrivals again
    set targets {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        if {[sta::object_type $pin] ne "Pin"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
            continue
        }
        set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
        set clocks [get_property $clock_pin clocks]
        if {[llength $clocks] == 1} {
            lappend targets $clock_pin [dict get $base [get_name $clocks]]
        }
    }
    foreach {clock_pin uncertainty} $targets {
        set_clock_uncertainty -hold [expr {$uncertainty + $extra}] $clock_pin
    }
    puts "eco: [expr {[llength $targets] / 2}] registers fed from partition outputs keep $extra ps more hold margin"
}

# Tell whether a point (um) lies on a partition or macro, where no row is
proc over_block {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

# A pin within 1% of its slew or capacitance limit counts as a miss, because
# sign-off's own extraction differs from the flow's by about 0.1%
set guard 0.01

# Buffering round, in a second session that the swap round below starts
# when misses remain. It needs the swapped routed database, wires and all, as
# its own design, and a session cannot read a second design.
if {[info exists ::env(ECO_ROUND)]} {
    read_db $build/5_eco.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set block [ord::get_db_block]
    set_dont_use $::env(FLOW_DONT_USE)

    # Time the swapped wires with the swap round's extraction, which holds
    # for them. An extraction here would drop the router's patches from the
    # design that is routed below.
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $build/5_eco.spef
    }
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FILE)
    report_figures "swapped"
    set setup_before [worst_slack max]
    if {[info exists ::env(ECO_PARTITION_HOLD_MARGIN)]} {
        widen_partition_hold $::env(ECO_PARTITION_HOLD_MARGIN)
    }

    # Release the nets that placement planned and kept from repair. This
    # is the last repair, and the misses on them are its to fix.
    set released 0
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            incr released
        }
    }
    puts "eco: $released nets released from dont-touch"

    # Collect the nets with misses
    set slew_misses [pins_near_limit max_slew [expr {1 - $guard}]]
    set capacitance_misses [pins_near_limit max_capacitance [expr {1 - $guard}]]
    set hold_before [worst_slack min]
    set misses_before [expr {[dict size $slew_misses] + [dict size $capacitance_misses]}]
    set nets [miss_nets [dict merge $slew_misses $capacitance_misses]]
    puts [format "eco: %d slew and %d capacitance misses on %d nets, worst hold slack %.1f ps" \
        [dict size $slew_misses] [dict size $capacitance_misses] [dict size $nets] $hold_before]
    if {![dict size $nets] && $hold_before >= 0} {
        puts "eco: nothing to buffer, the swapped database stands"
        exit
    }

    # Note every cell and the pins of every net
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set net_pins [dict create]
    foreach net [$block getNets] {
        dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]]
    }

    start_incremental_route

    # Size up registers that drive misses, then collect what is left
    if {[info exists ::env(ECO_SIZE_REGISTERS)] && $::env(ECO_SIZE_REGISTERS)} {
        size_register_drivers $slew_misses 0.95
        set slew_misses [pins_near_limit max_slew [expr {1 - $guard}]]
        set capacitance_misses [pins_near_limit max_capacitance [expr {1 - $guard}]]
        set nets [miss_nets [dict merge $slew_misses $capacitance_misses]]
        puts [format "eco: %d slew and %d capacitance misses on %d nets after sizing" \
            [dict size $slew_misses] [dict size $capacitance_misses] [dict size $nets]]
    }

    # Buffer the far loads of each net: those within 5% of the slew limit,
    # or for a capacitance miss alone the farther half. The buffer stands at
    # the remaining load nearest to them, where the slew is still low, or
    # halfway out when no load remains.
    set margin 0.05
    set buffer BUFx4_ASAP7_75t_L
    set short [pins_near_limit max_slew [expr {1 - $margin}]]
    set buffers {}
    set index 0
    dict for {name net} $nets {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            set driver [get_ports -of_objects $net -filter "direction == input"]
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        lassign [terminal_location $driver] driver_x driver_y
        set far {}
        set near {}
        foreach load $loads {
            if {[dict exists $short [get_full_name $load]]} {
                lappend far $load
            } else {
                lappend near $load
            }
        }
        if {![llength $far]} {
            set ranked [lsort -real -index 1 [lmap load $loads {
                lassign [terminal_location $load] x y
                list $load [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            }]]
            set half [expr {[llength $ranked] / 2}]
            set near [lmap entry [lrange $ranked 0 [expr {$half - 1}]] {lindex $entry 0}]
            set far [lmap entry [lrange $ranked $half end] {lindex $entry 0}]
        }
        set far_x 0.0
        set far_y 0.0
        foreach load $far {
            lassign [terminal_location $load] x y
            set far_x [expr {$far_x + $x / [llength $far]}]
            set far_y [expr {$far_y + $y / [llength $far]}]
        }
        set location [list [expr {($driver_x + $far_x) / 2}] [expr {($driver_y + $far_y) / 2}]]
        set nearest ""
        foreach load $near {
            lassign [terminal_location $load] x y
            set distance [expr {abs($x - $far_x) + abs($y - $far_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set location [list $x $y]
            }
        }
        if {[over_block {*}$location]} {
            set location [list $driver_x $driver_y]
        }
        set inserted [insert_buffer -buffer_cell $buffer -load_pins $far -location $location \
            -buffer_name eco_buffer_$index -net_name eco_net_$index]
        lappend buffers $inserted
        puts [format "eco: %s (%s) drives %d of the %d loads of %s from %.1f %.1f um" \
            [get_full_name $inserted] $buffer [llength $far] [llength $loads] $name {*}$location]
        incr index
    }

    # Repair hold where it misses
    if {$hold_before < 0} {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
    }

    # Legalize the new and resized cells only
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] &&
            [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    check_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Take the wires off every net whose pins changed or moved
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set pins [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]]
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins)} {
            dict set changed $name $net
        }
    }
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $changed] nets to reroute"
    global_route -end_incremental -allow_congestion

    # Route only the changed nets. The database keeps the first route's
    # guides on every net, and the clock trunks' non-default rules. Reading
    # the trunks back, the router marks a few dozen places where they come
    # closer to the rails than their rules allow, although the first route
    # ended clean, and ripping up neighbours for those stops on a pin
    # without access points (DRT-1231). So the other nets lose their guides,
    # and their rules until the route is done.
    #
    # With ECO_REROUTE_ALL, every signal net loses its wires instead and
    # keeps its guides and rules, and the router routes the whole block
    # again from the guides. An ECO wire that shorts to a net whose wires
    # stay fixed cannot be mended by moving that net: the tile's changed
    # nets alone ended at 39 to 56 M2 violations against untouched wires.
    set rules [dict create]
    set reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)}]
    if {$reroute_all} {
        set destroyed 0
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        puts "eco: every signal net rerouted from its guides ($destroyed nets lose their wires)"
    }
    foreach net [$block getNets] {
        if {$reroute_all || [dict exists $changed [$net getName]]} {
            continue
        }
        $net clearGuides
        if {[$net getNonDefaultRule] ne "NULL"} {
            dict set rules [$net getName] [$net getNonDefaultRule]
            $net setNonDefaultRule NULL
        }
    }

    # Fill the rows again before the detailed router runs, as the routing
    # stage does
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    # Detailed route with the routing stage's settings
    set_thread_count $::env(NUM_CORES)
    detailed_route -output_drc $build/reports/5_eco_drc.rpt -drc_report_iter_step 4 -droute_end_iter 64 -verbose 1
    set violations [detailed_route_num_drvs]
    puts "eco: $violations router violations"
    dict for {name rule} $rules {
        [$block findNet $name] setNonDefaultRule $rule
    }

    # Write the database before extraction, which drops the router's patches
    set file $build/5_eco.odb
    write_db $file.tmp

    # Time the new wires
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build/5_eco_buffered.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $build/5_eco_buffered.spef
    }
    report_figures "buffered"
    report_level_figures

    set opens [open_drivers]
    puts "eco: [llength $opens] open nets"
    foreach name [lrange $opens 0 9] {
        puts "eco: open at driver $name"
    }

    # Check the buffered nets against the margin
    set slews [pins_near_limit max_slew 0.0]
    set thin {}
    foreach inserted $buffers {
        foreach net [get_nets -of_objects [get_pins -of_objects $inserted]] {
            set worst 0.0
            foreach pin [get_pins -of_objects $net] {
                lassign [dict get $slews [get_full_name $pin]] limit value
                set worst [expr {max($worst, $value / $limit)}]
            }
            puts [format "eco: %s worst slew %.1f%% of its limit" [get_full_name $net] [expr {100 * $worst}]]
            if {$worst > 1 - $margin} {
                lappend thin [get_full_name $net]
            }
        }
    }

    # Stop on router violations, open nets, misses and thin margins
    set slew_misses [pins_near_limit max_slew [expr {1 - $guard}]]
    set capacitance_misses [pins_near_limit max_capacitance [expr {1 - $guard}]]
    set setup [worst_slack max]
    set hold [worst_slack min]
    puts [format "eco: %d slew and %d capacitance misses, setup %.1f ps, hold %.1f ps" \
        [dict size $slew_misses] [dict size $capacitance_misses] $setup $hold]
    set failures {}
    if {$violations} {
        lappend failures "$violations router violations"
    }
    if {[llength $opens]} {
        lappend failures "[llength $opens] open nets"
    }
    if {$hold < 0} {
        lappend failures "a hold miss of $hold ps"
    }
    if {$setup < 0 && $setup < $setup_before} {
        lappend failures "a setup miss of $setup ps"
    }
    set misses [expr {[dict size $slew_misses] + [dict size $capacitance_misses]}]
    set slew_failures {}
    if {$misses} {
        lappend slew_failures "[dict size $slew_misses] slew and [dict size $capacitance_misses] capacitance misses"
    }
    if {[llength $thin]} {
        lappend slew_failures "[llength $thin] buffered nets within [expr {round(100 * $margin)}]% of the slew limit"
    }

    # Keep a clean route with fewer misses than the swapped database. A
    # full reroute moves the long link crossings, so a few of them come
    # over the limit again, and those stay for sign-off to report.
    if {![llength $failures] && [llength $slew_failures] && $misses < $misses_before} {
        puts "eco: the buffering round stands with [join $slew_failures {, }] ($misses_before misses before)"
    } elseif {[llength $failures] || [llength $slew_failures]} {
        utl::error FLW 124 "the buffering round left [join [concat $failures $slew_failures] {, }]"
    }
    file rename -force $file.tmp $file
    puts "wrote $file"
    exit
}

# Swap round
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

# Bring late port registers back toward the mean arrival
if {[info exists ::env(ECO_PORT_SKEW)]} {
    balance_port_skew clk_core $::env(ECO_PORT_SKEW)
    report_figures "port skew"
}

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

# Buffer what the swaps leave over, in a session of its own
set slew_misses [pins_near_limit max_slew [expr {1 - $guard}]]
set capacitance_misses [pins_near_limit max_capacitance [expr {1 - $guard}]]
set hold [worst_slack min]
if {[dict size $slew_misses] || [dict size $capacitance_misses] || $hold < 0} {
    puts [format "eco: %d slew and %d capacitance misses remain, worst hold slack %.1f ps" \
        [dict size $slew_misses] [dict size $capacitance_misses] $hold]
    # Keep the swapped database when the round fails its own checks, since
    # a buffer on a critical high-fanout net can cost more setup than the
    # slew it saves. The misses then stay for sign-off to report.
    if {[catch {exec env ECO_ROUND=buffer openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit [info script] \
            >@ stdout 2>@ stderr} message]} {
        puts "eco: buffering round rejected ($message), the swapped database stands"
    }
}
