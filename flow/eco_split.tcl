# Split stage: repeaters on the long nets that come near the slew limit
#
# The slew stage sizes drivers, but a net whose wire dominates its delay
# keeps its slew with the largest driver: the tile's link crossings of
# about 158 um over the middle column, driven by BUFx16f, and the link
# flops' 94 um connections over an engine, driven by an SDFHx1, missed the
# 0.32 ns limit at SS by up to 6%. This stage drives the far loads of each
# such net through buffers spread along the path from the driver, and
# routes the changed nets alone. It also puts a delay buffer in front of
# each endpoint that misses hold, and repairs setup by the plan session's
# extraction where the slew stage's database comes within a margin of it.
#
# The plan session times the slew stage's database and writes the plan.
# The route session (SPLIT_ROUTE) applies it to a fresh copy of that
# database, routes, writes the database, and then times it and keeps it
# only when it is clean, has fewer slew misses and no hold miss.
# SPLIT_PLAN_ONLY stops after the plan, for a look at it.

source flow/load.tcl
source flow/eco_common.tcl
source flow/eco_repeat.tcl

set input 5_slew
# The names of the cells that the stage adds start with the prefix, which
# a second round sets apart from the first round's names
set name_prefix [expr {[info exists ::env(SPLIT_NAME_PREFIX)] ? $::env(SPLIT_NAME_PREFIX) : "split"}]
set plan_file $build/5_split_plan.tcl
# A pin within 1% of its limit counts as a miss, as in the slew stage
set guard 0.01
# Setup and hold margins (ps) of the route session's timing repair, from
# the level's split settings, or 10 and 3 ps where a make that started
# before those settings runs the stage
set setup_margin_ps [expr {[info exists ::env(SPLIT_SETUP_MARGIN_PS)] ? $::env(SPLIT_SETUP_MARGIN_PS) : 10}]
set hold_margin_ps [expr {[info exists ::env(SPLIT_HOLD_MARGIN_PS)] ? $::env(SPLIT_HOLD_MARGIN_PS) : 3}]

proc open_input {} {
    read_db $::build/$::input.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc time_design {spef label} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FILE)
    report_figures $label
}

