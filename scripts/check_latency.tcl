#!/usr/bin/env tclsh
# Element latency check

set usage {usage: tclsh scripts/check_latency.tcl [options]
  --case NAME          bench case in tests/cases, or the path prefix of case
                       files elsewhere (default workload)
  --limit N            largest element latency in cycles that passes (default 16)
  --files PATTERN      design file or glob, repeatable (default rtl/*.v and models/*.v
                       when no netlist is given)
  --netlist FILE       gate-level netlist, repeatable, simulated with the kit's
                       cell models (give the macro models with --files)
  --read-enable PATH   read enable of engine 0's row real file
                       (default dut.u_engine0.u_row_real.read_enable)
  --read-address PATH  read address of that file
                       (default dut.u_engine0.u_row_real.read_address)
  --read-tag PATH      last pair tag at that read, or none where a netlist lost it
                       (default dut.u_engine0.rd_last_q)
  --timeout SECONDS    time allowed to each tool run (default 900)
  --help               print this text}

# Common procedures, with this check's prefixes
set fail_prefix "LATENCY FAIL:"
set progress_prefix latency:
source [file join [file dirname [info script]] check_common.tcl]

# Count the words of a hex file as $readmemh reads them
proc hex_words {path} {
    if {[catch {open $path r} channel]} {
        fail "cannot read $path"
    }
    set words {}
    while {[gets $channel line] >= 0} {
        regsub {//.*$} $line {} line
        foreach word $line {
            if {![regexp {^[0-9a-fA-F_]+$} $word]} {
                close $channel
                fail "$path holds '$word', which is not a hex word"
            }
            lappend words $word
        }
    }
    close $channel
    return $words
}

# Work from the repository root
cd [file dirname [file dirname [file normalize [info script]]]]

# Read the options
set case workload
set limit 16
set patterns {}
set netlists {}
set read_enable dut.u_engine0.u_row_real.read_enable
set read_address dut.u_engine0.u_row_real.read_address
set read_tag dut.u_engine0.rd_last_q
set timeout 900
read_options $usage $argv {
    --case {set case $value}
    --limit {set limit $value}
    --files {lappend patterns $value}
    --netlist {lappend netlists $value}
    --read-enable {set read_enable $value}
    --read-address {set read_address $value}
    --read-tag {set read_tag $value}
    --timeout {set timeout $value}
}
require_positive --limit $limit cycles
require_positive --timeout $timeout seconds

# Check the tools
require_tools {iverilog vvp timeout stdbuf}
catch {exec iverilog -V} version
puts "latency: [lindex [split $version \n] 0]"

# Collect the design files
set work build/checks/latency
set files [design_files $patterns $netlists $work]
set bench tests/latency/latency_tb.sv
if {![file readable $bench]} {
    fail "cannot read $bench"
}
puts "latency: [llength $files] design files, case $case, limit $limit cycles"

# Size the bench's arrays from the case files
if {[string first / $case] >= 0} {
    set prefix $case
} else {
    set prefix tests/cases/$case
}
set job_words [hex_words $prefix.jobs.hex]
set beat_count [llength [hex_words $prefix.beats.hex]]
set result_count [llength [hex_words $prefix.results.hex]]
set job_count [expr {"0x[lindex $job_words 0]" + 0}]
if {[llength $job_words] != 1 + 4 * $job_count} {
    fail "$prefix.jobs.hex lists $job_count jobs in [llength $job_words] words"
}
if {$result_count == 0} {
    fail "case $case has no result to measure"
}
puts "latency: $job_count jobs, $beat_count beats, $result_count results"

# Build the bench
set image $work/latency_tb.vvp
file delete -force $image
set compile [list iverilog -g2012 -o $image -s latency_tb \
    -Platency_tb.JOB_WORDS=[llength $job_words] \
    -Platency_tb.BEAT_WORDS=$beat_count \
    -Platency_tb.RESULT_WORDS=$result_count \
    -DREAD_ENABLE=$read_enable -DREAD_ADDRESS=$read_address]
if {$read_tag eq "none"} {
    lappend compile -DNO_READ_TAG
} else {
    lappend compile -DREAD_TAG=$read_tag
}
run_tool "compiling with Icarus" $timeout [list {*}$compile {*}$files $bench]
if {![file exists $image]} {
    fail "iverilog wrote no $image"
}

# Run it with its output line-buffered, so progress shows while it runs
set lines [run_tool "simulating case $case" $timeout [list stdbuf -oL vvp -n $image +case=$prefix]]

# Read every line back
set latencies {}
set worst_element ""
set maximum -1
set verdict ""
set errors 0
foreach line $lines {
    if {$verdict ne ""} {
        fail "line after the verdict: $line"
    }
    if {[regexp {^element (\d+\.\d+): last pair read in cycle (\d+), result valid in cycle (\d+), latency (-?\d+)$} \
            $line -> element read result latency]} {
        if {$result - $read != $latency || $latency < 1} {
            fail "element $element: latency $latency does not follow from cycles $read and $result"
        }
        lappend latencies $latency
        if {$latency > $maximum} {
            set maximum $latency
            set worst_element $element
        }
    } elseif {[regexp {^ERROR } $line]} {
        incr errors
    } elseif {[regexp {^latency_tb: } $line]} {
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
if {$verdict ne "BENCH PASS" || $errors > 0} {
    fail "the testbench reported $errors errors"
}
if {[llength $latencies] == 0} {
    fail "no element was measured"
}
if {[llength $latencies] != $result_count} {
    fail "[llength $latencies] elements measured, the case has $result_count"
}
puts "latency: [llength $latencies] elements, maximum $maximum cycles (element $worst_element), limit $limit"
if {$maximum > $limit} {
    fail "element $worst_element takes $maximum cycles, over the limit of $limit"
}
puts "LATENCY PASS"
