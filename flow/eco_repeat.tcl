# Repeaters and reroute guides for ECOs on a routed database

# Tell that no cell or net of the block has a name, since the netlist
# and the parasitics name cells and nets in one space
proc require_free_name {name} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        utl::error FLW 186 "the name $name is taken by a cell or a net"
    }
}

# Fail when an added cell has the name of a net, which the netlist cannot
# hold (a flat netlist declares a wire and a cell of the same name)
proc require_distinct_names {insts} {
    set block [ord::get_db_block]
    set clashes {}
    foreach inst $insts {
        if {[$block findNet [$inst getName]] ne "NULL"} {
            lappend clashes [$inst getName]
        }
    }
    if {[llength $clashes]} {
        utl::error FLW 187 "[llength $clashes] added cells have the name of a net: [join $clashes {, }]"
    }
}

# Return the point of an iterm, as {x y} in DBU: the centre of its box
proc iterm_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the point at a distance along the Manhattan path from one point to
# another, in DBU, along x first (order x) or along y first (order y)
proc path_point {from to along order} {
    lassign $from x0 y0
    lassign $to x1 y1
    set dx [expr {abs($x1 - $x0)}]
    set dy [expr {abs($y1 - $y0)}]
    set first [expr {$order eq "x" ? $dx : $dy}]
    if {$order eq "x"} {
        if {$along <= $first} {
            set point [list [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}] $y0]
        } else {
            set rest [expr {$along - $first}]
            set point [list $x1 [expr {$y0 + ($y1 >= $y0 ? $rest : -$rest)}]]
        }
    } else {
        if {$along <= $first} {
            set point [list $x0 [expr {$y0 + ($y1 >= $y0 ? $along : -$along)}]]
        } else {
            set rest [expr {$along - $first}]
            set point [list [expr {$x0 + ($x1 >= $x0 ? $rest : -$rest)}] $y1]
        }
    }
    return [lmap value $point {expr {round($value)}}]
}

# Return count points spread evenly over that path
proc path_points {from to count order} {
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set points {}
    for {set k 1} {$k <= $count} {incr k} {
        lappend points [path_point $from $to [expr {$length * $k / ($count + 1)}] $order]
    }
    return $points
}

# Return the outlines of the block's partitions and macros, as
# {x_min y_min x_max y_max} in DBU
proc block_outlines {} {
    set outlines {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $outlines
}

# Return how far a point lies inside the outlines, in DBU: the shortest
# way out of the one that holds it, or 0 outside them all
proc depth_inside {point outlines} {
    lassign $point x y
    foreach outline $outlines {
        lassign $outline x_min y_min x_max y_max
        if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
            return [expr {min($x - $x_min, $x_max - $x, $y - $y_min, $y_max - $y)}]
        }
    }
    return 0
}

# Return the point at a distance along the path, or, when it lies deeper
# than the limit (DBU) inside a partition or macro, the nearest point back
# towards the start of the path that does not, in steps of one micron. A
# point within the limit is left to the legalizer.
proc point_off_blocks {from to along order outlines limit} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set point [path_point $from $to $along $order]
    while {[depth_inside $point $outlines] > $limit && $along > 0} {
        set along [expr {max(0, $along - $dbu)}]
        set point [path_point $from $to $along $order]
    }
    return $point
}

