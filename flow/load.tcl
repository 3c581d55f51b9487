# Libraries, design and constraints

set level $::env(DESIGN_NAME)
set build $::env(BUILD_DIR)

# Read the corners, standard cells first so that the session runs in ps
# and fF. A session may hold one corner only (CORNERS=fast), as the
# partition views need.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Timing views of the routed partitions, at the top only, each read into
# the corner that its name ends with
if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
        if {![regexp {_([a-z]+)\.lib$} $lib -> corner]} {
            utl::error FLW 3 "no corner in the name of $lib"
        }
        if {$corner in $::env(CORNERS)} {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_physical_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    if {[info exists ::env(BLOCK_LEFS)]} {
        foreach lef $::env(BLOCK_LEFS) {
            read_lef $lef
        }
    }
}

# Read an SDC and fail on any warning, so that a name matching nothing
# stops the flow instead of leaving a path untimed
proc read_constraints {file} {
    puts "reading $file"
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "constraints $file: $message"
    }
    foreach line [split $text "\n"] {
        if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
            utl::error FLW 2 "constraints $file: $line"
        }
    }
}

# Read a stage's database and constraints. Once the clock tree is built,
# the constraints are read after the parasitics are estimated, because the
# port budgets count from the registers' mean clock arrival then.
proc load_stage {odb {parasitics ""}} {
    read_db $odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    if {$parasitics ne ""} {
        set ::clock_tree_built 1
        set_wire_rc -clock -layer M5
        estimate_parasitics -$parasitics
    }
    read_constraints $::env(SDC_FILE)
}

proc save_stage {name} {
    set file $::env(BUILD_DIR)/$name.odb
    write_db $file.tmp
    file rename -force $file.tmp $file
    puts "wrote $file"
}

# Print the slow-corner setup figures with a label
proc report_setup {label} {
    set slow [sta::find_scene slow]
    set worst [sta::worst_slack_scene $slow max]
    set total [sta::total_negative_slack_scene_cmd $slow max]
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps (slow corner)" \
        $label [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

# Print setup and hold figures at every corner with a label
proc report_figures {label} {
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            puts [format "%s: %s %s WNS %.1f ps, TNS %.1f ps" $label $corner $check $worst $total]
        }
    }
}

# Print each clock's insertion delay to the registers and its spread at every corner
proc report_clock_tree {label} {
    foreach clock [sta::all_clocks] {
        lassign [::clock_arrival::measure [sta::get_name $clock]] name pins means
        dict for {corner mean} $means {
            set times {}
            dict for {pin corners} $pins {
                if {[dict exists $corners $corner]} {
                    lappend times [dict get $corners $corner]
                }
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts [format "%s: %s at %s, insertion mean %.1f ps, %.1f to %.1f ps, skew %.1f ps over %d registers" \
                $label $name $corner [sta::time_sta_ui $mean] [sta::time_sta_ui $low] [sta::time_sta_ui $high] \
                [sta::time_sta_ui [expr {$high - $low}]] [llength $times]]
        }
    }
}

# Print the cell count without fill, decap and taps, the utilization and
# the threshold-voltage mix
proc report_level_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create R 0 L 0 SL 0 other 0]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller] ||
            [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
        } else {
            dict incr counts other
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts [format "figures: %d cells, %.0f um2 of cells, %.0f um2 of macros, utilization %.1f%%" \
        $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts [format "figures: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" [expr {100.0 * [dict get $counts R] / $cells}] \
        [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts SL] / $cells}]]
}

# Print the clock arrival inside each hardened partition, from the arrival
# at its clock pin and the insertion delay that its timing view states
proc report_block_clocks {label} {
    if {![info exists ::env(BLOCK_LIBS)]} {
        return
    }
    set insertion [dict create]
    foreach lib $::env(BLOCK_LIBS) {
        regexp {/([^/]+)_([a-z]+)\.lib$} $lib -> cell corner
        set file [open $lib]
        set text [read $file]
        close $file
        foreach side {min max} {
            set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
            if {[regexp $pattern $text -> value]} {
                dict set insertion $cell $corner $side $value
            }
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set cell [[$inst getMaster] getName]
        if {![dict exists $insertion $cell]} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/clk_core"]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        dict for {corner sides} [dict get $insertion $cell] {
            if {![dict exists $arrival clk_core $corner]} {
                continue
            }
            set at_pin [sta::time_sta_ui [dict get $arrival clk_core $corner]]
            set inside [expr {$at_pin + ([dict get $sides min] + [dict get $sides max]) / 2.0}]
            puts [format "%s: %s at %s, clock pin %.1f ps, registers %.1f ps" $label [$inst getName] $corner $at_pin $inside]
        }
    }
}
