# ECO procedures

# Return the pins whose slew or capacitance (check max_slew or
# max_capacitance) exceeds a fraction of its limit, as a dict of pin name to
# limit and value. The report lists every pin, so that none is missed.
proc pins_near_limit {check fraction} {
    set count 1000000
    utl::redirectStringBegin
    report_check_types -$check -max_count $count -digits 3
    set text [utl::redirectStringEnd]
    set pins [dict create]
    set rows 0
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin limit value]} {
            incr rows
            if {$value > $fraction * $limit} {
                dict set pins $pin [list $limit $value]
            }
        } elseif {![regexp {^(|max slew|max capacitance|Pin\s+Limit\s+(Slew|Cap)\s+Slack|-+)$} $line]} {
            utl::error FLW 121 "unexpected line in the $check report: $line"
        }
    }
    if {$rows == 0 || $rows >= $count} {
        utl::error FLW 122 "the $check report lists $rows pins"
    }
    return $pins
}

# Return the worst slack over the corners, in ps (side max or min)
proc worst_slack {side} {
    set worst ""
    foreach corner $::env(CORNERS) {
        set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Tell whether the flow keeps a cell out of use
proc dont_use {name} {
    foreach pattern $::env(FLOW_DONT_USE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Return the drivers of open nets: nets that the extraction could not
# follow from their driver to every load. Drivers without loads, such as
# the clock tree's dummy loads, are not counted.
proc open_drivers {} {
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set text [utl::redirectStringEnd]
    set opens {}
    set section ""
    foreach line [split $text "\n"] {
        if {[regexp {^Found [0-9]+ (unannotated|partially unannotated) drivers\.$} $line -> section]} {
            continue
        }
        if {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
            set net [get_nets -quiet -of_objects [sta::find_pin $name]]
            set terminals 0
            if {[llength $net]} {
                set terminals [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
            }
            if {$section eq "partially unannotated" || $terminals > 1} {
                lappend opens $name
            }
        } elseif {$line ne ""} {
            utl::error FLW 123 "unexpected line in the annotation report: $line"
        }
    }
    return $opens
}

# Find a cell of revision A by its netlist name
proc cell {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 130 "revision A has no cell $name"
    }
    return $inst
}

proc pin_net {name pin} {
    set net [[[cell $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 131 "$name/$pin is not connected"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    utl::error FLW 132 "net [$net getName] has no driving cell"
}

proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        utl::error FLW 133 "cannot apply the ECO: $message"
    }
}

# Add a cell with its pins connected, pin name and net in turn
set added {}
proc add_cell {name master pins} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        utl::error FLW 134 "cannot add $name ($master)"
    }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    lappend ::added $inst
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        utl::error FLW 135 "cannot add net $name"
    }
    return $net
}

# Follow a chain from scan_in to scan_out, through buffers and the hold
# buffers that repair put on it
proc follow_chain {bit} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set flops {}
    while {[llength $flops] <= 1000} {
        set queue [list $net]
        set next ""
        while {[llength $queue] && $next eq ""} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$bit\]"} {
                    return $flops
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    set next $inst
                    break
                }
                if {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend queue [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} {
            utl::error FLW 136 "chain $bit ends after [llength $flops] flops without reaching scan_out\[$bit\]"
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    utl::error FLW 137 "chain $bit holds more than 1000 flops"
}

# Follow every chain of revision A's table and write the table of the
# ECO's chains, which must hold every scan flop and the new ones
proc write_chain_table {new_flops} {
    set build $::env(BUILD_DIR)
    set file [open $::env(REVISION_A_DIR)/scan_chains.tsv]
    set rows [lrange [split [string trim [read $file]] "\n"] 1 end]
    close $file
    set report [open $build/scan_chains.tsv.tmp w]
    puts $report "chain\tdomain\tlength\tinversion\tfirst\tlast"
    set chained 0
    set grown 0
    foreach row $rows {
        lassign [split $row "\t"] bit domain length
        set flops [follow_chain $bit]
        set count [llength $flops]
        incr chained $count
        incr grown [expr {$count - $length}]
        set first [string map {\\ {}} [[lindex $flops 0] getName]]
        set last [string map {\\ {}} [[lindex $flops end] getName]]
        puts $report [join [list $bit $domain $count [expr {$count % 2}] $first $last] "\t"]
        puts [format "scan: chain %d on %s, %d flops (revision A %d) from %s to %s" $bit $domain $count $length $first $last]
    }
    close $report
    set scan_flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    if {$chained != $scan_flops || $grown != $new_flops} {
        utl::error FLW 138 "the chains hold $chained of $scan_flops scan flops and grew by $grown for $new_flops new flops"
    }
    file rename -force $build/scan_chains.tsv.tmp $build/scan_chains.tsv
}

# Return each cell's master and place, by name
proc cell_places {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

# Return the pins of each net, by name
proc net_pin_lists {} {
    set net_pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]]
    }
    return $net_pins
}

# Start the incremental route without the fill
proc start_incremental_route {} {
    remove_fillers
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
    if {[info exists ::env(ROUTING_LAYER_ADJUSTMENTS)]} {
        foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
            set_global_routing_layer_adjustment $layer $adjustment
        }
    }
    global_route -start_incremental
}

