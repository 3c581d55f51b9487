#!/usr/bin/env tclsh
# Target checks

set usage {usage: tclsh scripts/check_targets.tcl [options]
  --stage NAME         where the figures come from: final (6_final.odb, default),
                       place (3_place.odb) or synth (1_synth.v, SLVT share only)
  --only LIST          comma-separated targets among utilization, channels, slvt
                       and ir (default all four)
  --flow DIR           flow outputs, one folder a level (default build/flow)
  --reports DIR        sign-off runs, one folder a level (default build/signoff)
  --timeout SECONDS    time allowed to each openroad session (default 600)
  --help               print this text}

# Database figures, in an openroad session that the check starts for each level
if {[info exists ::env(TARGETS_DATABASE)]} {
    read_db $::env(TARGETS_DATABASE)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Count area and cells by kind. Fill and decap are CORE SPACER in the
    # kit's LEF, and taps count toward utilization but not as cells.
    set used 0.0
    set cells 0
    set flavors [dict create R 0 L 0 SL 0 other 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type eq "CORE_SPACER"} {
            continue
        }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock] || $type eq "CORE_WELLTAP" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr cells
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
            dict incr flavors $flavor
        } else {
            dict incr flavors other
        }
    }
    set core [$block getCoreArea]
    puts [format "FIGURE utilization_pct %.2f" [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]]
    puts "FIGURE cells $cells"
    dict for {flavor count} $flavors {
        puts "FIGURE cells_$flavor $count"
    }

    # Measure the gap between each pair of facing partitions
    set pairs {
        E0-E1 u_engine0 u_engine1 required
        E2-E3 u_engine2 u_engine3 required
        E1-combiner u_engine1 u_combiner required
        combiner-E3 u_combiner u_engine3 required
        E0-combiner u_engine0 u_combiner optional
        combiner-E2 u_combiner u_engine2 optional
    }
    if {[$block findInst u_combiner] ne "NULL"} {
        foreach {name first second need} $pairs {
            set a [$block findInst $first]
            set b [$block findInst $second]
            if {$a eq "NULL" || $b eq "NULL"} {
                puts "FIGURE channel_$name missing"
                continue
            }
            set a [$a getBBox]
            set b [$b getBBox]
            set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
            set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
            if {$x_overlap > 0 && $y_overlap > 0} {
                puts "FIGURE channel_$name overlap"
            } elseif {$y_overlap > 0} {
                puts [format "FIGURE channel_%s %.3f" $name [expr {-$x_overlap / double($dbu)}]]
            } elseif {$x_overlap > 0} {
                puts [format "FIGURE channel_%s %.3f" $name [expr {-$y_overlap / double($dbu)}]]
            } else {
                puts "FIGURE channel_$name apart_$need"
            }
        }
    }
    exit 0
}

package require json

set levels {zgemm_engine zgemm_combiner zgemm_tile}
set partitions {zgemm_engine zgemm_combiner}
set top zgemm_tile

# Specified targets
set utilization_targets {zgemm_engine 54.0 zgemm_combiner 46.0}
set utilization_tolerance 2.0
set channel_limit 12.0
set slvt_limit 28.0
set drop_limit 2.5

set failures 0
set items 0

# Common procedures, with this check's prefixes
set fail_prefix "TARGETS FAIL:"
set progress_prefix targets:
source [file join [file dirname [info script]] check_common.tcl]

