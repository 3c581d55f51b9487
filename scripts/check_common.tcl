# Common procedures of the checks

# The sourcing script names its own prefixes first
foreach name {fail_prefix progress_prefix} {
    if {![info exists ::$name]} {
        error "set $name before sourcing [info script]"
    }
}

proc fail {message} {
    puts "$::fail_prefix $message"
    exit 1
}

# Read the options one at a time. Each option takes a value, which the
# caller's matching body reads as $value. --help prints the usage and stops.
proc read_options {usage arguments cases} {
    upvar 1 option option value value
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set option [lindex $arguments $i]
        if {$option eq "--help"} {
            puts $usage
            exit 0
        }
        if {$i + 1 >= [llength $arguments]} {
            puts $usage
            fail "option $option needs a value or is unknown"
        }
        set value [lindex $arguments [incr i]]
        if {$option ni [dict keys $cases]} {
            puts $usage
            fail "unknown option $option"
        }
        uplevel 1 [list switch -- $option $cases]
    }
}

proc require_positive {name value {unit ""}} {
    if {![string is integer -strict $value] || $value < 1} {
        fail "$name takes a positive number[expr {$unit eq "" ? "" : " of $unit"}], not '$value'"
    }
}

proc require_tools {tools} {
    foreach tool $tools {
        if {[auto_execok $tool] eq ""} {
            fail "$tool is not on PATH"
        }
    }
}

# Run a tool under timeout and return its lines. A time-out, a crash or a bad
# exit raises an error. Lines that match -quiet are kept but not echoed. With
# -tail N nothing is echoed while the tool runs, and its last N lines are
# echoed when it fails.
proc tool_lines {label timeout command args} {
    set settings [dict merge {-quiet "" -tail 0} $args]
    set quiet [dict get $settings -quiet]
    set tail [dict get $settings -tail]
    puts "$::progress_prefix $label"
    if {[catch {open |[list timeout $timeout {*}$command 2>@1] r} channel]} {
        error "$label did not start: $channel"
    }
    set lines {}
    while {[gets $channel line] >= 0} {
        if {!$tail && ($quiet eq "" || ![regexp $quiet $line])} {
            puts "  $line"
        }
        lappend lines $line
    }
    if {[catch {close $channel} message options]} {
        if {$tail} {
            foreach line [lrange $lines end-[expr {$tail - 1}] end] {
                puts "  $line"
            }
        }
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 124} {
            error "$label timed out after $timeout s"
        }
        if {[lindex $code 0] eq "CHILDSTATUS"} {
            error "$label exited with status [lindex $code 2]"
        }
        error "$label failed: $message"
    }
    return $lines
}

# Run a tool as tool_lines does, and fail the check where it raises an error
proc run_tool {label timeout command args} {
    if {[catch {tool_lines $label $timeout $command {*}$args} lines]} {
        fail $lines
    }
    return $lines
}

# Design files from globs, by default the RTL and the macro models. Given
# netlists are merged and simulated with the kit's cell models.
proc design_files {patterns netlists work} {
    if {[llength $patterns] == 0 && [llength $netlists] == 0} {
        set patterns {rtl/*.v models/*.v}
    }
    set files {}
    foreach pattern $patterns {
        set matched [lsort [glob -nocomplain -- $pattern]]
        if {[llength $matched] == 0} {
            fail "no file matches $pattern"
        }
        lappend files {*}$matched
    }
    file mkdir $work
    if {[llength $netlists] > 0} {
        set modules [merge_netlists $netlists $work/netlist.v]
        puts "$::progress_prefix [llength $netlists] netlists merged into $work/netlist.v, $modules modules"
        lappend files $work/netlist.v {*}[kit_cell_models $work]
    }
    return $files
}

# Merge netlists into one file. Each netlist of the hierarchy carries its own
# copy of the common wrappers (clock_gate, sram_64x256), so a module is written
# once and every further copy must match the first.
proc merge_netlists {netlists merged} {
    set seen [dict create]
    set out [open $merged w]
    foreach path $netlists {
        if {[catch {open $path r} channel]} {
            fail "cannot read $path"
        }
        set pending {}
        set name ""
        while {[gets $channel line] >= 0} {
            if {$name eq ""} {
                if {[regexp {^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)} $line -> name]} {
                    set body [list $line]
                } else {
                    lappend pending $line
                }
                continue
            }
            lappend body $line
            if {[regexp {^\s*endmodule\M} $line]} {
                set text [join $body \n]
                if {![dict exists $seen $name]} {
                    dict set seen $name $text
                    puts $out [join $pending \n]
                    puts $out $text
                } elseif {[dict get $seen $name] ne $text} {
                    close $out
                    fail "module $name of $path differs from its copy in an earlier netlist"
                }
                set pending {}
                set name ""
            }
        }
        close $channel
        if {$name ne ""} {
            close $out
            fail "$path ends inside module $name"
        }
        puts $out [join $pending \n]
    }
    close $out
    return [dict size $seen]
}

# Give the LVT and SLVT cells the RVT models under their own names, because
# the kit has Verilog for RVT cells alone and the flavors differ only in speed
proc kit_cell_models {work} {
    global env
    if {![info exists env(FLOW_HOME)]} {
        fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
    }
    set directory $env(FLOW_HOME)/platforms/asap7/verilog/stdcell
    set models [lsort [glob -nocomplain -- $directory/asap7sc7p5t_*_RVT_*.v]]
    if {[llength $models] == 0} {
        fail "no RVT cell models under $directory"
    }
    set files $models
    foreach flavor {L SL} {
        set path $work/cells_$flavor.v
        set out [open $path w]
        foreach model $models {
            set channel [open $model r]
            set primitive 0
            while {[gets $channel line] >= 0} {
                if {[regexp {^\s*primitive\M} $line]} {
                    set primitive 1
                }
                if {!$primitive} {
                    puts $out [regsub -all {_ASAP7_75t_R\M} $line _ASAP7_75t_$flavor]
                }
                if {[regexp {^\s*endprimitive\M} $line]} {
                    set primitive 0
                }
            }
            close $channel
        }
        close $out
        lappend files $path
    }
    return $files
}
