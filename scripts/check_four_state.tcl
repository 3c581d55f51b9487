#!/usr/bin/env tclsh
# Four-state reset check

set usage {usage: tclsh scripts/check_four_state.tcl [options]
  --files PATTERN      design file or glob, repeatable (default rtl/*.v and models/*.v
                       when no netlist is given)
  --netlist FILE       gate-level netlist, repeatable, simulated with the kit's
                       cell models (give the macro models with --files)
  --reset-cycles N     clk_cfg cycles with both resets low (default 4)
  --cycles N           clk_core cycles checked after the release (default 400)
  --timeout SECONDS    time allowed to each tool run (default 900)
  --help               print this text}

proc fail {message} {
    puts "FOUR-STATE FAIL: $message"
    exit 1
}

# Run a tool, echo its lines as they come and fail on a bad exit
proc run_tool {label timeout command} {
    puts "four_state: $label"
    if {[catch {open |[list timeout $timeout {*}$command 2>@1] r} channel]} {
        fail "$label did not start: $channel"
    }
    set lines {}
    while {[gets $channel line] >= 0} {
        puts "  $line"
        lappend lines $line
    }
    if {[catch {close $channel} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 124} {
            fail "$label timed out after $timeout s"
        }
        if {[lindex $code 0] eq "CHILDSTATUS"} {
            fail "$label exited with status [lindex $code 2]"
        }
        fail "$label failed: $message"
    }
    return $lines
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

# Work from the repository root
cd [file dirname [file dirname [file normalize [info script]]]]

# Read the options
set patterns {}
set netlists {}
set reset_cycles 4
set cycles 400
set timeout 900
for {set i 0} {$i < [llength $argv]} {incr i} {
    set option [lindex $argv $i]
    switch -- $option {
        --help {
            puts $usage
            exit 0
        }
    }
    if {$i + 1 >= [llength $argv]} {
        puts $usage
        fail "option $option needs a value or is unknown"
    }
    set value [lindex $argv [incr i]]
    switch -- $option {
        --files {lappend patterns $value}
        --netlist {lappend netlists $value}
        --reset-cycles {set reset_cycles $value}
        --cycles {set cycles $value}
        --timeout {set timeout $value}
        default {
            puts $usage
            fail "unknown option $option"
        }
    }
}
foreach {name value} [list --reset-cycles $reset_cycles --cycles $cycles --timeout $timeout] {
    if {![string is integer -strict $value] || $value < 1} {
        fail "$name takes a positive number, not '$value'"
    }
}

# Check the tools
foreach tool {iverilog vvp timeout stdbuf} {
    if {[auto_execok $tool] eq ""} {
        fail "$tool is not on PATH"
    }
}
catch {exec iverilog -V} version
puts "four_state: [lindex [split $version \n] 0]"

# Collect the design files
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
set work build/checks/four_state
file mkdir $work
if {[llength $netlists] > 0} {
    set modules [merge_netlists $netlists $work/netlist.v]
    puts "four_state: [llength $netlists] netlists merged into $work/netlist.v, $modules modules"
    lappend files $work/netlist.v {*}[kit_cell_models $work]
}
set bench tests/four_state/four_state_tb.sv
if {![file readable $bench]} {
    fail "cannot read $bench"
}
puts "four_state: [llength $files] design files, resets low for $reset_cycles clk_cfg cycles, $cycles clk_core cycles checked"

# Build the bench
set image $work/four_state_tb.vvp
file delete -force $image
run_tool "compiling with Icarus" $timeout [list iverilog -g2012 -o $image -s four_state_tb \
    -Pfour_state_tb.RESET_CYCLES=$reset_cycles -Pfour_state_tb.RUN_CYCLES=$cycles {*}$files $bench]
if {![file exists $image]} {
    fail "iverilog wrote no $image"
}

# Run it with its output line-buffered, so progress shows while it runs
set lines [run_tool "simulating" $timeout [list stdbuf -oL vvp -n $image]]

# Read every line back
set verdict ""
set problems 0
set status ""
set core_samples 0
set cfg_samples 0
set unknown 0
set unheld 0
foreach line $lines {
    if {$verdict ne ""} {
        fail "line after the verdict: $line"
    }
    if {[regexp {^(UNKNOWN|NOT HELD|ERROR) } $line]} {
        incr problems
    } elseif {[regexp {^four_state_tb: STATUS reads ([0-9a-fA-FxXzZ]+) } $line -> value]} {
        if {$status ne ""} {
            fail "more than one STATUS read"
        }
        set status $value
    } elseif {[regexp {^four_state_tb: checked (\d+) clk_core and (\d+) clk_cfg samples, (\d+) unknown, (\d+) not held in reset$} \
            $line -> core_samples cfg_samples unknown unheld]} {
    } elseif {[regexp {^four_state_tb: } $line]} {
    } elseif {$line eq "BENCH PASS" || $line eq "BENCH FAIL"} {
        set verdict $line
    } else {
        fail "unexpected line from the simulation: $line"
    }
}

# Judge the run
if {$verdict eq ""} {
    fail "the simulation ended without a verdict"
}
if {$unknown > 0 || $unheld > 0} {
    fail "$unknown samples with an unknown output and $unheld with an output not held low in reset"
}
if {$problems > 0 || $verdict ne "BENCH PASS"} {
    fail "the testbench reported $problems problems"
}
if {$status eq "" || [regexp {[xXzZ]} $status]} {
    fail "no known STATUS value was read"
}
if {$core_samples < $cycles || $cfg_samples == 0} {
    fail "only $core_samples clk_core and $cfg_samples clk_cfg samples were checked"
}
puts "four_state: $core_samples clk_core and $cfg_samples clk_cfg samples known, STATUS read $status"
puts "FOUR-STATE PASS"
