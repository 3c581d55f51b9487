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

proc fail {message} {
    puts "LATENCY FAIL: $message"
    exit 1
}

# Run a tool, echo its lines as they come and fail on a bad exit
proc run_tool {label timeout command} {
    puts "latency: $label"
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
set case workload
set limit 16
set patterns {}
set netlists {}
set read_enable dut.u_engine0.u_row_real.read_enable
set read_address dut.u_engine0.u_row_real.read_address
set read_tag dut.u_engine0.rd_last_q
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
        --case {set case $value}
        --limit {set limit $value}
        --files {lappend patterns $value}
        --netlist {lappend netlists $value}
        --read-enable {set read_enable $value}
        --read-address {set read_address $value}
        --read-tag {set read_tag $value}
        --timeout {set timeout $value}
        default {
            puts $usage
            fail "unknown option $option"
        }
    }
}
if {![string is integer -strict $limit] || $limit < 1} {
    fail "--limit takes a positive number of cycles, not '$limit'"
}
if {![string is integer -strict $timeout] || $timeout < 1} {
    fail "--timeout takes a positive number of seconds, not '$timeout'"
}

# Check the tools
foreach tool {iverilog vvp timeout stdbuf} {
    if {[auto_execok $tool] eq ""} {
        fail "$tool is not on PATH"
    }
}
catch {exec iverilog -V} version
puts "latency: [lindex [split $version \n] 0]"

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
set work build/checks/latency
file mkdir $work
if {[llength $netlists] > 0} {
    set modules [merge_netlists $netlists $work/netlist.v]
    puts "latency: [llength $netlists] netlists merged into $work/netlist.v, $modules modules"
    lappend files $work/netlist.v {*}[kit_cell_models $work]
}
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
