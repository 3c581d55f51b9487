# Tile clock trunk and tree

source flow/load.tcl
load_stage $build/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(FLOW_DONT_USE)
set_wire_rc -clock -layer M5

# Split the widely spread clock gates. The slicers' gates each clock 1,024
# registers across most of the tile, and a tree under one gate came out
# 400 ps later than the free branch. A copy of the gate for each group of
# registers no wider than a leaf cluster serves as a leaf buffer of the
# tree. The gates take a stronger cell than the ICGx1 of synthesis, which
# needed 110 ps for eight registers.
proc split_by_location {iterms limit diameter} {
    set xs {}
    set ys {}
    set points {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        lappend points [list $iterm $x $y]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] == 1 || ([llength $iterms] <= $limit && $width + $height <= $diameter)} {
        return [list $iterms]
    }
    set wide [expr {$width >= $height}]
    set sorted {}
    foreach point [lsort -integer -index [expr {$wide ? 1 : 2}] $points] {
        lappend sorted [lindex $point 0]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $diameter] \
        [split_by_location [lrange $sorted $half end] $limit $diameter]]
}

proc centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    set groups [split_by_location $sinks $::env(CTS_GATE_SINKS) [expr {$::env(CTS_CLUSTER_DIAMETER) * $dbu}]]
    $gate swapMaster [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
    $gate setLocation {*}[centre [lindex $groups 0]]
    set count 0
    foreach group [lrange $groups 1 end] {
        incr count
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$count"]
        foreach name {CLK ENA SE} {
            [$copy findITerm $name] connect [[$gate findITerm $name] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_copy_$count"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}[centre $group]
        $copy setPlacementStatus PLACED
        incr copies
    }
    if {$count} {
        puts "cts: [$gate getName] split into [llength $groups] gates"
    }
}
puts "cts: $copies clock gate copies"

# Take the SRAMs and the partitions off the tree. The SRAMs hang on the
# register tree afterwards, and each partition gets a chain of its own,
# timed so that its registers meet the top's.
set hung {}
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$master getName] in $::env(MACRO_NAMES)} {
            lappend hung [list $iterm [$iterm getNet]]
        } else {
            lappend partitions [list $iterm [$iterm getNet]]
        }
        $iterm disconnect
    }
}
puts "cts: [llength $hung] macro and [llength $partitions] partition clock pins held off the tree"

# Build the tree of the top's own registers. Only the root nets are
# listed, because each clock gate drives its few registers directly, as a
# leaf buffer would. The tree builder gives the gates a tree of their own
# with the macro clusters, whose default of 50 um put four gates far apart
# on one leaf.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -clk_nets {clk_core clk_cfg} -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

# Drive the far loads of the register tree's branch nets from a buffer
# beside them. The tree's last branch buffers stand at their H-tree points,
# up to 150 um from the leaf buffers they drive, and one of them drove the
# twelve leaves of the west link strip over 207 um of routed M4 and M5: the
# routed wire took 145 ps where the placement's estimate gave 70, and the
# strip's port registers came 80 to 98 ps after the mean, beyond what the
# closure ECO can take back. Loads more than far_load um from their driver
# are grouped by location, and each group gets a buffer at its centre, so
# that the long wire has one load and the leaves share a short net.
set far_load [expr {40 * $dbu}]
set far_group [expr {60 * $dbu}]
set far_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_*_clk_core_regs [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far_load} {
            lappend far $iterm
        }
    }
    if {[llength $far] < 3} {
        continue
    }
    foreach group [split_by_location $far $::env(CTS_CLUSTER_SIZE) $far_group] {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] \
            "clock_far_buffer_$far_buffers"]
        set output [odb::dbNet_create $block "clock_far_$far_buffers"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation {*}[centre $group]
        $buffer setPlacementStatus PLACED
        incr far_buffers
    }
    puts [format "cts: %s drives %d of its loads through buffers beside them" [$net getName] [llength $far]]
}
puts "cts: $far_buffers buffers beside far loads of the register tree"

