# Revision B overflow guard ECO

source flow/load.tcl
source flow/eco_common.tcl
set start $::env(REVISION_A_DIR)/6_final.odb
read_db $start
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
puts "eco: revision B on $start"

# Note every cell's master and place, and the pins of every net
set cells [cell_places]
set net_pins [net_pin_lists]

start_incremental_route

# Find the nets that the guard reads. Every flop of revision A holds its
# register's value and drives only QN, so a QN net carries the complement.
set shifted_n [pin_net {u_merge/shifted[119]$_DFF_P_} QN]
set addend_n [pin_net {u_merge/addend[119]$_DFF_P_} QN]
set first_pass_n [pin_net {u_merge/first_pass$_DFF_P_} QN]
set descriptor_first_pass [pin_net {u_merge/first_pass$_DFF_P_} D]
set descriptor_valid [pin_net u_merge/u_descriptor_gate/u_icg ENA]
set add_imag [pin_net u_merge/u_hold_gate/u_icg ENA]
set add_imag_n [pin_net {u_merge/add_imag$_SDFF_PN0_} QN]
set write_back_n [pin_net {u_merge/write_back$_SDFF_PN0_} QN]
set merge_special [pin_net u_merge/u_bank0/u_macro wd_in\[255\]]
set merge_special_n [pin_net {u_merge/merge_special$_DFF_P_} QN]
set core_reset_n [$block findNet core_reset_n]
require {$core_reset_n ne "NULL"} "no net core_reset_n"

# Find the merge adder's top bit, an XNOR2 (XOR2) of shifted ^ addend and
# the inverted (true) carry into bit 119
set top_bit [driver_of [pin_net {u_merge/merge_sum[119]$_DFF_P_} D]]
set top_master [[$top_bit getMaster] getName]
require {[regexp {^X(N?)OR2x} $top_master -> inverted]} "bit 119 of the merge adder is $top_master"
set half_sum ""
foreach {operand other} {A B B A} {
    set net [[$top_bit findITerm $operand] getNet]
    set source [driver_of $net]
    if {![string match XOR2x* [[$source getMaster] getName]]} {
        continue
    }
    set inputs [lsort [lmap pin {A B} {[[$source findITerm $pin] getNet] getName}]]
    if {$inputs eq [lsort [list [$shifted_n getName] [$addend_n getName]]]} {
        set half_sum $net
        set carry [[$top_bit findITerm $other] getNet]
    }
}
require {$half_sum ne ""} "no XOR2 of shifted\[119\] and addend\[119\] at the merge adder's top bit"
set carry_master [expr {$inverted eq "N" ? "XNOR2x1_ASAP7_75t_L" : "XOR2x1_ASAP7_75t_L"}]

# Take the bank select of the partial-sum read from bit 255
set read_special [driver_of [pin_net {u_merge/stored_special$_DFF_P_} D]]
require {[string match AO21x* [[$read_special getMaster] getName]]} "read_word\[255\] comes from [[$read_special getMaster] getName]"
set bank1_select [[$read_special findITerm A1] getNet]
require {[[$read_special findITerm A2] getNet] eq [pin_net u_merge/u_bank1/u_macro rd_out\[255\]]} "bank 1 is not on A2 of the bit 255 select"
set bank0_read [driver_of [[$read_special findITerm B] getNet]]
require {[string match AND2x* [[$bank0_read getMaster] getName]]} "bank 0 of bit 255 comes from [[$bank0_read getMaster] getName]"
set bank0_select [[$bank0_read findITerm A] getNet]
require {[[$bank0_read findITerm B] getNet] eq [pin_net u_merge/u_bank0/u_macro rd_out\[255\]]} "bank 0 is not on B of the bit 255 select"

# Read the guards from the partial-sum store
foreach {part bit} {real 253 imag 254} {
    set bank0_guard [add_net u_merge/read_guard_${part}_bank0]
    set read_guard [add_net u_merge/read_guard_$part]
    set guard_n($part) [add_net u_merge/stored_guard_${part}_n]
    add_cell u_merge/eco_read_guard_${part}_bank0 AND2x2_ASAP7_75t_R [list A $bank0_select \
        B [pin_net u_merge/u_bank0/u_macro rd_out\[$bit\]] Y $bank0_guard]
    add_cell u_merge/eco_read_guard_$part AO21x1_ASAP7_75t_R [list A1 $bank1_select \
        A2 [pin_net u_merge/u_bank1/u_macro rd_out\[$bit\]] B $bank0_guard Y $read_guard]
    set flop($part) [add_cell u_merge/stored_guard_$part\$_DFF_P_ SDFHx1_ASAP7_75t_R \
        [list D $read_guard QN $guard_n($part)]]
}

