# Revision B status ECO of the tile

source flow/load.tcl
source flow/eco_common.tcl
source flow/eco_repeat.tcl
set start $::env(REVISION_A_DIR)/6_final.odb
read_db $start
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
puts "eco: revision B on $start"

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# Return the nets on the input pins of a cell, by pin name
proc inputs_of {inst} {
    set inputs [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $inputs
}

# Note every cell's master and place, and the pins of every net
set cells [cell_places]
set net_pins [net_pin_lists]

# Note the combiner's place and connections, and the pin shapes of its
# revision A abstract
set combiner [cell u_combiner]
set old_master [$combiner getMaster]
require {[$combiner getHalo] eq "NULL"} "u_combiner has a halo"
set placement [list [$combiner getOrient] [$combiner getLocation] [$combiner getPlacementStatus]]
set connections [dict create]
foreach iterm [$combiner getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
}
proc pin_shapes {master} {
    set shapes [dict create]
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$mterm getName] [lsort $boxes]
    }
    return $shapes
}
set old_pins [pin_shapes $old_master]
set old_size [list [$old_master getWidth] [$old_master getHeight]]

# Put the combiner's revision B abstract in place of revision A's. The new
# master has one pin more, which swapMaster refuses, so the instance is
# made again in the same place. Both abstracts name their cell
# zgemm_combiner, so revision A's library goes first.
set combiner_lef [lsearch -inline -glob $::env(BLOCK_LEFS) */zgemm_combiner.lef]
require {$combiner_lef ne "" && [string match */revb/* $combiner_lef]} "no revision B abstract of the combiner among $::env(BLOCK_LEFS)"
set old_library [$old_master getLib]
require {[llength [$old_library getMasters]] == 1} "library [$old_library getName] holds more than the combiner"
odb::dbInst_destroy $combiner
odb::dbLib_destroy $old_library
read_lef $combiner_lef
set library [$db findLib zgemm_combiner]
require {$library ne "NULL"} "$combiner_lef gave no library zgemm_combiner"
set master [$library findMaster zgemm_combiner]
require {$master ne "NULL"} "$combiner_lef has no cell zgemm_combiner"
require {[list [$master getWidth] [$master getHeight]] eq $old_size} "the revision B combiner has another outline"
set new_pins [pin_shapes $master]
dict for {name shapes} $old_pins {
    require {[dict exists $new_pins $name] && [dict get $new_pins $name] eq $shapes} "pin $name of the combiner differs in revision B"
}
set added_pins {}
foreach name [dict keys $new_pins] {
    if {![dict exists $old_pins $name]} {
        lappend added_pins $name
    }
}
require {$added_pins eq "status_overflow"} "the revision B combiner adds the pins $added_pins"
set combiner [odb::dbInst_create $block $master u_combiner]
lassign $placement orient location status
$combiner setOrient $orient
$combiner setLocation {*}$location
$combiner setPlacementStatus $status
dict for {name net} $connections {
    [$combiner findITerm $name] connect $net
}
puts "eco: u_combiner takes the revision B abstract $combiner_lef"

start_incremental_route

# Take a register port input after its port buffer
proc port_input {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    require {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} "no port $name"
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match BUF* [master_of [lindex $loads 0]]]} {
        return [[[lindex $loads 0] findITerm Y] getNet]
    }
    return $net
}

# Synchronize the combiner's flag into clk_cfg, as busy and refused are.
# Every flop of revision A drives only QN, and so do the new ones.
set status_overflow [add_net status_overflow]
[$combiner findITerm status_overflow] connect $status_overflow
set stage1_n [add_net u_cfg_regs/u_overflow_sync/stage1_n]
set stage1 [add_net u_cfg_regs/u_overflow_sync/stage1]
set overflow_seen_n [add_net u_cfg_regs/overflow_seen_n]
set overflow_seen [add_net u_cfg_regs/overflow_seen]
set flops [list \
    [add_cell u_cfg_regs/u_overflow_sync/stage1\$_DFF_P_ SDFHx1_ASAP7_75t_R [list D $status_overflow QN $stage1_n]] \
    [add_cell u_cfg_regs/u_overflow_sync/stage2\$_DFF_P_ SDFHx1_ASAP7_75t_R [list D $stage1 QN $overflow_seen_n]]]
add_cell u_cfg_regs/u_overflow_sync/eco_stage1 INVx1_ASAP7_75t_R [list A $stage1_n Y $stage1]
add_cell u_cfg_regs/eco_overflow_seen INVx1_ASAP7_75t_R [list A $overflow_seen_n Y $overflow_seen]

# Read overflow_seen in STATUS bit 3. A STATUS read never waits, so
# cfg_rdata takes it when cfg_req is high, cfg_ack low, cfg_write low and
# cfg_addr is 0x02. Revision A's read of bit 3 gives JOB bit 3 alone and
# 0 at 0x02, so the new term is added to it:
#   D = revision A's D | (overflow_seen & cfg_req & !cfg_ack & cfg_addr == 0x02)
set reference [cell {u_cfg_regs/cfg_rdata[3]$_SDFF_PN0_}]
set read_bit3 [pin_net {u_cfg_regs/cfg_rdata[3]$_SDFF_PN0_} D]
set ack_n [pin_net {u_cfg_regs/cfg_ack$_SDFF_PN0_} QN]
set address [lmap bit {0 1 2 3 4 5 6 7} {port_input "cfg_addr\[$bit\]"}]
set high_bits [add_net u_cfg_regs/eco_status_high]
set low_bits [add_net u_cfg_regs/eco_status_low]
set status_terms [add_net u_cfg_regs/eco_status_terms]
set status_address [add_net u_cfg_regs/eco_status_address]
set read_value3 [add_net u_cfg_regs/eco_read_value_3]
# The cells take the names of their nets with the gate's kind added, since
# a flat netlist cannot hold a cell and a net of the same name
add_cell u_cfg_regs/eco_status_high_or OR4x1_ASAP7_75t_R [list A [lindex $address 7] B [lindex $address 6] \
    C [lindex $address 5] D [lindex $address 4] Y $high_bits]
add_cell u_cfg_regs/eco_status_low_or OR4x1_ASAP7_75t_R [list A [lindex $address 3] B [lindex $address 2] \
    C [lindex $address 0] D [port_input cfg_write] Y $low_bits]
add_cell u_cfg_regs/eco_status_address_nor NOR2x1_ASAP7_75t_R [list A $high_bits B $low_bits Y $status_address]
add_cell u_cfg_regs/eco_status_terms_and AND4x1_ASAP7_75t_R [list A [lindex $address 1] B [port_input cfg_req] \
    C $ack_n D $overflow_seen Y $status_terms]
add_cell u_cfg_regs/eco_read_value_3_ao AO21x1_ASAP7_75t_R [list A1 $status_terms A2 $status_address \
    B $read_bit3 Y $read_value3]
[$reference findITerm D] disconnect
[$reference findITerm D] connect $read_value3
puts "eco: [$reference getName] reads [$read_value3 getName], which adds overflow_seen at 0x02 to [$read_bit3 getName]"

# Put the new cells beside the flop of STATUS bit 3, which gives the
# synchronizer its clock leaf and its place in the clk_cfg chain. Every
# other cell stays where it is.
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set input [[driver_of $net] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
set leaf [[$reference findITerm CLK] getNet]
require {[clock_source $leaf] eq "clk_cfg"} "[$reference getName] is not clocked from clk_cfg through buffers"
set reference_box [$reference getBBox]
foreach inst $added {
    $inst setLocation [$reference_box xMin] [$reference_box yMin]
    $inst setPlacementStatus PLACED
}

# Repeat the flag from the combiner's pin to the synchronizer. The pin is
# on the combiner's north edge, about 240 um of wire from STATUS bit 3 in
# the south strip, and the combiner's output alone gave 0.459 ns of slew
# at the first flop at SS, against 0.32 ns. One buffer stands at the pin,
# and the rest split the path (over the combiner first, then along the
# strip) into segments of at most 90 um; the link crossings of 158 um miss
# the limit by a few percent from BUFx16f drivers.
set pin_point [iterm_point [$combiner findITerm status_overflow]]
set flop_point [list [$reference_box xMin] [$reference_box yMin]]
set span [expr {(abs([lindex $pin_point 0] - [lindex $flop_point 0]) + abs([lindex $pin_point 1] - [lindex $flop_point 1])) / double($dbu)}]
set count [expr {max(0, int(ceil($span / 90.0)) - 1)}]
set points [concat [list $pin_point] [path_points $pin_point $flop_point $count y]]
set repeaters [repeat_net $status_overflow [list [[lindex $flops 0] findITerm D]] BUFx4f_ASAP7_75t_R \
    status_overflow_repeater $points]
puts [format "eco: status_overflow runs %.1f um from the combiner to [$reference getName] through %d repeaters" \
    $span [llength $repeaters]]
require_distinct_names $added
legalize_added $added 25.0 eco

# Join the flops to the leaf and scan enable of the reference, and shift
# them in just ahead of it
foreach inst $flops {
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [[$reference findITerm $pin] getNet]
    }
}
set shift [$reference findITerm SI]
[[lindex $flops 0] findITerm SI] connect [$shift getNet]
[[lindex $flops 1] findITerm SI] connect $stage1_n
$shift disconnect
$shift connect $overflow_seen_n
puts "eco: the synchronizer is on [$leaf getName] and shifts into [$reference getName]"

write_chain_table [llength $flops]

count_changes $cells

# Take the wires off every net whose pins changed or moved
set changed [changed_nets $cells $net_pins]
set connected [dict size $changed]

# Reroute also the nets whose M1 or M2 wires cross a new cell, since they
# may run over the new pins. Revision A's guides are too coarse for this.
# A long net's M2 guide can span the south strip, and with 19 such nets
# rerouted the router stopped on a pin of an untouched net far away that
# had no access point (DRT-1231).
set outlines [lmap inst $added {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set changed [add_nets_near $changed {M1 M2} $outlines]
set crossing [expr {[dict size $changed] - $connected}]

# Reroute the nets with M5 wires within two tracks of the combiner's new
# pin. Revision A's abstract leaves that slot on the north edge open, and
# the tile's M5 blockage over the combiner stops 0.5 um inside its edge,
# so a wire of the tile may run where the pin and its stub now stand.
set reach [expr {2 * [[[$db getTech] findLayer M5] getPitch]}]
set stub [expr {round(1.0 * $dbu)}]
set pin_box [[$combiner findITerm status_overflow] getBBox]
set slot [list [list [expr {[$pin_box xMin] - $reach}] [expr {[$pin_box yMin] - $stub}] \
    [expr {[$pin_box xMax] + $reach}] [expr {[$pin_box yMax] + $reach}]]]
set before [dict size $changed]
set changed [add_nets_near $changed M5 $slot]
puts "eco: [expr {[dict size $changed] - $before}] nets pass the combiner's new pin"
puts "eco: [dict size $changed] nets to reroute, $connected of them with changed pins, $crossing under new cells"
set file [open $build/reports/5_eco_revb_nets.txt w]
puts $file [join [lsort [dict keys $changed]] "\n"]
close $file

guide_from_wires $changed eco
set violations [route_or_list $changed $build/reports/5_eco_revb_drc.rpt]
if {$violations} {
    utl::error FLW 169 "the detailed route left $violations violations"
}
save_stage 5_eco
