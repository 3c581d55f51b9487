# Placement stage

source flow/load.tcl
load_stage $build/2_pdn.odb
set block [ord::get_db_block]
set_dont_use $::env(FLOW_DONT_USE)

# Drop the buffers that mapping left, then buffer every port
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Give the inputs under case analysis their buffers too, since
# buffer_ports skips them and they switch in the other mode. The clock
# inputs are left to the clock tree, whose root buffer serves the port.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] == 0 ||
        [$bterm getName] in $clock_ports} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set name [$bterm getName]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $name] \
        -buffer_name input_buffer_$name -net_name ${name}_buffered
    puts "place: buffered $name"
}

# Global placement, driven by timing and routability
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_setup "global placement"

# Stitch the scan chains on the placed flops
source flow/scan_stitch.tcl
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then legalize
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement
estimate_parasitics -placement
report_setup "legalized"

# Keep the worst paths as they come from the RTL, before setup repair
report_checks -path_delay max -group_path_count 20 -sort_by_slack -scenes slow -format end \
    > $::env(BUILD_DIR)/reports/3_place_unrepaired.rpt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -scenes slow -digits 1 \
    >> $::env(BUILD_DIR)/reports/3_place_unrepaired.rpt

# Repair setup at the placed parasitics, where SLVT cells first enter
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
check_placement
estimate_parasitics -placement
report_setup "placed"

# Every endpoint is timed. A level may name asynchronous inputs, which a
# maximum delay bounds instead of an input delay, and scan outputs that
# have no timing arc until the chains are stitched; nothing else passes.
proc setup_findings {option} {
    utl::teeStringBegin
    check_setup -verbose $option
    set text [utl::teeStringEnd]
    set names {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            lappend names $name
        } elseif {[string trim $line] ne "" && ![string match "Warning: There*" $line]} {
            utl::error FLW 61 "unexpected check_setup line: $line"
        }
    }
    if {[string trim $text] ne "" && ![llength $names]} {
        utl::error FLW 62 "check_setup $option: [string trim $text]"
    }
    return $names
}

set async_inputs [expr {[info exists ::env(ASYNC_INPUTS)] ? $::env(ASYNC_INPUTS) : {}}]
set untimed_outputs [expr {[info exists ::env(UNTIMED_SCAN_OUTPUTS)] ? $::env(UNTIMED_SCAN_OUTPUTS) : {}}]
set problems 0
foreach name [setup_findings -no_input_delay] {
    if {$name in $async_inputs && [llength [find_timing_paths -from [get_ports $name] -path_delay max]]} {
        puts "place: $name is asynchronous, bounded by a maximum delay"
    } else {
        puts "place: input $name has no input delay"
        incr problems
    }
}
foreach name [setup_findings -unconstrained_endpoints] {
    set exempt 0
    foreach pattern $untimed_outputs {
        if {[string match $pattern $name] && [llength [get_ports -quiet $name]]} {
            set exempt 1
        }
    }
    if {$exempt} {
        puts "place: $name waits for scan stitching"
    } else {
        puts "place: endpoint $name is unconstrained"
        incr problems
    }
}
foreach option {-no_output_delay -multiple_clock -no_clock -loops -generated_clocks} {
    foreach name [setup_findings $option] {
        puts "place: check_setup $option: $name"
        incr problems
    }
}
if {$problems} {
    utl::error FLW 60 "check_setup found $problems problems"
}
puts "place: every endpoint is constrained"
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(BUILD_DIR)/reports/3_place_$net.rpt
}

# Figures of the placed level
set report $::env(BUILD_DIR)/reports/3_place.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -scenes slow -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
report_design_area
report_design_area >> $report

set counts [dict create R 0 L 0 SL 0 other 0]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
}
set vt_line [format "place: %d cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * [dict get $counts R] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}] \
    [expr {100.0 * [dict get $counts SL] / $cells}]]
puts $vt_line
set file [open $report a]
puts $file $vt_line
close $file

save_stage 3_place
