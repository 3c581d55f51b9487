#!/usr/bin/env tclsh
# Flat timing across the levels

set usage {usage: tclsh scripts/check_flat_timing.tcl [options]
  --views KIND         final (each level's sign-off netlist and SPEF, default) or
                       placed (netlists written from 3_place.odb, no parasitics)
  --mode NAME          mode of the top's constraints, repeatable (default func, shift)
  --corner NAME        corner, repeatable (default SS and FF)
  --signoff DIR        sign-off runs, one folder a level (default build/signoff)
  --flow DIR           flow outputs, one folder a level (default build/flow)
  --jobs N             sta sessions at a time, at most 4 (default 2)
  --timeout SECONDS    time allowed to each tool run (default 1800)
  --help               print this text}

set top zgemm_tile
set partitions {
    u_engine0 zgemm_engine
    u_engine1 zgemm_engine
    u_engine2 zgemm_engine
    u_engine3 zgemm_engine
    u_combiner zgemm_combiner
}

# One mode at one corner, in an sta session that the check starts. Each
# session loads a single corner, because several corners in one session mix
# their clock views.
if {[info exists ::env(FLAT_SESSION)]} {
    set work $::env(FLAT_SESSION)

    proc problem {text} {
        puts "PROBLEM $text"
    }

    # Print tool messages, and report each warning or error among them
    proc screen {step text {allowed {}}} {
        set seen [dict create]
        foreach line [split [string trimright $text] \n] {
            if {[dict exists $seen $line]} {
                continue
            }
            dict set seen $line 1
            if {[regexp {^(PATH|FIGURE|PROBLEM|NOTE|flat_timing:) } $line]} {
                puts $line
                continue
            }
            if {[regexp {^(Warning|Error)} $line]} {
                set known 0
                foreach pattern $allowed {
                    if {[regexp $pattern $line]} {
                        set known 1
                    }
                }
                if {!$known} {
                    problem "$step: $line"
                    continue
                }
            }
            if {$line ne ""} {
                puts "  $line"
            }
        }
    }

    # Kit Liberty warnings about output timing groups are expected
    suppress_msg 1212

    # Libraries of the corner
    puts "flat_timing: reading [llength $::env(FLAT_LIBS)] Liberty files"
    sta::redirect_string_begin
    foreach lib $::env(FLAT_LIBS) {
        if {[catch {read_liberty $lib} message]} {
            puts "Error: $message"
        }
    }
    screen liberty [sta::redirect_string_end]

    # Netlists of every level, linked at the top. Physical cells have no
    # Liberty and become empty black boxes.
    puts "flat_timing: reading [llength $::env(FLAT_NETLISTS)] netlists"
    sta::redirect_string_begin
    foreach netlist $::env(FLAT_NETLISTS) {
        if {[catch {read_verilog $netlist} message]} {
            puts "Error: $message"
        }
    }
    if {[catch {link_design $::env(FLAT_TOP)} message]} {
        puts "Error: $message"
    }
    screen link [sta::redirect_string_end] {{module (TAPCELL|FILLER|DECAP)\w* not found}}
    puts "flat_timing: [llength [get_cells -hierarchical *]] instances linked"

    # Parasitics of the top and of each partition copy. Sign-off writes
    # them with '|' as the divider, so that the slashes of a flat layout's
    # names stay part of the names. The reader maps the file's divider onto
    # the session's own '/', which must stay as it is: with the file's
    # divider set in the session, 133,248 names of the engine's SPEF were
    # not found.
    if {[llength $::env(FLAT_SPEFS)]} {
        foreach {instance spef} $::env(FLAT_SPEFS) {
            puts "flat_timing: reading $spef[expr {$instance eq {} ? {} : " for $instance"}]"
            sta::redirect_string_begin
            if {$instance eq ""} {
                set failed [catch {read_spef $spef} message]
            } else {
                set failed [catch {read_spef -path $instance $spef} message]
            }
            if {$failed} {
                puts "Error: $message"
            }

            # Pass over ports of a partition copy that the top leaves open
            # (term_valid, term_first and term_last of engines 1 to 3)
            set text {}
            set open_ports 0
            foreach line [split [sta::redirect_string_end] \n] {
                if {[regexp {^Warning 1655: .* (\S+) not connected to net (\S+)\.$} $line -> port net]} {
                    set pin [get_pins -quiet $net]
                    if {[llength $pin] == 1 && [$pin net] in {NULL {}}} {
                        incr open_ports
                        continue
                    }
                }
                lappend text $line
            }
            if {$open_ports} {
                puts "flat_timing: $open_ports ports left open at the top have no parasitics there"
            }
            screen spef [join $text \n]
        }
    } else {
        puts "NOTE parasitics are not read: nets have no wire load and no wire delay"
    }

    # Constraints of the mode. The final views have their clock trees.
    if {$::env(FLAT_PROPAGATED)} {
        set ::clock_tree_built 1
    }
    puts "flat_timing: reading $::env(FLAT_SDC)"
    sta::redirect_string_begin
    if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
        puts "Error: $message"
    }
    screen sdc [sta::redirect_string_end]

    # Annotation of every loaded net. A driver whose net has no load, such
    # as an unused input or macro output bit, has no parasitics to annotate.
    if {[llength $::env(FLAT_SPEFS)]} {
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set text [sta::redirect_string_end]
        set counts 0
        set loaded {}
        set unloaded 0
        set partial ""
        set section ""
        foreach line [split $text \n] {
            if {[regexp {^Found (\d+) unannotated drivers} $line]} {
                incr counts
                set section full
            } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
                incr counts
                set section partial
            } elseif {[regexp {^ (\S.*)$} $line -> name] && $section eq "full"} {
                set pins [get_pins -quiet $name]
                if {![llength $pins]} {
                    set pins [lmap port [get_ports -quiet $name] {sta::get_port_pin $port}]
                }
                if {![llength $pins]} {
                    problem "annotation: driver $name not found"
                    continue
                }
                set loads 0
                foreach vertex [[lindex $pins 0] vertices] {
                    set edges [$vertex out_edge_iterator]
                    while {[$edges has_next]} {
                        if {[[$edges next] role] eq "wire"} {
                            incr loads
                        }
                    }
                    $edges finish
                }
                if {$loads} {
                    lappend loaded $name
                } else {
                    incr unloaded
                }
            }
        }
        if {$counts != 2} {
            problem "annotation: no driver count in the report"
        }
        puts "flat_timing: $unloaded unannotated drivers without a load left out"
        puts "FIGURE unannotated [llength $loaded]"
        puts "FIGURE partially_unannotated $partial"
        set out [open $work/unannotated.rpt w]
        puts $out $text
        close $out
    }

    # Worst path of each kind through a set of pins, or over the whole design
    proc worst {label side pins} {
        set arguments [list -path_delay $side -group_path_count 1 -sort_by_slack]
        if {[llength $pins]} {
            lappend arguments -through $pins
        }
        set ends [find_timing_paths {*}$arguments]
        set best {}
        foreach end $ends {
            if {$best eq "" || [$end slack] < [$best slack]} {
                set best $end
            }
        }
        set kind [expr {$side eq "max" ? "setup" : "hold"}]
        if {$best eq ""} {
            puts "PATH $label $kind none"
            return
        }
        puts [format "PATH %s %s %.1f %s %s" $label $kind [expr {[$best slack] * 1e12}] \
            [get_full_name [get_property $best startpoint]] [get_full_name [get_property $best endpoint]]]
    }

    # Report the worst setup and hold paths over the design and through
    # the partition boundaries. The asynchronous clocks share no period,
    # which OpenSTA notes once their bounded paths are searched.
    sta::redirect_string_begin
    foreach side {max min} {
        worst all $side {}
    }
    set groups {}
    foreach {instance level} $::env(FLAT_PARTITIONS) {
        set inputs {}
        foreach pin [get_pins -quiet -filter "direction == input" $instance/*] {
            if {![string match clk* [get_name $pin]]} {
                lappend inputs $pin
            }
        }
        set outputs [get_pins -quiet -filter "direction == output" $instance/*]
        if {![llength $inputs] || ![llength $outputs]} {
            problem "boundary: $instance has no pins"
            continue
        }
        lappend groups into_$instance $inputs out_of_$instance $outputs
    }
    foreach engine {0 1 2 3} {
        set pins [get_pins -quiet u_combiner/e${engine}_term_*]
        if {![llength $pins]} {
            problem "boundary: u_combiner has no e${engine}_term pins"
            continue
        }
        lappend groups u_engine${engine}_to_u_combiner $pins
    }
    foreach {label pins} $groups {
        foreach side {max min} {
            worst $label $side $pins
        }
    }
    screen timing [sta::redirect_string_end] {{^Warning 1010: No common period was found between clocks clk_core and clk_cfg}}

    # Write the full paths
    sta::redirect_file_begin $work/paths.rpt
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_checks -path_delay max -through [get_pins u_combiner/e*_term_*] -format full_clock_expanded -digits 1
    report_checks -path_delay min -through [get_pins u_combiner/e*_term_*] -format full_clock_expanded -digits 1
    sta::redirect_file_end
    puts "flat_timing: paths written to $work/paths.rpt"
    puts "SESSION DONE"
    exit 0
}

# Netlist of a database, in an openroad session that the check starts
if {[info exists ::env(FLAT_DATABASE)]} {
    read_db $::env(FLAT_DATABASE)
    write_verilog $::env(FLAT_NETLIST)
    exit 0
}

# Common procedures, with this check's prefixes
set fail_prefix "FLAT-TIMING FAIL:"
set progress_prefix flat_timing:
source [file join [file dirname [info script]] check_common.tcl]

# Kit Liberty of a corner. The clock gate's falling arcs carry a condition
# that OpenSTA applies to the default arc too, so a gate held open by
# scan_en would pass no rising edge. The check reads copies without it.
proc corner_libraries {corner work} {
    global env
    if {![info exists env(FLOW_HOME)]} {
        fail "FLOW_HOME is not set, so the kit's Liberty cannot be found"
    }
    set directory $env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set libs {}
    foreach flavor {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob -nocomplain $directory/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]]
            if {[llength $found] == 0} {
                fail "no $group $flavor Liberty for corner $corner under $directory"
            }
            set lib [lindex $found 0]
            if {$group eq "SEQ"} {
                set channel [open $lib r]
                set text [read $channel]
                close $channel
                set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
                if {$count == 0} {
                    fail "$lib has no clock gate arc to mend"
                }
                set lib $work/[file tail $lib]
                set channel [open $lib w]
                puts -nonewline $channel $text
                close $channel
            }
            lappend libs $lib
        }
    }
    foreach macro {fakeram7_64x256 fakeregfile_128x64} {
        if {![file exists $directory/$macro.lib]} {
            fail "no Liberty for $macro under $directory"
        }
        lappend libs $directory/$macro.lib
    }
    return $libs
}

# Work from the repository root
set script [file normalize [info script]]
cd [file dirname [file dirname $script]]

# Read the options
set views final
set modes {}
set corners {}
set signoff build/signoff
set flow build/flow
set jobs 2
set timeout 1800
read_options $usage $argv {
    --views {set views $value}
    --mode {lappend modes $value}
    --corner {lappend corners $value}
    --signoff {set signoff $value}
    --flow {set flow $value}
    --jobs {set jobs $value}
    --timeout {set timeout $value}
}
if {$views ni {final placed}} {
    fail "--views takes final or placed, not '$views'"
}
require_positive --jobs $jobs
require_positive --timeout $timeout
if {$jobs > 4} {
    fail "--jobs is at most 4"
}
if {![llength $modes]} {
    set modes {func shift}
}
if {![llength $corners]} {
    set corners {SS FF}
}

# Check the tools
require_tools {sta timeout}
if {$views eq "placed"} {
    require_tools openroad
}
set work build/checks2/flat_timing/$views
file mkdir $work
puts "flat_timing: $views views, modes [join $modes {, }], corners [join $corners {, }]"

# Netlists, the top's first
set levels [list $top {*}[lsort -unique [dict values $partitions]]]
set netlists {}
foreach level $levels {
    if {$views eq "final"} {
        set netlist $signoff/$level/layout/final.v
        if {![file exists $netlist]} {
            fail "$netlist does not exist; run sign-off on $level first"
        }
    } else {
        set odb $flow/$level/3_place.odb
        if {![file exists $odb]} {
            fail "$odb does not exist"
        }
        set netlist $work/$level.v
        file delete -force $netlist
        run_tool "writing $netlist from $odb" $timeout \
            [list env FLAT_DATABASE=$odb FLAT_NETLIST=$netlist openroad -no_init -no_splash -threads 1 -exit $script]
        if {![file exists $netlist]} {
            fail "openroad wrote no $netlist"
        }
    }
    lappend netlists $netlist
}
if {$views eq "placed"} {
    puts "flat_timing: NOTE placed views without parasitics and with ideal clocks, so the slacks are estimates"
}

# Constraints and parasitics of each session
foreach mode $modes {
    if {![file exists constraints/$top.$mode.sdc]} {
        fail "constraints/$top.$mode.sdc does not exist"
    }
}
set sessions {}
foreach corner $corners {
    file mkdir $work/liberty_$corner
    set libs [corner_libraries $corner $work/liberty_$corner]
    set spefs {}
    if {$views eq "final"} {
        set spefs [list {} $signoff/$top/parasitics/$corner.spef]
        foreach {instance level} $partitions {
            lappend spefs $instance $signoff/$level/parasitics/$corner.spef
        }
        foreach {instance spef} $spefs {
            if {![file exists $spef]} {
                fail "$spef does not exist"
            }
        }
    }
    foreach mode $modes {
        set folder $work/${mode}_$corner
        file mkdir $folder
        lappend sessions [list $mode $corner $folder [list \
            FLAT_SESSION=$folder FLAT_TOP=$top FLAT_LIBS=$libs FLAT_NETLISTS=$netlists FLAT_SPEFS=$spefs \
            FLAT_SDC=constraints/$top.$mode.sdc FLAT_PROPAGATED=[expr {$views eq "final"}] \
            FLAT_PARTITIONS=$partitions]]
    }
}

# Run the sessions, a few at a time, each into its own log
set running [dict create]
set pending $sessions
set finished [dict create]
proc session_output {key channel log} {
    global finished
    while {[gets $channel line] >= 0} {
        puts $log $line
    }
    if {![eof $channel]} {
        return
    }
    close $log
    fconfigure $channel -blocking 1
    set status 0
    if {[catch {close $channel} message options]} {
        set code [dict get $options -errorcode]
        set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
    }
    dict set finished $key $status
}
while {[llength $pending] || [dict size $running]} {
    while {[llength $pending] && [dict size $running] < $jobs} {
        set pending [lassign $pending session]
        lassign $session mode corner folder variables
        set key ${mode}_$corner
        puts "flat_timing: starting $mode at $corner, log $folder/sta.log"
        set command [list env {*}$variables timeout $timeout sta -no_init -no_splash -threads 1 -exit $script]
        set log [open $folder/sta.log w]
        set channel [open |[list {*}$command 2>@1] r]
        fconfigure $channel -blocking 0
        fileevent $channel readable [list session_output $key $channel $log]
        dict set running $key $session
    }
    vwait finished
    foreach key [dict keys $finished] {
        if {[dict exists $running $key]} {
            dict unset running $key
            puts "flat_timing: $key ended with status [dict get $finished $key]"
        }
    }
}

# Read each session's log
set failures {}
foreach session $sessions {
    lassign $session mode corner folder
    set key ${mode}_$corner
    set status [dict get $finished $key]
    if {$status == 124} {
        lappend failures "$mode at $corner timed out after $timeout s"
        continue
    }
    if {$status != 0} {
        lappend failures "$mode at $corner: sta exited with status $status (see $folder/sta.log)"
        continue
    }
    set channel [open $folder/sta.log r]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    set done 0
    set paths [dict create]
    set figures [dict create]
    foreach line $lines {
        if {[regexp {^PATH (\S+) (setup|hold) none$} $line -> label kind]} {
            dict set paths $label $kind none
        } elseif {[regexp {^PATH (\S+) (setup|hold) (-?[0-9.]+) (\S+) (\S+)$} $line -> label kind slack from to]} {
            dict set paths $label $kind [list $slack $from $to]
        } elseif {[regexp {^FIGURE (\S+) (\d+)$} $line -> name value]} {
            dict set figures $name $value
        } elseif {[regexp {^PROBLEM (.*)$} $line -> text]} {
            lappend failures "$mode at $corner: $text"
        } elseif {$line eq "SESSION DONE"} {
            set done 1
        } elseif {[regexp {^(flat_timing: |NOTE |  )} $line]} {
        } else {
            lappend failures "$mode at $corner: unexpected line in $folder/sta.log: $line"
        }
    }
    if {!$done} {
        lappend failures "$mode at $corner: the session did not finish (see $folder/sta.log)"
        continue
    }

    # Annotation
    if {$views eq "final"} {
        foreach name {unannotated partially_unannotated} {
            if {![dict exists $figures $name]} {
                lappend failures "$mode at $corner: no count of $name drivers"
            } elseif {[dict get $figures $name] > 0} {
                lappend failures "$mode at $corner: [dict get $figures $name] $name drivers (see $folder/unannotated.rpt)"
            }
        }
    }

    # Slack of each group
    puts "flat_timing: $mode at $corner"
    if {![dict exists $paths all setup] || ![dict exists $paths all hold] ||
        [dict get $paths all setup] eq "none" || [dict get $paths all hold] eq "none"} {
        lappend failures "$mode at $corner: no worst setup or hold path"
    }
    dict for {label kinds} $paths {
        foreach kind {setup hold} {
            if {![dict exists $kinds $kind]} {
                lappend failures "$mode at $corner: no $kind result for $label"
                continue
            }
            set found [dict get $kinds $kind]
            if {$found eq "none"} {
                puts [format "  %-28s %-5s no timed path" $label $kind]
                continue
            }
            lassign $found slack from to
            puts [format "  %-28s %-5s %8.1f ps  %s -> %s" $label $kind $slack $from $to]
            if {$slack < 0} {
                lappend failures [format "%s at %s: %s slack %.1f ps on %s (%s -> %s)" $mode $corner $kind $slack $label $from $to]
            }
            set column [expr {$label eq "all" ? "all" : [string match *_to_u_combiner $label] ? "engine_to_combiner" : ""}]
            if {$column ne ""} {
                set key $mode,$corner,$column,$kind
                if {![info exists worst($key)] || $slack < $worst($key)} {
                    set worst($key) $slack
                }
            }
        }
    }
    puts "flat_timing: full paths in $folder/paths.rpt"
}

# Summary
puts "flat_timing: worst slack (ps)"
puts [format "  %-6s %-6s %8s %8s %18s %18s" mode corner setup hold "engine-comb setup" "engine-comb hold"]
foreach session $sessions {
    lassign $session mode corner
    set row [list $mode $corner]
    foreach column {all,setup all,hold engine_to_combiner,setup engine_to_combiner,hold} {
        lappend row [expr {[info exists worst($mode,$corner,$column)] ? [format %.1f $worst($mode,$corner,$column)] : "--"}]
    }
    puts [format "  %-6s %-6s %8s %8s %18s %18s" {*}$row]
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "flat_timing: $failure"
    }
    fail "[llength $failures] problems"
}
if {$views eq "placed"} {
    puts "FLAT-TIMING PASS (placed views, parasitics not read)"
} else {
    puts "FLAT-TIMING PASS"
}
