# Scan chain stitching

# SCAN_CHAINS lists each clock domain with the scan port bits of its chains,
# for example "clk_core:17-25 clk_cfg:26". The flops of a domain are cut
# into sectors around their ports and each sector is stitched from its
# scan_in pin to its nearest flop, and on to the next nearest.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set max_length 1000

# Clock domain of a flop: the clock port that its clock net leads back to,
# through buffers, inverters and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            foreach input [$inst getITerms] {
                set name [[$input getMTerm] getName]
                if {[$input isInputSignal] && $name in {A CLK} && [$input getNet] ne "NULL"} {
                    set next [$input getNet]
                }
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Order flops by nearest neighbour, starting from a port
proc nearest_order {flops port} {
    upvar locations locations
    lassign [centre_of [[[ord::get_db_block] findBTerm $port] getBBox]] x y
    set order {}
    set left $flops
    while {[llength $left]} {
        set best 0
        set best_distance Inf
        set position 0
        foreach inst $left {
            lassign [dict get $locations $inst] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $position
            }
            incr position
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $inst
        lassign [dict get $locations $inst] x y
    }
    return $order
}

# Collect the scan flops by domain
set domains [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq ""} {
        utl::error FLW 70 "scan flop [$inst getName] has no clock port"
    }
    dict lappend domains $source $inst
    dict set locations $inst [centre_of [$inst getBBox]]
}

# Pair each synchronizer's first stage with its second, so that no chain
# ends on a first stage and the first stage feeds only its own second stage
set partner [dict create]
set second_stages [dict create]
foreach inst [dict keys $locations] {
    if {[regexp {^(.*)stage1\$_DFF_P_$} [$inst getName] -> prefix]} {
        set next [$block findInst "${prefix}stage2\$_DFF_P_"]
        if {$next eq "NULL" || ![dict exists $locations $next]} {
            utl::error FLW 71 "synchronizer stage [$inst getName] has no scanned second stage"
        }
        dict set partner $inst $next
        dict set second_stages $next 1
    }
}

# Read the chain plan
set plan [dict create]
foreach entry $::env(SCAN_CHAINS) {
    if {![regexp {^([^:]+):([0-9]+)(?:-([0-9]+))?$} $entry -> domain first last]} {
        utl::error FLW 72 "bad SCAN_CHAINS entry $entry"
    }
    if {$last eq ""} {
        set last $first
    }
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits $bit
    }
    dict set plan $domain $bits
}
foreach domain [dict keys $domains] {
    if {![dict exists $plan $domain]} {
        utl::error FLW 73 "[llength [dict get $domains $domain]] scan flops on $domain, which has no chain"
    }
}

set die [$block getDieArea]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set report [open $::env(BUILD_DIR)/scan_chains.tsv.tmp w]
puts $report "chain\tdomain\tlength\tinversion\tfirst\tlast"