proc result {ok text} {
    global failures items
    incr items
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

# Figures of one placed or routed database
proc database_figures {level path} {
    global timeout script
    if {![file exists $path]} {
        error "$path does not exist"
    }
    set lines [tool_lines "reading $path" $timeout \
        [list env TARGETS_DATABASE=$path openroad -no_init -no_splash -threads 1 -exit $script] -tail 10]
    set figures [dict create]
    foreach line $lines {
        if {[regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} {
            dict set figures $name $value
        } elseif {[regexp {^\[(INFO|WARNING) } $line] || [string trim $line] eq ""} {
            puts "  $line"
        } else {
            error "unexpected line from openroad: $line"
        }
    }
    foreach name {utilization_pct cells cells_R cells_L cells_SL cells_other} {
        if {![dict exists $figures $name]} {
            error "openroad gave no $name for $path"
        }
    }
    return $figures
}

# Cells of a synthesized netlist by flavor, each submodule counted once for
# every time it is instantiated under the level's module
proc netlist_figures {level path} {
    if {[catch {open $path r} channel]} {
        error "cannot read $path"
    }
    set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri parameter localparam}
    array set contents {}
    set module ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+(\\\S+|[\w$]+)} $line -> name]} {
            set module [string trimleft $name \\]
            set contents($module) [dict create]
        } elseif {[regexp {^\s*endmodule\M} $line]} {
            set module ""
        } elseif {$module ne "" && [regexp {^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\(} $line -> master]} {
            set master [string trimleft $master \\]
            if {$master ni $keywords} {
                dict incr contents($module) $master
            }
        }
    }
    close $channel
    if {![info exists contents($level)]} {
        error "$path has no module $level"
    }
    set figures [dict create cells 0 cells_R 0 cells_L 0 cells_SL 0 cells_other 0]
    set pending [list $level 1]
    while {[llength $pending]} {
        set pending [lassign $pending module copies]
        dict for {master count} $contents($module) {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
                continue
            }
            if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
                dict incr figures cells [expr {$copies * $count}]
                dict incr figures cells_$flavor [expr {$copies * $count}]
            } elseif {[info exists contents($master)]} {
                lappend pending $master [expr {$copies * $count}]
            }
        }
    }
    dict set figures utilization_pct {}
    return $figures
}

# Sign-off figure of a level's whole run
proc signoff_figure {level name} {
    global reports
    set path $reports/$level/report.json
    if {![file exists $path]} {
        error "$path does not exist"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} report]} {
        error "$path is not readable JSON: $report"
    }
    if {[dict exists $report early] && [string is true -strict [dict get $report early]]} {
        error "$path comes from an early run"
    }
    if {[dict exists $report figures $name]} {
        return [dict get $report figures $name]
    }
    if {[dict exists $report checks]} {
        foreach {check body} [dict get $report checks] {
            if {[dict exists $body figures $name value]} {
                return [dict get $body figures $name value]
            }
        }
    }
    error "$path has no figure $name"
}

# Work from the repository root
set script [file normalize [info script]]
cd [file dirname [file dirname $script]]

# Read the options
set stage final
set only {utilization channels slvt ir}
set flow build/flow
set reports build/signoff
set timeout 600
read_options $usage $argv {
    --stage {set stage $value}
    --only {set only [split $value ,]}
    --flow {set flow $value}
    --reports {set reports $value}
    --timeout {set timeout $value}
}
set sources {synth 1_synth.v place 3_place.odb final 6_final.odb}
if {![dict exists $sources $stage]} {
    fail "stage $stage is none of [dict keys $sources]"
}
foreach target $only {
    if {$target ni {utilization channels slvt ir}} {
        fail "unknown target $target"
    }
}
require_positive --timeout $timeout
if {$stage eq "synth" && ("utilization" in $only || "channels" in $only)} {
    fail "utilization and channels need a placed database, not the netlist of stage synth"
}
require_tools timeout
if {$stage ne "synth"} {
    require_tools openroad
}
if {$only eq "ir"} {
    puts "targets: ir from the sign-off reports in $reports"
} else {
    puts "targets: [join $only {, }] from stage $stage"
}