# Hang each SRAM on the register tree, from a buffer beside its clock pin
# fed by the net of the nearest leaf buffer
proc leaf_buffers {net} {
    set leaves {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        set registers 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            } elseif {[string match BUF* [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
        if {$registers && $driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
            lappend leaves $driver
        }
    }
    return $leaves
}

set count 0
foreach pair $hung {
    lassign $pair iterm net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance Inf
    foreach leaf [leaf_buffers $net] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 91 "no leaf buffer under [$net getName] for [[$iterm getInst] getName]"
    }
    set buffer [odb::dbInst_create $block [$best getMaster] "clock_macro_buffer_$count"]
    set output [odb::dbNet_create $block "clock_macro_$count"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s beside %s, %.1f um away" [[$iterm getInst] getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
    incr count
}

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement

# Delay the leaves whose registers arrive well ahead of the late end of
# the tree. The gates' own tree reaches some groups 100 ps after the mean,
# and those can't be made earlier, so the rest are aimed at the 90th
# percentile of the arrivals. Leaves with registers on port paths are
# aimed CTS_PORT_EARLY ps ahead of the mean instead, because sign-off holds
# those registers within 46.85 ps of it, and a port register beside its
# pin holds its input only when its clock is not late. The late target is
# taken once, from the first round's arrivals, and later rounds mend what
# the earlier ones moved. The mean rises with each round's delay buffers:
# with two rounds and the percentile taken again in each, the port leaves
# that the second round aimed came out up to 38.6 ps ahead of the final
# mean, gated input registers among them, and the closure ECO can only
# make a port register earlier.
set ::clock_tree_built 1
set port_registers [dict create]
proc port_registers {} {
    set block [ord::get_db_block]
    set registers [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match scan_* $name] ||
            $name in {test_mode clk_core clk_cfg rst_core_n rst_cfg_n}} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list $net]
        set seen [dict create]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {[dict exists $seen [$net getId]]} {
                continue
            }
            dict set seen [$net getId] 1
            foreach iterm [$net getITerms] {
                if {$forward != [$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [string match ICG* [$master getName]]} {
                    continue
                }
                if {[$master isSequential]} {
                    if {[[$iterm getMTerm] getName] in {D Q QN}} {
                        dict set registers [$inst getName] 1
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other getNet] ne "NULL" && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    return $registers
}
set port_registers [port_registers]
puts "cts: [dict size $port_registers] registers on port paths"
set threshold [expr {$::env(CTS_EARLY_LEAF) * 1e-12}]
set leaf_step [expr {$::env(CTS_TAP_STEP) * 1e-12}]
set delayed 0
set late_targets [dict create]
foreach round {1 2 3} {
    estimate_parasitics -placement
    foreach clock [sta::all_clocks] {
        lassign [::clock_arrival::measure [sta::get_name $clock]] name pins means
        if {![dict exists $means slow]} {
            continue
        }
        if {![dict exists $late_targets $name]} {
            set arrivals {}
            dict for {pin corners} $pins {
                lappend arrivals [dict get $corners slow]
            }
            set arrivals [lsort -real $arrivals]
            dict set late_targets $name [lindex $arrivals [expr {int(0.9 * ([llength $arrivals] - 1))}]]
        }
        set late_target [dict get $late_targets $name]
        set mean_target [expr {[dict get $means slow] - $::env(CTS_PORT_EARLY) * 1e-12}]
        set leaves [dict create]
        set port_leaves [dict create]
        dict for {pin corners} $pins {
            set inst [sta::sta_to_db_inst [$pin instance]]
            set net [[$inst findITerm [sta::get_name [$pin port]]] getNet]
            dict lappend leaves [$net getName] [list $pin [dict get $corners slow]]
            if {[dict exists $port_registers [$inst getName]]} {
                dict set port_leaves [$net getName] 1
            }
        }
        dict for {net entries} $leaves {
            set target [expr {[dict exists $port_leaves $net] ? $mean_target : $late_target}]
            set loads {}
            set total 0.0
            foreach entry $entries {
                lappend loads [lindex $entry 0]
                set total [expr {$total + [lindex $entry 1] - $target}]
            }
            set early [expr {-$total / [llength $entries]}]
            if {$early < $threshold} {
                continue
            }

            # Put each delay buffer at the centre of its registers, since
            # insert_buffer leaves it at the driver, up to 30 um away
            set sum_x 0
            set sum_y 0
            foreach load $loads {
                lassign [[sta::sta_to_db_inst [$load instance]] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            set centre [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
            for {set count 0} {$count < max(1, round($early / $leaf_step))} {incr count} {
                insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $loads \
                    -buffer_name clock_delay_$delayed -net_name clock_delay_net_$delayed
                set load [lindex $loads 0]
                set load_iterm [[sta::sta_to_db_inst [$load instance]] findITerm [sta::get_name [$load port]]]
                [[[$load_iterm getNet] getFirstOutput] getInst] setLocation {*}$centre
                incr delayed
            }
        }
    }
}
puts "cts: $delayed delay buffers on early leaves"
estimate_parasitics -placement
lassign [::clock_arrival::measure clk_core] name pins means
set offsets {}
dict for {pin corners} $pins {
    if {[dict exists $port_registers [[sta::sta_to_db_inst [$pin instance]] getName]]} {
        lappend offsets [sta::time_sta_ui [expr {[dict get $corners slow] - [dict get $means slow]}]]
    }
}
puts [format "cts: clk_core port registers from %.1f to %.1f ps of the mean at slow" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# Upsize the drivers of register clock pins whose slew at the slow corner
# is over CTS_LEAF_SLEW. Sign-off holds clock pins to 60 ps at the typical
# corner, and the slow corner reads about a third more.
set larger [dict create BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R \
    ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R]
foreach round {1 2} {
    estimate_parasitics -placement
    set drivers [dict create]
    foreach clock [sta::all_clocks] {
        lassign [::clock_arrival::measure [sta::get_name $clock]] name pins means
        dict for {pin corners} $pins {
            if {[get_property $pin slew_max] <= $::env(CTS_LEAF_SLEW)} {
                continue
            }
            set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [sta::get_name [$pin port]]]
            set output [[$iterm getNet] getFirstOutput]
            if {$output ne "NULL"} {
                dict set drivers [[$output getInst] getName] [$output getInst]
            }
        }
    }
    set resized 0
    dict for {name driver} $drivers {
        set master [[$driver getMaster] getName]
        if {[dict exists $larger $master]} {
            $driver swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
            incr resized
        }
    }
    puts "cts: round $round, [dict size $drivers] leaf drivers over $::env(CTS_LEAF_SLEW) ps of clock slew, $resized upsized"
}
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_tree "top tree"

# Read each partition's clock insertion from its slow view, as the mean of
# its shortest and longest paths
set insertion [dict create]
foreach lib $::env(BLOCK_LIBS) {
    if {![regexp {/([^/]+)_slow\.lib$} $lib -> cell]} {
        continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    set values {}
    foreach side {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
        if {![regexp $pattern $text -> value]} {
            utl::error FLW 92 "no $side clock insertion in $lib"
        }
        lappend values $value
    }
    dict set insertion $cell [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Lay a chain of clock buffers from the clock port to each partition's
# clock pin: along the south strip, then up the channel beside the
# partition, with the last buffer just outside the pin
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set top_roots [$port_net getITerms]
set box [$port getBBox]
set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
set strip_y [expr {round(($::env(CORE_MARGIN) + $::env(SOUTH_STRIP) / 2.0) * $dbu)}]
set offset [expr {round($::env(CTS_TAP_OFFSET) * $dbu)}]
set spacing [expr {$::env(CTS_TAP_SPACING) * $dbu}]
set chains [dict create]
foreach pair $partitions {
    lassign $pair iterm net
    set inst [$iterm getInst]
    set name [$inst getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set bbox [$inst getBBox]
    set edges [list \
        west [expr {abs($pin_x - [$bbox xMin])}] east [expr {abs($pin_x - [$bbox xMax])}] \
        south [expr {abs($pin_y - [$bbox yMin])}] north [expr {abs($pin_y - [$bbox yMax])}]]
    set side [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    switch $side {
        west { set tap [list [expr {$pin_x - $offset}] $pin_y] }
        east { set tap [list [expr {$pin_x + $offset}] $pin_y] }
        south { set tap [list $pin_x [expr {$pin_y - $offset}]] }
        north { set tap [list $pin_x [expr {$pin_y + $offset}]] }
    }
    lassign $tap tap_x tap_y
    set tap_y [expr {max($tap_y, $strip_y)}]
    set path [list [list $root_x $strip_y] [list $tap_x $strip_y] [list $tap_x $tap_y]]
    set length [expr {abs($tap_x - $root_x) + abs($tap_y - $strip_y)}]
    set stages [expr {max(1, int(ceil($length / $spacing)))}]
    set previous $port_net
    set buffers {}
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / double($stages)}]
        set run_x [expr {abs($tap_x - $root_x)}]
        if {$along <= $run_x} {
            set x [expr {$root_x + ($tap_x > $root_x ? 1 : -1) * $along}]
            set y $strip_y
        } else {
            set x $tap_x
            set y [expr {$strip_y + ($tap_y > $strip_y ? 1 : -1) * ($along - $run_x)}]
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] "clock_trunk_${name}_$stage"]
        set output [odb::dbNet_create $block "clock_trunk_${name}_${stage}_net"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {round($x)}] [expr {round($y)}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        set previous $output
    }
    $iterm connect $previous
    dict set chains $name [list [[$inst getMaster] getName] $iterm]
    puts [format "cts: %s from the %s side, %d buffers over %.1f um" $name $side [llength $buffers] \
        [expr {$length / double($dbu)}]]
}
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement

# Balance the chains against the top's registers. The registers inside a
# partition should arrive with the top's mean, so its clock pin is aimed
# at that mean less the partition's insertion. Delay goes ahead of the
# top's tree while a partition is late, then ahead of each early chain.
proc chain_errors {chains insertion} {
    estimate_parasitics -placement
    set mean [sta::time_sta_ui [dict get [lindex [::clock_arrival::measure clk_core] 2] slow]]
    set errors [dict create]
    dict for {name chain} $chains {
        lassign $chain cell pin
        set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin "$name/clk_core"] vertices] 0] rise]
        set inside [expr {[sta::time_sta_ui [dict get $arrival clk_core slow]] + [dict get $insertion $cell]}]
        dict set errors $name [expr {$inside - $mean}]
    }
    return [list $mean $errors]
}

proc delay_pin {iterm location name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
}

set step $::env(CTS_TAP_STEP)
set added [dict create top 0]
lassign [chain_errors $chains $insertion] mean errors
set late [tcl::mathfunc::max {*}[dict values $errors]]
for {set count 0} {$count < round($late / $step)} {incr count} {
    foreach iterm $top_roots {
        dict incr added top
        delay_pin $iterm [[$iterm getInst] getLocation] clock_top_delay_[dict get $added top]
    }
}

# Add whole steps first, then what the measured step of each chain asks for
set steps [dict create]
foreach round {1 2 3} {
    lassign [chain_errors $chains $insertion] mean errors
    dict for {name chain} $chains {
        lassign $chain cell iterm
        set early [expr {-[dict get $errors $name]}]
        if {[dict exists $steps $name]} {
            lassign [dict get $steps $name] before count
            if {$count} {
                dict set steps $name [list $early 0 [expr {($before - $early) / $count}]]
            }
            set chain_step [expr {max(5.0, [lindex [dict get $steps $name] 2])}]
            set count [expr {round($early / $chain_step)}]
        } else {
            set chain_step $step
            set count [expr {int(floor($early / $step))}]
        }
        dict set steps $name [list $early [expr {max(0, $count)}] $chain_step]
        for {set index 0} {$index < $count} {incr index} {
            dict incr added $name
            delay_pin $iterm [[[[$iterm getNet] getFirstOutput] getInst] getLocation] \
                clock_trunk_${name}_delay_[dict get $added $name]
        }
    }
}
lassign [chain_errors $chains $insertion] mean errors
dict for {name chain} $chains {
    puts [format "cts: %s with %d delay buffers, registers %.1f ps from the top's mean of %.1f ps" \
        $name [expr {[dict exists $added $name] ? [dict get $added $name] : 0}] [dict get $errors $name] $mean]
}
puts "cts: [dict get $added top] delay buffers ahead of the top's tree"
detailed_placement
check_placement

# Stitch each scan chain again in falling order of clock arrival, so that
# every shift goes from a later clock to an earlier one and holds without
# buffers. Chains stitched by location alone crossed between leaves up to
# 90 ps apart, and their shift inputs missed hold. Each chain keeps its
# flops, its ports and its length, and a synchronizer's two stages stay
# adjacent. Within a leaf the flops follow by nearest neighbour.
proc next_flop {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[string match scan_out_buffer_* [$inst getName]]} {
                return $inst
            }
            if {[string match BUF* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return NULL
}

estimate_parasitics -placement
lassign [::clock_arrival::measure clk_core] name pins means
set arrival [dict create]
dict for {pin corners} $pins {
    dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners slow]
}
# Release the nets that the placement keeps from repair, since their
# shift inputs move too
set released {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend released $net
    }
}
set table [open $build/scan_chains.tsv]
set rows [lrange [split [string trim [read $table]] "\n"] 1 end]
close $table
set report [open $build/scan_chains.tsv.tmp w]
puts $report "chain\tdomain\tlength\tinversion\tfirst\tlast"
foreach row $rows {
    lassign [split $row "\t"] bit domain length inversion
    set members {}
    set inst [next_flop [$block findNet "scan_in_buffered_$bit"]]
    while {$inst ne "NULL" && ![string match scan_out_buffer_* [$inst getName]]} {
        lappend members $inst
        set inst [next_flop [[$inst findITerm QN] getNet]]
    }
    if {[llength $members] != $length} {
        utl::error FLW 93 "chain $bit traced to [llength $members] flops, not $length"
    }
    if {$domain ne "clk_core"} {
        puts $report $row
        continue
    }

    # Units of one flop, or of a synchronizer's two stages
    set units {}
    for {set index 0} {$index < $length} {incr index} {
        set inst [lindex $members $index]
        if {[string match *stage1\$_DFF_P_ [$inst getName]]} {
            lappend units [list $inst [lindex $members [incr index]]]
        } else {
            lappend units [list $inst]
        }
    }
    set leaves [dict create]
    foreach unit $units {
        set leaf [[[lindex $unit 0] findITerm CLK] getNet]
        dict lappend leaves [$leaf getName] $unit
    }
    set ranked {}
    dict for {leaf group} $leaves {
        set total 0.0
        foreach unit $group {
            set total [expr {$total + [dict get $arrival [[lindex $unit 0] getName]]}]
        }
        lappend ranked [list [expr {$total / [llength $group]}] $group]
    }
    lassign [centre [list [[$block findNet "scan_in_buffered_$bit"] getFirstOutput]]] x y
    set order {}
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        set left [lindex $entry 1]
        while {[llength $left]} {
            set best 0
            set best_distance Inf
            set position 0
            foreach unit $left {
                lassign [[lindex $unit 0] getLocation] unit_x unit_y
                set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
                if {$distance < $best_distance} {
                    set best $position
                    set best_distance $distance
                }
                incr position
            }
            set unit [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order {*}$unit
            lassign [[lindex $unit end] getLocation] x y
        }
    }

    # Relink the shift inputs and the scan output buffer
    set previous [$block findNet "scan_in_buffered_$bit"]
    foreach inst $order {
        set shift [$inst findITerm SI]
        $shift disconnect
        $shift connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set output [[$block findInst "scan_out_buffer_$bit"] findITerm A]
    $output disconnect
    $output connect $previous
    set first [string map {\\ {}} [[lindex $order 0] getName]]
    set last [string map {\\ {}} [[lindex $order end] getName]]
    puts $report [join [list $bit $domain $length $inversion $first $last] "\t"]
    puts [format "cts: chain %s stitched again over %d leaves, %s to %s" $bit [dict size $leaves] $first $last]
}
close $report
file rename -force $build/scan_chains.tsv.tmp $build/scan_chains.tsv
foreach net $released {
    $net setDoNotTouch 1
}

# Read the constraints again with the tree in place and its wires
# estimated, so that the port budgets count from the registers' mean
# clock arrival
estimate_parasitics -placement
read_constraints $::env(SDC_FILE)
report_clock_tree "built"
report_block_clocks "built"
report_figures "clock tree"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -scenes slow -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/4_cts_unrepaired.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -scenes fast -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $build/reports/4_cts_unrepaired.rpt
write_db $build/4_cts_tree.odb

# Buffer the test-enable nets of the clock gates. The gate copies above
# hang on the net of their original gate's test enable, which placement's
# repair had buffered for one gate, and repair skips it while scan_en holds
# its case value: the first whole run read up to 5.8 ns of slew on the
# copies' SE pins. The test inputs are released for one repair of those
# nets alone, with the placement's quarter of margin, while every other net
# is held.
proc repair_test_enables {} {
    set block [ord::get_db_block]
    set enables [dict create]
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm SE] getNet]
            if {$net ne "NULL"} {
                dict set enables [$net getName] 1
            }
        }
    }
    set held {}
    foreach net [$block getNets] {
        if {![dict exists $enables [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    set test_ports [get_ports -quiet {scan_en test_mode}]
    unset_case_analysis $test_ports
    repair_design -slew_margin 25 -cap_margin 25
    set_case_analysis 0 $test_ports
    foreach net $held {
        $net setDoNotTouch 0
    }
    puts "cts: [dict size $enables] test-enable nets repaired, [llength $held] other nets held"
}

# Print the worst slew over the corners at the clock gates' SE pins
proc report_test_enables {label} {
    set worst 0
    set name ""
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set slew [get_property [get_pins [$inst getName]/SE] slew_max]
            incr count
            if {$slew > $worst} {
                set worst $slew
                set name [$inst getName]/SE
            }
        }
    }
    puts [format "%s: worst slew %.1f ps at %s, of %d SE pins" $label $worst $name $count]
}

# Free the kit's hold buffers for hold repair. The 1,600 input port
# registers each need about 50 ps at the fast corner, because the budgets
# count from the mean arrival with no common clock path, and a chain of
# plain buffers for each of them no longer fit the link strips.
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Repair setup, then hold at both corners, and legalize twice. The link
# strips are full once their leaf and delay buffers stand, so repair
# legalizes without the placement's padding and lets cells slide further
# along a strip.
set_placement_padding -global -left 0 -right 0
repair_test_enables

# Let legalization move the link cells that placement fixed, since repair
# may resize them
set released 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] &&
        [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "cts: $released fixed cells released to legalization"
repair_design -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN)
foreach round {1 2} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20 -verbose
    detailed_placement -max_displacement {30 80}
    check_placement
    estimate_parasitics -placement
    report_figures "repair round $round"
}
report_clock_tree "repaired"
report_block_clocks "repaired"
report_figures "repaired"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -scenes slow -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/4_cts.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -scenes fast -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $build/reports/4_cts.rpt

# Take the non-default rules off the tree's nets. Where congestion remains,
# global routing drops them itself, one net after each further round of its
# congestion iterations, which took longer than the route of the top.
set rules 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr rules
    }
}
puts "clock tree: non-default rules taken off $rules nets"

# Repair the test-enable nets of the clock gates once more, at the global
# route's parasitics. The gate copies stand up to 60 um from their net's
# driver. At the placement's estimate the repair above found two of those
# nets over its margin, while the global route of the same database read
# up to 350 ps at the copies' SE pins, over the 320 ps limit at SS, and
# the later repairs skip these nets while scan_en holds its case value.
# This route serves the estimate alone: the global route stage routes
# again from the saved database.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
if {[info exists ::env(ROUTING_LAYER_ADJUSTMENTS)]} {
    foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
report_test_enables "test enables at global route"
global_route -start_incremental
repair_test_enables
detailed_placement -max_displacement {30 80}
check_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_test_enables "test enables repaired at global route"
estimate_parasitics -placement
report_figures "test enables repaired"

save_stage 4_cts