# Count the cells added, moved and removed against cell_places, fill aside
proc count_changes {cells} {
    set block [ord::get_db_block]
    set fill_masters [lmap pattern $::env(FILL_CELLS) {string map {* {}} $pattern}]
    set counts [dict create added 0 moved 0 removed 0]
    set seen [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set seen $name 1
        if {![dict exists $cells $name]} {
            dict incr counts added
        } elseif {[lindex [dict get $cells $name] 1] ne [$inst getLocation]} {
            dict incr counts moved
            puts "eco: [$inst getName] moved"
        }
    }
    dict for {name entry} $cells {
        if {![dict exists $seen $name] && [lindex $entry 0] ni $fill_masters} {
            dict incr counts removed
        }
    }
    puts [format "eco: %d cells added, %d moved, %d removed" {*}[dict values $counts]]
    return $counts
}

# Return the nets whose pins changed or moved against cell_places and
# net_pin_lists, by name
proc changed_nets {cells net_pins} {
    set block [ord::get_db_block]
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 1] eq [$inst getLocation]} {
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
    return $changed
}

# Tell whether a net has wires or vias on the given layers that touch one
# of the boxes (DBU)
proc wire_near {net layers boxes} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set points {}
        if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {[[$decoder getLayer] getName] in $layers} {
                set points [list [list $x $y] [expr {$previous eq "" ? [list $x $y] : $previous}]]
            }
            set previous [list $x $y]
        } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            if {$previous ne "" && ([[$via getBottomLayer] getName] in $layers || [[$via getTopLayer] getName] in $layers)} {
                set points [list $previous $previous]
            }
        } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set previous ""
        }
        if {[llength $points]} {
            lassign $points end other
            foreach box $boxes {
                lassign $box x_min y_min x_max y_max
                if {min([lindex $end 0], [lindex $other 0]) <= $x_max && max([lindex $end 0], [lindex $other 0]) >= $x_min &&
                    min([lindex $end 1], [lindex $other 1]) <= $y_max && max([lindex $end 1], [lindex $other 1]) >= $y_min} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Add to a dict of changed nets every routed net whose wires on the given
# layers touch one of the boxes, and return it
proc add_nets_near {changed layers boxes} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} {
            continue
        }
        if {[wire_near $net $layers $boxes]} {
            dict set changed [$net getName] $net
        }
    }
    return $changed
}

# Route the changed nets alone, inside an incremental global route that the
# caller started, and return the router's violation count. The other nets
# lose their guides, and their non-default rules until the route is done,
# because the router reads the clock trunks' rules back as spacing
# violations to the rails and rips up their neighbours. The router writes
# every net back, and a trunk written without its rule comes out tapered on
# every segment, so a copy of each trunk's wires is kept off the net.
#
# The router can stop on a pin without an access point (DRT-1231) of a net
# that it ripped up beside a changed one, and by then it has taken the
# wires off every net. The net's name then goes to eco_extra_nets.txt and
# the session fails with FLW-0183, so that the stage can start again from
# the routed database with that net rerouted too.
proc route_changed_nets {changed drc_report} {
    set block [ord::get_db_block]
    set extra_file $::env(BUILD_DIR)/eco_extra_nets.txt
    if {[file exists $extra_file]} {
        set channel [open $extra_file]
        foreach name [split [string trim [read $channel]] "\n"] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                utl::error FLW 184 "no net $name, which $extra_file names"
            }
            dict set changed $name $net
        }
        close $channel
        puts "eco: [dict size $changed] nets to route with those of $extra_file"
    }

    # Reconnect a pin of each net, since the incremental global route gives
    # new guides only to nets whose pins changed. A net that merely runs
    # under a resized cell would otherwise lose its wires and get none.
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    global_route -end_incremental -allow_congestion

    set rules [dict create]
    set held [dict create]
    foreach net [$block getNets] {
        if {[dict exists $changed [$net getName]]} {
            continue
        }
        $net clearGuides
        if {[$net getNonDefaultRule] ne "NULL"} {
            dict set rules [$net getName] [$net getNonDefaultRule]
            $net setNonDefaultRule NULL
            if {[$net getWire] ne "NULL"} {
                set copy [odb::dbWire_create $block]
                $copy append [$net getWire]
                dict set held [$net getName] $copy
            }
        }
    }

    # Fill the rows again before the detailed route, as the routing stage does
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    set_thread_count $::env(NUM_CORES)
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        if {![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $text -> name pin]} {
            error $message
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            utl::error FLW 180 "the router names an unknown pin $name/$pin"
        }
        set net [[$inst findITerm $pin] getNet]
        if {[dict exists $rules [$net getName]]} {
            utl::error FLW 181 "the router names a pin of the clock net [$net getName]"
        }
        set channel [open $extra_file a]
        puts $channel [$net getName]
        close $channel
        utl::error FLW 183 "$name/$pin has no access point, [$net getName] goes to $extra_file"
    }
    set violations [detailed_route_num_drvs]
    puts "eco: [dict size $changed] nets routed, $violations router violations"

    # Look for nets left without wires, since a net that lost its wires
    # and its guides is skipped by the router without a violation
    set unrouted {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} {
        utl::error FLW 182 "[llength $unrouted] nets have no wires, first [lindex $unrouted 0]"
    }

    # Give the clock trunks back their own wires and rules
    dict for {name rule} $rules {
        set net [$block findNet $name]
        if {[dict exists $held $name]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            [dict get $held $name] attach $net
        }
        $net setNonDefaultRule $rule
    }
    puts "eco: [dict size $held] clock nets keep their wires and [dict size $rules] their rules"
    return $violations
}