# Collect each level's figures once
set needed {}
foreach level $levels {
    if {"slvt" in $only || ("utilization" in $only && $level in $partitions) ||
        ("channels" in $only && $level eq $top)} {
        lappend needed $level
    }
}
set figures [dict create]
foreach level $levels {
    dict set figures $level {}
}
foreach level $needed {
    set path $flow/$level/[dict get $sources $stage]
    if {$stage eq "synth"} {
        puts "targets: counting cells of $path"
        set failed [catch {netlist_figures $level $path} found]
    } else {
        set failed [catch {database_figures $level $path} found]
    }
    if {$failed} {
        puts "targets: $level: $found"
    } else {
        dict set figures $level $found
    }
}

# Utilization of each partition
if {"utilization" in $only} {
    foreach level $partitions {
        set target [dict get $utilization_targets $level]
        set found [dict get $figures $level]
        if {![dict exists $found utilization_pct]} {
            result 0 "utilization of $level could not be measured"
            continue
        }
        set value [dict get $found utilization_pct]
        result [expr {abs($value - $target) <= $utilization_tolerance}] \
            [format "utilization of %s %.1f%%, specified %.0f%% within %.0f points" $level $value $target $utilization_tolerance]
    }
}

# Channels between partitions at the top
if {"channels" in $only} {
    set found [dict get $figures $top]
    set names {E0-E1 E2-E3 E1-combiner combiner-E3 E0-combiner combiner-E2}
    set problems {
        overlap "the partitions overlap"
        apart_required "the partitions do not face each other"
        missing "a partition is missing"
    }
    set measured 0
    foreach name $names {
        if {![dict exists $found channel_$name]} {
            continue
        }
        incr measured
        set width [dict get $found channel_$name]
        if {$width eq "apart_optional"} {
            puts "targets: $name do not face each other, so they form no channel"
        } elseif {[dict exists $problems $width]} {
            result 0 "channel $name: [dict get $problems $width]"
        } elseif {![string is double -strict $width]} {
            result 0 "channel $name: '$width' is not a width"
        } else {
            result [expr {$width > 0 && $width <= $channel_limit}] \
                [format "channel %s %.2f um, at most %.0f um" $name $width $channel_limit]
        }
    }
    if {$measured != [llength $names]} {
        result 0 "channels at the top could not be measured ($measured of [llength $names] pairs)"
    }
}

# SLVT share at every level
if {"slvt" in $only} {
    foreach level $levels {
        set found [dict get $figures $level]
        if {![dict exists $found cells] || [dict get $found cells] == 0} {
            result 0 "SLVT share of $level could not be measured"
            continue
        }
        set cells [dict get $found cells]
        set share [expr {100.0 * [dict get $found cells_SL] / $cells}]
        result [expr {$share <= $slvt_limit}] \
            [format "SLVT %s %.1f%% of %d cells (RVT %d, LVT %d, SLVT %d, other %d), at most %.0f%%" \
                $level $share $cells [dict get $found cells_R] [dict get $found cells_L] \
                [dict get $found cells_SL] [dict get $found cells_other] $slvt_limit]
    }
}

# IR drop of each partition added to the top's
if {"ir" in $only} {
    set drops [dict create]
    foreach level $levels {
        if {[catch {signoff_figure $level ir_drop_pct} value]} {
            puts "targets: $level: $value"
        } elseif {![string is double -strict $value]} {
            puts "targets: $level: ir_drop_pct is '$value', not a number"
        } else {
            dict set drops $level $value
            puts [format "targets: %s static drop %.2f%%" $level $value]
        }
    }
    foreach level $partitions {
        if {![dict exists $drops $level] || ![dict exists $drops $top]} {
            result 0 "IR drop of $level and $top could not be added (a report or its figure is missing)"
            continue
        }
        set sum [expr {[dict get $drops $level] + [dict get $drops $top]}]
        result [expr {$sum <= $drop_limit}] \
            [format "IR drop %s %.2f%% and %s %.2f%% add up to %.2f%%, at most %.1f%%" \
                $level [dict get $drops $level] $top [dict get $drops $top] $sum $drop_limit]
    }
}

if {$items == 0} {
    fail "no item was judged"
}
if {$failures} {
    fail "$failures of $items items failed"
}
puts "TARGETS PASS"