if {[info exists ::env(SPLIT_ROUTE)]} {
    open_input
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    source $plan_file
    set cells [cell_places]
    set net_pins [net_pin_lists]

    # Time the database by the plan session's extraction where setup is to
    # be repaired. Nets that the edits below change lose those parasitics
    # and carry their pins' load alone, which the margin covers.
    set repair_setup [expr {$setup_before < $setup_margin_ps}]
    if {$repair_setup} {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $build/5_split_input.spef
        }
        set ::clock_tree_built 1
        read_constraints $::env(SDC_FILE)
        set_dont_use $::env(FLOW_DONT_USE)
    }

    start_incremental_route

    # Release the nets that placement planned, as the slew stage does
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
        }
    }

    # Apply the plan
    set index 0
    foreach entry $plan {
        lassign $entry name loads points
        set net [$block findNet $name]
        require {$net ne "NULL"} "no net $name"
        set iterms {}
        foreach load $loads {
            lassign $load inst_name pin
            set inst [$block findInst $inst_name]
            require {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} "no pin $inst_name/$pin"
            set iterm [$inst findITerm $pin]
            require {[$iterm getNet] eq $net} "$inst_name/$pin is not on $name"
            lappend iterms $iterm
        }
        incr index
        repeat_net $net $iterms $::env(SPLIT_MASTER) ${::name_prefix}_repeater_$index $points
    }
    set index 0
    foreach entry $hold_plan {
        lassign $entry inst_name pin point
        set inst [$block findInst $inst_name]
        require {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} "no pin $inst_name/$pin"
        set iterm [$inst findITerm $pin]
        incr index
        repeat_net [$iterm getNet] [list $iterm] BUFx2_ASAP7_75t_R ${::name_prefix}_hold_$index [list $point]
    }
    require_distinct_names $added

    # Repair setup where the slew stage's database misses it or comes
    # within the margin. The closure ECO swaps thresholds alone, which
    # cannot speed a path whose delay lies in a weak driver's wire or in a
    # clock gate enable's transition. The cells that the repair adds or
    # sizes are legalized with the planned ones.
    set repaired {}
    if {$repair_setup} {
        report_figures "split, before setup repair"
        repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_last_gasp -verbose
        report_figures "split, setup repaired by its estimate"
        # The faster cells can bring short paths through them under hold
        if {[worst_slack min] < $hold_margin_ps} {
            repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps -verbose
            report_figures "split, hold repaired by its estimate"
        }
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {$inst in $added} {
                continue
            }
            if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
                lappend repaired $inst
                puts "split: [$inst getName] ([[$inst getMaster] getName]) [expr {[dict exists $cells $name] ? {sized} : {added}}] for setup"
            }
        }
        puts "split: [llength $repaired] cells added or sized for setup"
    }
    legalize_added [concat $added $repaired] $::env(SPLIT_LEGALIZE_UM) split
    count_changes $cells

    # Route the nets whose pins changed or moved, the nets of cells that
    # changed their master, since their pins may lie elsewhere, and the
    # nets whose M1 or M2 wires cross a new cell, since they may run over
    # its pins
    set changed [changed_nets $cells $net_pins]
    foreach inst $repaired {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    set connected [dict size $changed]
    set outlines [lmap inst [concat $added $repaired] {
        set box [$inst getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set changed [add_nets_near $changed {M1 M2} $outlines]
    puts "split: [dict size $changed] nets to reroute, [expr {[dict size $changed] - $connected}] of them under new cells"
    guide_from_wires $changed split
    set violations [route_or_list $changed $build/reports/5_split_drc.rpt]
    if {$violations} {
        utl::error FLW 189 "the split stage's route left $violations violations"
    }

    # Write the database before extraction, which drops the router's
    # patches, then time it
    write_db $build/5_split.odb.tmp
    time_design $build/5_split.spef "split"
    report_level_figures
    set opens [open_drivers]
    foreach name [lrange $opens 0 9] {
        puts "split: open at driver $name"
    }
    set setup [worst_slack max]
    set hold [worst_slack min]
    set misses [pins_near_limit max_slew [expr {1 - $guard}]]
    set capacitance_misses [pins_near_limit max_capacitance [expr {1 - $guard}]]
    puts [format "split: %d open nets, %d slew and %d capacitance misses, setup %.1f ps, hold %.1f ps (before: %d slew misses, setup %.1f ps, hold %.1f ps)" \
        [llength $opens] [dict size $misses] [dict size $capacitance_misses] $setup $hold \
        $misses_before $setup_before $hold_before]
    dict for {pin entry} $misses {
        puts [format "split: slew miss %s %.1f ps (limit %.1f ps)" $pin [lindex $entry 1] [lindex $entry 0]]
    }
    set failures {}
    if {[llength $opens]} {
        lappend failures "[llength $opens] open nets, first at [lindex $opens 0]"
    }
    if {[dict size $misses] && [dict size $misses] >= $misses_before} {
        lappend failures "[dict size $misses] slew misses against $misses_before before"
    }
    if {[dict size $capacitance_misses]} {
        lappend failures "[dict size $capacitance_misses] capacitance misses"
    }
    if {$hold < 0} {
        lappend failures "a hold miss of $hold ps"
    }
    if {$setup < 0 && $setup < $setup_before} {
        lappend failures "a setup miss of $setup ps"
    }
    if {[llength $failures]} {
        utl::error FLW 190 "the split stage left [join $failures {, }]"
    }
    file rename -force $build/5_split.odb.tmp $build/5_split.odb
    puts "wrote $build/5_split.odb"
    exit
}

# Plan session: time the slew stage's database
file delete $build/eco_extra_nets.txt
open_input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
time_design $build/5_split_input.spef "slew stage"
set setup_before [worst_slack max]
set hold_before [worst_slack min]
set misses_before [dict size [pins_near_limit max_slew [expr {1 - $guard}]]]
set near [pins_near_limit max_slew $::env(SPLIT_SLEW)]
puts [format "split: %d slew misses, %d pins over %.0f%% of the limit, setup %.1f ps, hold %.1f ps" \
    $misses_before [dict size $near] [expr {100 * $::env(SPLIT_SLEW)}] $setup_before $hold_before]

# Take each net of those pins once, with its driver
set nets [dict create]
dict for {pin entry} $near {
    set sta_net [get_nets -quiet -of_objects [sta::find_pin $pin]]
    require {[llength $sta_net]} "no net at $pin"
    set net [sta::sta_to_db_net $sta_net]
    dict lappend nets [$net getName] [list $pin {*}$entry]
}

# Plan the buffers of each net. The loads farther than SPLIT_NEAR_UM from
# the driver go behind the buffers, which stand evenly along the path from
# the driver to their centre, x first, one for every SPLIT_SEGMENT_UM of
# that path and at least one. A buffer whose place lies more than
# SPLIT_DEPTH_UM inside a partition or macro goes back along the path
# towards the driver until it is that near the edge, since the legalizer
# would otherwise take it far off the path.
set plan {}
set near_um $::env(SPLIT_NEAR_UM)
set span_um $::env(SPLIT_SPAN_UM)
set segment_um $::env(SPLIT_SEGMENT_UM)
set outlines [block_outlines]
set limit [expr {round($::env(SPLIT_DEPTH_UM) * $dbu)}]
dict for {name pins} $nets {
    set net [$block findNet $name]
    set worst [lindex [lsort -real -decreasing -index 2 $pins] 0]
    set what [format "%s (worst %s %.1f ps)" $name [lindex $worst 0] [lindex $worst 2]]
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
        puts "split: $what is a clock or port net, left alone"
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    require {$driver ne ""} "net $name has no driver"
    set from [iterm_point $driver]
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [iterm_point $iterm] x y
        if {(abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])) / double($dbu) > $near_um} {
            lappend far $iterm
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {![llength $far]} {
        puts "split: $what has no load farther than $near_um um from its driver, left alone"
        continue
    }
    set to [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
    set span [expr {(abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])) / double($dbu)}]
    if {$span < $span_um} {
        puts [format "split: %s spans %.1f um, under %.1f um, left alone" $what $span $span_um]
        continue
    }
    set count [expr {max(1, int(ceil($span / $segment_um)) - 1)}]
    set points {}
    set length [expr {round($span * $dbu)}]
    for {set k 1} {$k <= $count} {incr k} {
        lappend points [point_off_blocks $from $to [expr {$length * $k / ($count + 1)}] x $outlines $limit]
    }
    lappend plan [list $name [lmap iterm $far {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] $points]
    set driver_inst [$driver getInst]
    puts [format "split: %s from %s (%s): %d of %d loads over %.1f um, buffers at %s um" $what \
        [$driver_inst getName] [[$driver_inst getMaster] getName] [llength $far] [llength $loads] $span \
        [join [lmap point $points {format "%.1f,%.1f" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]}] { }]]
}
puts "split: [llength $plan] nets to split"

# Plan a delay buffer in front of each endpoint that misses hold, where its
# setup slack leaves room for the buffer. The closure ECO repairs hold in
# its buffering round, and where that round is rejected the threshold
# swaps before it can leave a miss of a picosecond or so.
set hold_setup_ps [expr {[info exists ::env(SPLIT_HOLD_SETUP_PS)] ? $::env(SPLIT_HOLD_SETUP_PS) : 25}]
utl::redirectStringBegin
report_checks -path_delay min -format end -slack_max 0 -group_path_count 10000 -endpoint_path_count 1 -digits 3
set text [utl::redirectStringEnd]
set hold_pins [dict create]

# Read the report, which also carries the tool's warning on the two
# asynchronous clocks
foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin cell required actual slack]} {
        if {![dict exists $hold_pins $pin] || $slack < [dict get $hold_pins $pin]} {
            dict set hold_pins $pin $slack
        }
    } elseif {![regexp {^(|No paths found\.|min_delay/hold group \S+|\s+Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$} $line] &&
              ![string match {\[WARNING STA-1010\] No common period was found between clocks *} $line]} {
        utl::error FLW 192 "unexpected line in the hold report: $line"
    }
}
require {[dict size $hold_pins] <= 100} "[dict size $hold_pins] endpoints miss hold, too many for delay buffers"
set hold_plan {}
dict for {pin slack} $hold_pins {
    set setup [get_property [sta::find_pin $pin] slack_max]
    if {$setup < $hold_setup_ps} {
        utl::error FLW 193 [format "%s misses hold by %.1f ps and has %.1f ps of setup slack, under the %.1f ps that a delay buffer needs" \
            $pin [expr {-$slack}] $setup $hold_setup_ps]
    }
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
    lappend hold_plan [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [iterm_point $iterm]]
    puts [format "split: %s misses hold by %.1f ps, with %.1f ps of setup slack, and gets a delay buffer" \
        $pin [expr {-$slack}] $setup]
}
puts "split: [llength $hold_plan] endpoints to delay"