# Select the stored guard of the part in the adder, after the first pass only
set stored_guard [add_net u_merge/stored_guard_part]
set stored_guard_n [add_net u_merge/stored_guard_n]
add_cell u_merge/eco_stored_guard_part AOI22x1_ASAP7_75t_R [list A1 $add_imag A2 $guard_n(imag) \
    B1 $add_imag_n B2 $guard_n(real) Y $stored_guard]
add_cell u_merge/eco_stored_guard_n NAND2x1_ASAP7_75t_R [list A $first_pass_n B $stored_guard Y $stored_guard_n]

# Flag an overflow at the top bit, where operands of one sign get a carry
# into bit 119 that differs from that sign
set carry_agrees [add_net u_merge/top_carry_agrees]
set merge_guard_next [add_net u_merge/merge_guard_next]
set merge_guard_n [add_net u_merge/merge_guard_n]
set merge_guard [add_net u_merge/merge_guard]
add_cell u_merge/eco_top_carry_agrees $carry_master [list A $carry B $shifted_n Y $carry_agrees]
add_cell u_merge/eco_merge_guard_next OAI21x1_ASAP7_75t_L [list A1 $half_sum A2 $carry_agrees \
    B $stored_guard_n Y $merge_guard_next]
set flop(merge) [add_cell u_merge/merge_guard\$_DFF_P_ SDFHx1_ASAP7_75t_R \
    [list D $merge_guard_next QN $merge_guard_n]]
add_cell u_merge/eco_merge_guard INVx2_ASAP7_75t_R [list A $merge_guard_n Y $merge_guard]

# Write the guards to the partial-sum store in place of the ties
set real_guard_n [add_net u_merge/real_guard_n]
set real_guard [add_net u_merge/real_guard]
set flop(hold) [add_cell u_merge/real_guard\$_DFF_P_ SDFHx1_ASAP7_75t_R [list D $merge_guard QN $real_guard_n]]
add_cell u_merge/eco_real_guard INVx2_ASAP7_75t_R [list A $real_guard_n Y $real_guard]
set ties {}
foreach bank {u_bank0 u_bank1} {
    foreach {bit net} [list 253 $real_guard 254 $merge_guard] {
        set iterm [[cell u_merge/$bank/u_macro] findITerm wd_in\[$bit\]]
        set tie [driver_of [$iterm getNet]]
        require {[string match TIELO* [[$tie getMaster] getName]]} "u_merge/$bank/u_macro/wd_in\[$bit\] is not tied low"
        $iterm disconnect
        $iterm connect $net
        lappend ties $tie
    }
}
foreach tie $ties {
    set tie_net [[$tie findITerm L] getNet]
    require {[llength [$tie_net getITerms]] == 1} "tie [$tie getName] has other loads"
    puts "eco: removing tie [$tie getName]"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
}

# Round a guarded part as a special value
set special_held [[cell {u_round/special_held$_DFF_P_}] findITerm D]
require {[$special_held getNet] eq [pin_net u_merge/u_bank1/u_macro wd_in\[255\]]} "u_round/special_held does not take merge_special"
set round_special [add_net u_round/special]
$special_held disconnect
$special_held connect $round_special
add_cell u_round/eco_special NAND2x1_ASAP7_75t_R [list A $merge_special_n B $merge_guard_n Y $round_special]

# Keep the sticky status, set by a guarded add of a finite element and
# cleared by a first-pass descriptor or the core reset
set status_idle [add_net u_merge/status_idle]
set status_set [add_net u_merge/status_set]
set status_clear [add_net u_merge/status_clear]
set status_hold [add_net u_merge/status_hold]
set status_next [add_net u_merge/status_next]
set status_n [add_net u_merge/status_overflow_n]
set status [add_net u_merge/status_overflow]
add_cell u_merge/eco_status_idle AND2x2_ASAP7_75t_R [list A $add_imag_n B $write_back_n Y $status_idle]
add_cell u_merge/eco_status_set NOR3x1_ASAP7_75t_R [list A $status_idle B $merge_guard_n C $merge_special Y $status_set]
add_cell u_merge/eco_status_clear AND2x2_ASAP7_75t_R [list A $descriptor_valid B $descriptor_first_pass Y $status_clear]
set status_cells [list [add_cell u_merge/eco_status_hold NOR2x1_ASAP7_75t_R \
    [list A $status_n B $status_clear Y $status_hold]]]
add_cell u_merge/eco_status_next OA21x2_ASAP7_75t_R [list A1 $status_set A2 $status_hold B $core_reset_n Y $status_next]

# Make the status flop SLVT, like revision A's output flops, and keep it by
# the port with the inverter and hold gate on its QN, because the port gets
# 20% of the period inside the partition. As RVT, with the hold gate 15 um
# away, the port missed its budget by 26.7 ps.
set flop(status) [add_cell u_merge/status_overflow\$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_SL [list D $status_next QN $status_n]]
lappend status_cells [add_cell u_merge/eco_status_overflow INVx2_ASAP7_75t_R [list A $status_n Y $status]]

