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

# Common procedures, with this check's prefixes
set fail_prefix "FOUR-STATE FAIL:"
set progress_prefix four_state:
source [file join [file dirname [info script]] check_common.tcl]

# Work from the repository root
cd [file dirname [file dirname [file normalize [info script]]]]

# Read the options
set patterns {}
set netlists {}
set reset_cycles 4
set cycles 400
set timeout 900
read_options $usage $argv {
    --files {lappend patterns $value}
    --netlist {lappend netlists $value}
    --reset-cycles {set reset_cycles $value}
    --cycles {set cycles $value}
    --timeout {set timeout $value}
}
require_positive --reset-cycles $reset_cycles
require_positive --cycles $cycles
require_positive --timeout $timeout

# Check the tools
require_tools {iverilog vvp timeout stdbuf}
catch {exec iverilog -V} version
puts "four_state: [lindex [split $version \n] 0]"

# Collect the design files
set work build/checks/four_state
set files [design_files $patterns $netlists $work]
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