set channel [open $plan_file w]
puts $channel "set plan {$plan}"
puts $channel "set hold_plan {$hold_plan}"
puts $channel "set misses_before $misses_before"
puts $channel "set setup_before $setup_before"
puts $channel "set hold_before $hold_before"
close $channel
if {[info exists ::env(SPLIT_PLAN_ONLY)]} {
    exit
}
if {![llength $plan] && ![llength $hold_plan] && $setup_before >= $setup_margin_ps} {
    puts "split: nothing to split, delay or repair, the slew stage's database stands"
    file copy -force $build/$input.odb $build/5_split.odb
    exit
}

# Route and check in a session of its own, since this one's extraction
# dropped the router's patches. The session starts again, up to three
# times, when the router stops on a pin without an access point or leaves
# nets without wires (FLW-0183), with those nets rerouted too.
for {set attempt 1} {1} {incr attempt} {
    set failed [catch {exec env SPLIT_ROUTE=1 openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit [info script] \
        >@ stdout 2>@ stderr} message]
    if {!$failed} {
        break
    }
    if {$attempt == 3 || ![file exists $build/eco_extra_nets.txt]} {
        utl::error FLW 191 "the split stage's route failed: $message"
    }
    puts "split: routing again with the nets of $build/eco_extra_nets.txt"
}