# Put the output port one pin pitch east of the last pin of the north
# edge. A slot between two of revision A's pins would give the pin east of
# it a new neighbour, and the order of revision A's pins is frozen.
set die [$block getDieArea]
set north {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] == [$die yMax]} {
                lappend north [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
set north [lsort -integer $north]
set pitch [expr {double([lindex $north end] - [lindex $north 0]) / ([llength $north] - 1)}]
set target [expr {[lindex $north end] + $pitch}]
set m5 [[$db getTech] findLayer M5]
set slot ""
foreach track [[$block findTrackGrid $m5] getGridX] {
    if {$track > [lindex $north end] && ($slot eq "" || abs($track - $target) < abs($slot - $target))} {
        set slot $track
    }
}
require {$slot ne "" && $slot < [[$block getCoreArea] xMax]} "no free M5 track east of the north pins"
set port_net [add_net status_overflow]
set port [odb::dbBTerm_create $port_net status_overflow]
$port setIoType OUTPUT
$port setSigType SIGNAL
set slot_x [expr {double($slot) / $dbu}]
set slot_y [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name status_overflow -layer M5 -location [list $slot_x $slot_y] \
    -pin_size [list [expr {double([$m5 getWidth]) / $dbu}] 0.096] -force_to_die_boundary
puts [format "eco: status_overflow on M5 at %.3f um, %.3f um east of the last north pin" \
    $slot_x [expr {double($slot - [lindex $north end]) / $dbu}]]
set port_buffer [add_cell output_status_overflow BUFx4_ASAP7_75t_R [list A $status Y $port_net]]

# Place the new cells where their connections pull them. A cell settles at
# the mean of its drivers and loads, taking other new cells where they
# stand. The port buffer stays at its pin.
proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc settle {fixed} {
    upvar positions positions
    for {set round 0} {$round < 50} {incr round} {
        foreach inst $::added {
            if {$inst in $fixed} {
                continue
            }
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
                    continue
                }
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} {
                        continue
                    }
                    if {[dict exists $positions $other_inst]} {
                        lappend points [dict get $positions $other_inst]
                    } else {
                        lappend points [centre_of [$other getBBox]]
                    }
                }
            }
            set x 0.0
            set y 0.0
            foreach point $points {
                set x [expr {$x + [lindex $point 0] / [llength $points]}]
                set y [expr {$y + [lindex $point 1] / [llength $points]}]
            }
            dict set positions $inst [list $x $y]
        }
    }
}

set positions [dict create]
foreach inst $added {
    dict set positions $inst [centre_of [[$port getBPins] getBBox]]
}
settle [list $port_buffer]

# Put each new flop beside the nearest flop of revision A in its register
# group, which gives it its clock leaf and its place in a scan chain. The
# new flop shifts into that flop, so the link stays on one leaf.
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set input [[driver_of $net] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}
set groups [dict create real {u_merge/stored_*} imag {u_merge/stored_*} merge {u_merge/merge_sum*} \
    hold {u_merge/real_sum*} status *]
set fixed [list $port_buffer]
foreach part {real imag merge hold status} {
    set inst $flop($part)
    lassign [dict get $positions $inst] x y
    if {$part eq "status"} {
        # Near the port instead, which has 20% of the period
        lassign [centre_of [[$port getBPins] getBBox]] x y
    }
    set nearest ""
    foreach candidate [$block getInsts] {
        if {[dict exists $positions $candidate] || ![string match SDFH* [[$candidate getMaster] getName]] ||
            ![string match [dict get $groups $part] [string map {\\ {}} [$candidate getName]]]} {
            continue
        }
        if {$part eq "status" && ![ungated [[$candidate findITerm CLK] getNet]]} {
            continue
        }
        lassign [centre_of [$candidate getBBox]] candidate_x candidate_y
        set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $candidate
            set best $distance
        }
    }
    require {$nearest ne ""} "no flop to take the clock of [$inst getName]"
    set reference($part) $nearest
    dict set positions $inst [centre_of [$nearest getBBox]]
    lappend fixed $inst
    if {$part eq "status"} {
        foreach cell $status_cells {
            dict set positions $cell [centre_of [$nearest getBBox]]
            lappend fixed $cell
        }
    }
    puts [format "eco: %s goes beside %s, %.2f um from its target" \
        [$inst getName] [$nearest getName] [expr {$best / $dbu}]]
}
settle $fixed

