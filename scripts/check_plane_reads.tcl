#!/usr/bin/env tclsh
# Plane read order check

set usage {usage: tclsh scripts/check_plane_reads.tcl [options]
  --rtl DIR            RTL folder (default rtl)
  --work DIR           build folder (default build/plane_check)
  --case NAME          bench case in tests/cases, repeatable (default every case)
  --jobs N             compile jobs (default 4)
  --timeout SECONDS    time allowed to each tool run (default 900)
  --help               print this text}

# Common procedures, with this check's prefixes
set fail_prefix "PLANE READS FAIL:"
set progress_prefix "plane reads:"
source [file join [file dirname [info script]] check_common.tcl]

cd [file dirname [file dirname [file normalize [info script]]]]

set rtl rtl
set work build/plane_check
set cases {}
set jobs 4
set timeout 900
for {set index 0} {$index < [llength $argv]} {incr index} {
    set option [lindex $argv $index]
    if {$option eq "--help"} {
        puts $usage
        exit 0
    }
    if {$option ni {--rtl --work --case --jobs --timeout} || $index + 1 >= [llength $argv]} {
        puts $usage
        fail "bad option $option"
    }
    set value [lindex $argv [incr index]]
    switch -- $option {
        --rtl { set rtl $value }
        --work { set work $value }
        --case { lappend cases $value }
        --jobs { set jobs $value }
        --timeout { set timeout $value }
    }
}

# Every case that the bench has files for
if {![llength $cases]} {
    foreach path [lsort [glob -nocomplain tests/cases/*.jobs.hex]] {
        lappend cases [file tail [string range $path 0 end-9]]
    }
}
if {![llength $cases]} {
    fail "no bench case in tests/cases"
}
set sources [lsort [glob -nocomplain -- $rtl/*.v]]
if {![llength $sources]} {
    fail "no RTL in $rtl"
}

# Build the bench with the read order checker bound to every register file
file delete -force $work
file mkdir $work
run_tool "building the bench with the checker" $timeout [list verilator --binary --timing -Wno-fatal -j $jobs \
    --top-module zgemm_tile_tb --Mdir $work {*}[lsort [glob models/*.v]] {*}$sources \
    tb/zgemm_tile_tb.sv tb/plane_read_check.sv]

# Run every case with the check armed, and require its summary line
set failed {}
foreach case $cases {
    set lines [run_tool "case $case" $timeout [list $work/Vzgemm_tile_tb +test=$case +plane_check]]
    set passed [expr {[lsearch -regexp $lines {BENCH PASS}] >= 0}]
    set checked [expr {[lsearch -regexp $lines {^plane reads: [1-9][0-9]* checked}] >= 0}]
    if {!$passed || !$checked} {
        lappend failed $case
    }
}
if {[llength $failed]} {
    fail "cases failed or did not check plane reads: [join $failed {, }]"
}
puts "plane reads: [llength $cases] cases, no read ahead of its write"
puts "PLANE READS PASS"
