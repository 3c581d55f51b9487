# Clock tree stage

source flow/load.tcl
load_stage $build/3_place.odb
set block [ord::get_db_block]
set_dont_use $::env(FLOW_DONT_USE)

# Estimate clock wires on M5, whose resistance is a third of the
# platform's clock estimate
set_wire_rc -clock -layer M5

# Take the SRAMs and register files off the tree, because the tree
# builder would give them a macro tree of their own, clocked well ahead of
# the flops
set hung {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MACRO_NAMES)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend hung [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "cts: [llength $hung] macro clock pins held off the tree"

# Build the tree
# Build the tree with small leaf clusters, which keep the port registers
# within 16 ps of the mean arrival where the default clusters left them
# 48 ps early
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

# Hang each macro on the register tree: a buffer of its own beside its
# clock pins, fed by the net that feeds the nearest leaf buffer, so that
# the macro is clocked with the flops around it and no leaf takes the
# macro pins' load (25 fF a pin on the register files)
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

set dbu [$block getDbUnitsPerMicron]
set macro_pins [dict create]
foreach pair $hung {
    lassign $pair iterm net
    dict lappend macro_pins [list [$iterm getInst] $net] $iterm
}
set count 0
dict for {key iterms} $macro_pins {
    lassign $key inst net
    set leaves [leaf_buffers $net]
    if {![llength $leaves]} {
        utl::error FLW 90 "no leaf buffer under [$net getName] for [$inst getName]"
    }
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance Inf
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] "clock_macro_buffer_$count"]
    set output [odb::dbNet_create $block "clock_macro_$count"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
        $iterm connect $output
    }
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s beside %s, %.1f um away" [$inst getName] [$feed getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
    incr count
}

# Legalize the clock buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement

# Delay the leaves whose registers arrive well ahead of the mean. The tree
# builder balances the clock-gated branches against the free ones only
# coarsely, and an early port register costs input setup.
set ::clock_tree_built 1
estimate_parasitics -placement
set threshold [expr {$::env(CTS_EARLY_LEAF) * 1e-12}]
set delayed 0
foreach clock [sta::all_clocks] {
    lassign [::clock_arrival::measure [sta::get_name $clock]] name pins means
    if {![dict exists $means slow]} {
        continue
    }
    set leaves [dict create]
    dict for {pin corners} $pins {
        set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [sta::get_name [$pin port]]]
        dict lappend leaves [[$iterm getNet] getName] [list $pin [expr {[dict get $corners slow] - [dict get $means slow]}]]
    }
    dict for {net entries} $leaves {
        set loads {}
        set total 0.0
        foreach entry $entries {
            lappend loads [lindex $entry 0]
            set total [expr {$total + [lindex $entry 1]}]
        }
        if {$total / [llength $entries] < -$threshold} {
            insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $loads \
                -buffer_name clock_delay_$delayed -net_name clock_delay_net_$delayed
            incr delayed
        }
    }
}
puts "cts: $delayed early leaves delayed"
detailed_placement
check_placement

# Read the constraints again with the tree in place and its wires
# estimated, so that the port budgets count from the registers' mean
# clock arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
report_clock_tree "built"
report_block_clocks "built"
report_figures "clock tree"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -scenes slow -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/4_cts_unrepaired.rpt

# Repair setup, then hold at both corners, and legalize. A second round
# mends what legalization moved, because the hold buffers crowd the port
# edge and some land several microns from where repair put them.
repair_design -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN)
foreach round {1 2} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20 -verbose
    detailed_placement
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

save_stage 4_cts