# Legalize the new cells only
foreach inst $added {
    lassign [dict get $positions $inst] x y
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] \
        [expr {round($y - [[$inst getMaster] getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $positions $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $added {
    lassign [dict get $positions $inst] x y
    lassign [centre_of [$inst getBBox]] placed_x placed_y
    puts [format "eco: %s (%s) at %.2f %.2f um, %.2f um from its target" [$inst getName] \
        [[$inst getMaster] getName] [expr {$placed_x / $dbu}] [expr {$placed_y / $dbu}] \
        [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / $dbu}]]
}

# Join the new flops to their neighbours' clock leaves, scan enables and chains
foreach part {real imag merge hold status} {
    set inst $flop($part)
    set nearest $reference($part)
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [[$nearest findITerm $pin] getNet]
    }
    set shift [$nearest findITerm SI]
    [$inst findITerm SI] connect [$shift getNet]
    $shift disconnect
    $shift connect [[$inst findITerm QN] getNet]
    lassign [centre_of [$inst getBBox]] x y
    lassign [centre_of [$nearest getBBox]] nearest_x nearest_y
    puts [format "eco: %s on %s, shifts into %s %.2f um away" [$inst getName] \
        [[[$inst findITerm CLK] getNet] getName] [$nearest getName] \
        [expr {(abs($x - $nearest_x) + abs($y - $nearest_y)) / $dbu}]]
}

write_chain_table [array size flop]

count_changes $cells

# Take the wires off every net whose pins changed or moved
set changed [changed_nets $cells $net_pins]
set connected [dict size $changed]

# Reroute also the nets whose guides cross a new cell on M1 or M2. Their
# wires may run over the new pins, and the router cannot move a net
# without guides: it left 20 shorts there when only the connected nets
# were rerouted.
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ni {M1 M2}} {
            continue
        }
        set box [$guide getBox]
        foreach inst $added {
            set outline [$inst getBBox]
            if {[$box xMin] < [$outline xMax] && [$box xMax] > [$outline xMin] &&
                [$box yMin] < [$outline yMax] && [$box yMax] > [$outline yMin]} {
                dict set changed [$net getName] $net
            }
        }
    }
}

# Reroute the nets whose M4 wires pass in front of an SRAM pin that the
# ECO connects. Revision A left the tracks of the unused read pins open to
# other nets, and a neighbour's wire on the track of rd_out[253] of bank 0
# left one short at that pin. Guides are too coarse here, since at the pin
# pitch of 48 nm they would move every net of the pin row.
proc wire_passes {net boxes} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op != $::odb::dbWireDecoder_POINT && $op != $::odb::dbWireDecoder_POINT_EXT} {
            if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
                set previous ""
            }
            continue
        }
        lassign [$decoder getPoint] x y
        if {[[$decoder getLayer] getName] eq "M4"} {
            if {$previous eq ""} {
                set previous [list $x $y]
            }
            lassign $previous previous_x previous_y
            foreach box $boxes {
                lassign $box x_min y_min x_max y_max
                if {min($x, $previous_x) <= $x_max && max($x, $previous_x) >= $x_min &&
                    min($y, $previous_y) <= $y_max && max($y, $previous_y) >= $y_min} {
                    return 1
                }
            }
        }
        set previous [list $x $y]
    }
    return 0
}
set reach [expr {round(0.6 * $dbu)}]
set pin_boxes {}
set pin_nets {}
foreach bank {u_bank0 u_bank1} {
    foreach pin {rd_out wd_in} {
        foreach bit {253 254} {
            set iterm [[cell u_merge/$bank/u_macro] findITerm $pin\[$bit\]]
            set outline [$iterm getBBox]
            lappend pin_boxes [list [expr {[$outline xMin] - $reach}] [$outline yMin] \
                [expr {[$outline xMax] + $reach}] [$outline yMax]]
            lappend pin_nets [$iterm getNet]
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $pin_nets} {
        continue
    }
    if {[wire_passes $net $pin_boxes]} {
        puts "eco: [$net getName] passes in front of a new SRAM pin"
        dict set changed [$net getName] $net
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $changed] nets to reroute, $connected of them with changed pins"
set file [open $build/reports/5_eco_revb_nets.txt w]
puts $file [join [lsort [dict keys $changed]] "\n"]
close $file
global_route -end_incremental -allow_congestion

# Route only the changed nets. As in revision A's ECO, the other nets lose
# their guides, and their non-default rules until the route is done,
# because the router reads the clock trunks' rules back as spacing
# violations to the rails and rips up their neighbours. The router writes
# every net back, and a trunk written without its rule comes out tapered
# on every segment, so a copy of each trunk's wires is kept off the net.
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
detailed_route -output_drc $build/reports/5_eco_revb_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations router violations"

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
if {$violations} {
    utl::error FLW 139 "the detailed route left $violations violations"
}
save_stage 5_eco