dict for {domain bits} $plan {
    if {![dict exists $domains $domain]} {
        utl::error FLW 74 "no scan flop on $domain"
    }
    set flops [dict get $domains $domain]
    set count [llength $flops]
    set chains [llength $bits]
    if {$count > $chains * $max_length} {
        utl::error FLW 75 "$count flops on $domain do not fit $chains chains of $max_length"
    }

    # Find the ports and the inward direction of their edge
    set port_x 0.0
    set port_y 0.0
    foreach bit $bits {
        lassign [centre_of [[$block findBTerm "scan_in\[$bit\]"] getBBox]] x y
        set port_x [expr {$port_x + $x / $chains}]
        set port_y [expr {$port_y + $y / $chains}]
    }
    set distances [list [expr {$port_x - [$die xMin]}] [expr {[$die xMax] - $port_x}] \
        [expr {$port_y - [$die yMin]}] [expr {[$die yMax] - $port_y}]]
    set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set inward [lindex {{1 0} {-1 0} {0 1} {0 -1}} $nearest]
    lassign $inward normal_x normal_y

    # Cut the flops into sectors of equal size by their angle from the
    # inward direction, and give the sectors to the ports in edge order
    set angles {}
    foreach inst $flops {
        if {[dict exists $second_stages $inst]} {
            continue
        }
        lassign [dict get $locations $inst] x y
        set dx [expr {$x - $port_x}]
        set dy [expr {$y - $port_y}]
        set angle [expr {atan2($normal_x * $dy - $normal_y * $dx, $normal_x * $dx + $normal_y * $dy)}]
        set weight [expr {[dict exists $partner $inst] ? 2 : 1}]
        lappend angles [list $angle $inst $weight]
    }
    set angles [lsort -real -index 0 $angles]
    set ports {}
    foreach bit $bits {
        lassign [centre_of [[$block findBTerm "scan_in\[$bit\]"] getBBox]] x y
        lappend ports [list [expr {-$normal_y * $x + $normal_x * $y}] $bit]
    }
    set ports [lsort -real -index 0 $ports]

    set index 0
    set taken 0
    foreach port $ports {
        set bit [lindex $port 1]
        set share [expr {round(double($count) * ($index + 1) / $chains) - round(double($count) * $index / $chains)}]
        set group {}
        set size 0
        while {$taken < [llength $angles] && ($size < $share || $index == $chains - 1)} {
            lassign [lindex $angles $taken] angle inst weight
            lappend group $inst
            incr size $weight
            incr taken
        }
        incr index
        if {$size == 0} {
            utl::error FLW 76 "chain $bit on $domain is empty"
        }

        # Order the sector so that the chain leaves its scan_in pin and
        # returns to its scan_out pin: the half of lower angle by nearest
        # neighbour outward from scan_in, the other half likewise from
        # scan_out and then reversed
        set middle [expr {[llength $group] / 2}]
        set outward [nearest_order [lrange $group 0 [expr {$middle - 1}]] "scan_in\[$bit\]"]
        set inward [nearest_order [lrange $group $middle end] "scan_out\[$bit\]"]
        set order {}
        foreach inst [concat $outward [lreverse $inward]] {
            lappend order $inst
            if {[dict exists $partner $inst]} {
                lappend order [dict get $partner $inst]
            }
        }
        if {[llength $order] > $max_length} {
            utl::error FLW 77 "chain $bit on $domain holds [llength $order] flops"
        }

        # Buffer the scan input at its pin and feed the first flop
        set in_bterm [$block findBTerm "scan_in\[$bit\]"]
        set in_net [$in_bterm getNet]
        if {[llength [$in_net getITerms]]} {
            utl::error FLW 78 "scan_in\[$bit\] already has a load"
        }
        lassign [centre_of [$in_bterm getBBox]] pin_x pin_y
        set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$bit"]
        $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $in_net
        set previous [odb::dbNet_create $block "scan_in_buffered_$bit"]
        [$buffer findITerm Y] connect $previous

        # Chain each flop's shift input to the output before it
        foreach inst $order {
            set shift [$inst findITerm SI]
            $shift disconnect
            $shift connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_[$inst getId]_qn"]
                $output connect $previous
            }
        }

        # Drop the tie that held scan_out low and buffer the last output to it
        set out_bterm [$block findBTerm "scan_out\[$bit\]"]
        set out_net [$out_bterm getNet]
        if {$out_net ne "NULL"} {
            foreach iterm [$out_net getITerms] {
                set tie [$iterm getInst]
                if {![string match TIE* [[$tie getMaster] getName]]} {
                    utl::error FLW 79 "scan_out\[$bit\] is driven by [$tie getName], not by a tie cell"
                }
                $iterm disconnect
                set used 0
                foreach other [$tie getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $tie
                }
            }
        } else {
            set out_net [odb::dbNet_create $block "scan_out\[$bit\]"]
            $out_bterm connect $out_net
        }
        lassign [centre_of [$out_bterm getBBox]] pin_x pin_y
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
        $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net

        # Every flop inverts, since SDFH has only QN
        set length [llength $order]
        set first [string map {\\ {}} [[lindex $order 0] getName]]
        set last [string map {\\ {}} [[lindex $order end] getName]]
        puts $report [join [list $bit $domain $length [expr {$length % 2}] $first $last] "\t"]
        puts [format "scan: chain %d on %s, %d flops from %s to %s" $bit $domain $length $first $last]
    }
}
close $report
file rename -force $::env(BUILD_DIR)/scan_chains.tsv.tmp $::env(BUILD_DIR)/scan_chains.tsv

# Check that every scan flop shifts from a chain and none from itself
set loose 0
foreach inst [dict keys $locations] {
    set shift_net [[$inst findITerm SI] getNet]
    if {$shift_net eq "NULL" || $shift_net eq [[$inst findITerm QN] getNet]} {
        incr loose
    }
}
if {$loose} {
    utl::error FLW 80 "$loose scan flops are not on a chain"
}
puts "scan: [dict size $locations] flops on [llength [concat {*}[dict values $plan]]] chains"