# Drive the given load iterms of a net through a chain of buffers, one at
# each point (DBU, in order from the driver), named NAME_1, NAME_2 and so
# on, with nets NAME_1_net and so on. The loads not given stay on the net.
# The buffers are placed at their points unlegalized. Return them.
proc repeat_net {net loads master name points} {
    set block [ord::get_db_block]
    set lib_master [[ord::get_db] findMaster $master]
    require {$lib_master ne "NULL"} "no cell $master"
    set input $net
    set buffers {}
    set k 0
    foreach point $points {
        incr k
        require_free_name ${name}_$k
        require_free_name ${name}_${k}_net
        set output [add_net ${name}_${k}_net]
        set buffer [add_cell ${name}_$k $master [list A $input Y $output]]
        lassign $point x y
        set width [$lib_master getWidth]
        set height [$lib_master getHeight]
        $buffer setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        set input $output
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    return $buffers
}

# Legalize the given cells with every other placed cell locked, and report
# how far each moved from its planned place. Fail when one moved farther
# than the limit (um), since its planned wire lengths no longer hold.
proc legalize_added {insts limit label} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set planned [dict create]
    foreach inst $insts {
        dict set planned [$inst getName] [$inst getLocation]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $insts && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    check_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set far {}
    foreach inst $insts {
        lassign [dict get $planned [$inst getName]] x y
        lassign [$inst getLocation] new_x new_y
        set moved [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
        puts [format "%s: %s (%s) at %.2f %.2f um, %.2f um from its planned place" $label [$inst getName] \
            [[$inst getMaster] getName] [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] $moved]
        if {$moved > $limit} {
            lappend far [$inst getName]
        }
    }
    if {[llength $far]} {
        utl::error FLW 188 "[llength $far] cells were legalized more than $limit um from their planned places: [join $far {, }]"
    }
}

# Return gcell-aligned guide boxes, as {layer x_min y_min x_max y_max} in
# DBU, over the wires and vias of a net on the signal routing layers
proc wire_guides {net} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set grid_x [[$block getGCellGrid] getGridX]
    set grid_y [[$block getGCellGrid] getGridY]
    set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
    set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set boxes {}
    set add {{layer a b} {
        upvar boxes boxes die die grid_x grid_x grid_y grid_y step_x step_x step_y step_y bottom bottom top top
        set level [$layer getRoutingLevel]
        if {$level < $bottom || $level > $top} {
            return
        }
        set x0 [expr {[lindex $grid_x 0] + (min([lindex $a 0], [lindex $b 0]) - [lindex $grid_x 0]) / $step_x * $step_x}]
        set y0 [expr {[lindex $grid_y 0] + (min([lindex $a 1], [lindex $b 1]) - [lindex $grid_y 0]) / $step_y * $step_y}]
        set x1 [expr {min([lindex $grid_x 0] + ((max([lindex $a 0], [lindex $b 0]) - [lindex $grid_x 0]) / $step_x + 1) * $step_x, [$die xMax])}]
        set y1 [expr {min([lindex $grid_y 0] + ((max([lindex $a 1], [lindex $b 1]) - [lindex $grid_y 0]) / $step_y + 1) * $step_y, [$die yMax])}]
        lappend boxes [list [$layer getName] $x0 $y0 $x1 $y1]
    }}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            apply $add [$decoder getLayer] $point [expr {$previous eq "" ? $point : $previous}]
            set previous $point
        } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            if {$previous ne ""} {
                apply $add [$via getBottomLayer] $previous $previous
                apply $add [$via getTopLayer] $previous $previous
            }
        } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set previous ""
        }
    }
    return [lsort -unique $boxes]
}

# A routed database from a stage that routed only some nets keeps guides
# only on those. The incremental global route gives new guides only to
# nets whose pins moved, so a net that is rerouted only because it runs
# under a new cell would reach the detailed router with neither wires nor
# guides, and the router skips it. Each such net of the dict of changed
# nets gets guides over its own wires, one gcell wide, once the
# incremental global route has ended, since that route may clear guides.
# Call before route_changed_nets; label prefixes the messages.
proc guide_from_wires {changed label} {
    set ::wire_guided [dict create]
    set ::wire_guide_label $label
    dict for {name net} $changed {
        if {![llength [$net getGuides]] && [$net getWire] ne "NULL"} {
            dict set ::wire_guided $name [wire_guides $net]
        }
    }
    puts "$label: [dict size $::wire_guided] nets to reroute have no guides and get guides over their wires"
    if {[llength [info commands eco_global_route]]} {
        return
    }
    rename global_route eco_global_route
    proc global_route {args} {
        eco_global_route {*}$args
        if {"-end_incremental" ni $args} {
            return
        }
        set block [ord::get_db_block]
        set tech [[ord::get_db] getTech]
        set count 0
        dict for {name boxes} $::wire_guided {
            set net [$block findNet $name]
            if {[llength [$net getGuides]]} {
                continue
            }
            foreach box $boxes {
                lassign $box layer_name x0 y0 x1 y1
                set layer [$tech findLayer $layer_name]
                odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
            }
            incr count
        }
        puts "$::wire_guide_label: $count nets got guides over their old wires"
    }
}

# Route the changed nets with route_changed_nets. When the router leaves
# nets without wires (FLW-0182), those nets go to eco_extra_nets.txt and
# the session fails with FLW-0183, so that the stage starts again with
# them rerouted too. Return the router's violation count.
proc route_or_list {changed drc_report} {
    set block [ord::get_db_block]
    if {![catch {route_changed_nets $changed $drc_report} message]} {
        return $message
    }
    if {![string match "*FLW-0182*" $message] && ![regexp {nets have no wires} $message]} {
        error $message
    }
    set unrouted {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
    }
    if {![llength $unrouted]} {
        error $message
    }
    set channel [open $::env(BUILD_DIR)/eco_extra_nets.txt a]
    puts $channel [join $unrouted "\n"]
    close $channel
    utl::error FLW 183 "[llength $unrouted] nets lost their wires, first [lindex $unrouted 0]; they go to $::env(BUILD_DIR)/eco_extra_nets.txt"
}
