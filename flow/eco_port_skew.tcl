# Port skew stage on the routed database: threshold swaps on the clock
# paths of late port registers, the scan chains' first and last registers
# among them
#
# Sign-off holds every register on a port path within 5% of the clock
# period of the mean clock arrival, and counts the registers that a scan
# input reaches or that reach a scan output, which the closure ECO's
# balance leaves out. This stage runs that balance again on the final
# input's extraction with those registers added. A threshold swap keeps
# every outline and pin, so the routed wires stay as they are.
#
# The timing session extracts, swaps and checks, and writes the swaps to a
# file; a second session applies them to the database as routed, since
# extraction drops the router's patches.

source flow/load.tcl
source flow/eco_common.tcl

set input $::env(SKEW_INPUT)
set edits_file $build/5_skew_edits.tcl

# Save session: the swaps on the database as the router left it
if {[info exists ::env(SKEW_SAVE)]} {
    read_db $build/$input.odb
    source $edits_file
    set db [ord::get_db]
    set block [ord::get_db_block]
    foreach {name master} $skew_swaps {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
            utl::error FLW 194 "the port skew swap of $name to $master names no cell or master"
        }
        $inst swapMaster [$db findMaster $master]
    }
    puts "eco_port_skew: [expr {[llength $skew_swaps] / 2}] swaps applied"
    save_stage 5_skew
    exit
}

# Take the closure ECO's procedures for port registers and their balance
# from its script, which runs the ECO itself when sourced: each starts at
# a line 'proc NAME ' and ends at the first line that is a lone brace
proc procedures_of_script {file names} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach name $names {
        set start [lsearch -glob $lines "proc $name *"]
        if {$start < 0} {
            utl::error FLW 195 "$file has no procedure $name"
        }
        set end [lsearch -exact -start $start $lines "\}"]
        set body [join [lrange $lines $start $end] "\n"]
        if {$end < 0 || ![info complete $body]} {
            utl::error FLW 196 "the procedure $name of $file does not end in a lone brace"
        }
        uplevel #0 $body
    }
}
procedures_of_script flow/eco.tcl {port_register_clock_pins clock_path_cells balance_port_skew}
rename port_register_clock_pins closure_port_register_clock_pins

# Return the clock pins of the port registers as the closure ECO counts
# them, with the registers that a scan input reaches through buffers and
# those that reach a scan output
proc port_register_clock_pins {} {
    set clock_pins [closure_port_register_clock_pins]
    set ends {}
    foreach pin [get_fanout -from [get_ports scan_in*] -endpoints_only -flat] {
        if {[sta::object_type $pin] eq "Pin"} {
            lappend ends [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        }
    }
    foreach pin [get_fanin -to [get_ports scan_out*] -startpoints_only -flat] {
        if {[sta::object_type $pin] eq "Pin"} {
            lappend ends [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        }
    }
    set added 0
    foreach inst $ends {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} {
            continue
        }
        set clock [get_pins -quiet "[$inst getName]/CLK"]
        if {[llength $clock] == 1 && ![dict exists $clock_pins [get_full_name $clock]]} {
            dict set clock_pins [get_full_name $clock] [$inst findITerm CLK]
            incr added
        }
    }
    puts "eco_port_skew: $added scan chain ends added to the port registers"
    return $clock_pins
}

# Return the earliest and latest port register offsets from the mean
# arrival of a clock, in ps over the corners, and the pins beyond a target
proc port_register_spread {clock target} {
    set port_pins [port_register_clock_pins]
    lassign [::clock_arrival::measure $clock] name pins means
    set early 1e9
    set late -1e9
    set outside {}
    dict for {pin corners} $pins {
        set name [get_full_name $pin]
        if {![dict exists $port_pins $name]} {
            continue
        }
        dict for {corner time} $corners {
            set offset [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
            set early [expr {min($early, $offset)}]
            set late [expr {max($late, $offset)}]
            if {abs($offset) > $target} {
                lappend outside [format "%s %.1f ps at %s" $name $offset $corner]
            }
        }
    }
    return [list $early $late $outside]
}

# Timing session
read_db $build/$input.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_skew_input.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/5_skew_input.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
report_figures "routed"
set setup_before [worst_slack max]
set hold_before [worst_slack min]
set target $::env(SKEW_PORT_TARGET_PS)
lassign [port_register_spread clk_core $target] early late outside
puts [format "eco_port_skew: port registers from %.1f to %.1f ps of the mean, %d beyond %.1f ps" \
    $early $late [llength $outside] $target]
foreach line $outside {
    puts "eco_port_skew: beyond the target: $line"
}

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {[llength $outside]} {
    balance_port_skew clk_core $target
}
set swaps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] ne $master} {
        lappend swaps [$inst getName] $master
    }
}

# Keep the swaps only where every port register ends within the target and
# no setup or hold miss is new or deeper
report_figures "port skew"
set setup [worst_slack max]
set hold [worst_slack min]
lassign [port_register_spread clk_core $target] early late outside
puts [format "eco_port_skew: %d clock cells swapped, port registers from %.1f to %.1f ps of the mean, %d beyond %.1f ps, setup %.1f ps, hold %.1f ps (before: setup %.1f ps, hold %.1f ps)" \
    [expr {[llength $swaps] / 2}] $early $late [llength $outside] $target $setup $hold $setup_before $hold_before]
set failures {}
foreach line $outside {
    puts "eco_port_skew: beyond the target: $line"
}
if {[llength $outside]} {
    lappend failures "[llength $outside] port register arrivals beyond $target ps of the mean"
}
if {$setup < min(0.0, $setup_before)} {
    lappend failures "a setup miss of $setup ps"
}
if {$hold < min(0.0, $hold_before)} {
    lappend failures "a hold miss of $hold ps"
}
if {[llength $failures]} {
    utl::error FLW 197 "the port skew swaps left [join $failures {, }]"
}

set channel [open $edits_file w]
puts $channel "# Port skew swaps, written by flow/eco_port_skew.tcl: instance and new master"
puts $channel [list set skew_swaps $swaps]
close $channel
exec env SKEW_SAVE=1 openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit [info script] >@ stdout 2>@ stderr
