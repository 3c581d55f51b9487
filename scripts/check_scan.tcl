#!/usr/bin/env tclsh
# Scan shift check

set usage {usage: tclsh scripts/check_scan.tcl [options]
  --level NAME         level to check, repeatable (default zgemm_engine,
                       zgemm_combiner and zgemm_tile)
  --database NAME      stitched database in each level's flow folder that the
                       netlists are written from (default 6_final.odb)
  --netlist LEVEL=FILE netlist of a level, used as it is instead of one written
                       from its database, repeatable
  --chains LEVEL=FILE  chain table of a level (default scan_chains.tsv in the
                       level's flow folder), repeatable
  --flow DIR           flow outputs, one folder a level (default build/flow)
  --margin N           pattern bits beyond twice the longest chain (default 32)
  --timeout SECONDS    time allowed to each tool run (default 1800)
  --help               print this text

A chain table has a row for each chain with the scan port bit, the length in
flops, the inversion parity (0 or 1) from scan_in to scan_out, and the first
and last flop. A header row may name the columns in another order.}

# Netlist of a database, in an openroad session that the check starts
if {[info exists ::env(SCAN_DATABASE)]} {
    read_db $::env(SCAN_DATABASE)
    write_verilog $::env(SCAN_NETLIST)
    exit 0
}

set levels {zgemm_engine zgemm_combiner zgemm_tile}

# Partition copies at each level, with the first top scan bit of their chains
set hierarchy {
    zgemm_tile {
        u_engine0 zgemm_engine 0
        u_engine1 zgemm_engine 3
        u_engine2 zgemm_engine 6
        u_engine3 zgemm_engine 9
        u_combiner zgemm_combiner 12
    }
}
set chain_limit 1000

# Common procedures, with this check's prefixes
set fail_prefix "SCAN FAIL:"
set progress_prefix scan:
source [file join [file dirname [info script]] check_common.tcl]

# Ports and cell instances of each module of a netlist
proc read_netlist {path} {
    if {[catch {open $path r} channel]} {
        error "cannot read $path"
    }
    set modules [dict create]
    set module ""
    set statement ""
    while {[gets $channel line] >= 0} {
        if {$module eq ""} {
            if {[regexp {^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)} $line -> module]} {
                set module [string trimleft $module \\]
                set ports {}
                set instances [dict create]
            }
            continue
        }
        if {[regexp {^\s*endmodule\M} $line]} {
            dict set modules $module [dict create ports $ports instances $instances]
            set module ""
            continue
        }
        if {[regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $line -> direction high low names]} {
            set width [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
            foreach name [split $names ,] {
                lappend ports [list $direction [string trim $name] $width]
            }
        } elseif {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name]} {
            if {$master ni {module input output inout wire reg assign}} {
                dict set instances [string trimleft $name \\] $master
            }
        }
    }
    close $channel
    if {$module ne ""} {
        error "$path ends inside module $module"
    }
    return $modules
}

# Chain table: scan bit -> length, parity, first and last flop
proc read_chains {path} {
    if {[catch {open $path r} channel]} {
        error "cannot read the chain table $path"
    }
    set synonyms {
        chain {chain index bit port scan_in}
        length {length flops count size}
        parity {parity inversion inverted invert polarity}
        first {first first_flop head start}
        last {last last_flop tail end}
    }
    set columns {chain 0 length 1 parity 2 first 3 last 4}
    set rows [dict create]
    set number 0
    set header_seen 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^\s*(#.*)?$} $line]} {
            continue
        }
        set fields [expr {[string first \t $line] >= 0 ? [lmap field [split $line \t] {string trim $field}] : [regexp -all -inline {\S+} $line]}]

        # Map the columns of a header row
        if {!$header_seen && ![regexp {\d} [lindex $fields 1]]} {
            set header_seen 1
            set columns [dict create]
            foreach field $fields position [lsearch -all $fields *] {
                dict for {key names} $synonyms {
                    if {[string tolower $field] in $names && ![dict exists $columns $key]} {
                        dict set columns $key $position
                    }
                }
            }
            foreach key [dict keys $synonyms] {
                if {![dict exists $columns $key]} {
                    close $channel
                    error "$path: the header has no $key column ($line)"
                }
            }
            continue
        }
        set header_seen 1

        set row [dict create]
        dict for {key position} $columns {
            dict set row $key [lindex $fields $position]
        }
        if {![regexp {(\d+)\D*$} [dict get $row chain] -> bit]} {
            close $channel
            error "$path line $number: no chain number in '[dict get $row chain]'"
        }
        set bit [scan $bit %d]
        set length [dict get $row length]
        if {![string is integer -strict $length] || $length < 1} {
            close $channel
            error "$path line $number: length '$length' is not a positive number"
        }
        set parity [string tolower [dict get $row parity]]
        if {$parity in {0 even no false direct none}} {
            set parity 0
        } elseif {$parity in {1 odd yes true inverted inverting}} {
            set parity 1
        } else {
            close $channel
            error "$path line $number: parity '$parity' is neither 0 nor 1"
        }
        if {[dict get $row first] eq "" || [dict get $row last] eq ""} {
            close $channel
            error "$path line $number: the first or last flop is missing"
        }
        if {[dict exists $rows $bit]} {
            close $channel
            error "$path line $number: chain $bit appears twice"
        }
        dict set rows $bit [list $length $parity [dict get $row first] [dict get $row last]]
    }
    close $channel
    if {[dict size $rows] == 0} {
        error "$path holds no chain"
    }
    return $rows
}

# Kit cell models for every flavor, trimmed for a shift simulation. The
# timing sections go, so the delayed copies of the inputs, which only the
# timing checks drove, are tied to the inputs. Each flop's output gets 20 ps,
# because the clock tree has no delay in the models and a zero-delay flop
# would race the flops behind deeper clock buffers. The project's own models
# replace kit cells of the same name.
proc cell_models {work} {
    global env
    if {![info exists env(FLOW_HOME)]} {
        error "FLOW_HOME is not set, so the kit's cell models cannot be found"
    }
    set directory $env(FLOW_HOME)/platforms/asap7/verilog/stdcell
    set sources [lsort [glob -nocomplain -- $directory/asap7sc7p5t_*_RVT_*.v]]
    if {[llength $sources] == 0 || ![file exists $directory/empty.v]} {
        error "no RVT cell models under $directory"
    }
    lappend sources $directory/empty.v
    set replaced {}
    foreach model [glob -nocomplain models/*_ASAP7_75t_R.v] {
        lappend replaced [file rootname [file tail $model]]
        lappend sources $model
    }
    set files {}
    foreach flavor {R L SL} {
        set path $work/cells_$flavor.v
        set out [open $path w]
        foreach source $sources {
            set own [string match models/* $source]
            set channel [open $source r]
            set skip ""
            while {[gets $channel line] >= 0} {
                if {$skip eq "endspecify" && [regexp {^\s*endmodule\M} $line]} {
                    set skip ""
                } elseif {$skip ne ""} {
                    if {[regexp "^\\s*$skip\\M" $line]} {
                        set skip ""
                    }
                    continue
                } elseif {!$own && [regexp {^\s*// Timing} $line]} {
                    set skip endspecify
                    continue
                } elseif {[regexp {^\s*primitive\M} $line] && $flavor ne "R"} {
                    set skip endprimitive
                    continue
                } elseif {!$own && [regexp {^\s*module\s+(\S+)\s*\(} $line -> name] && $name in $replaced} {
                    set skip endmodule
                    continue
                }
                set line [regsub {^(\s*buf\s*)\((QN?),\s*(int_fwire_IQN?)\)} $line {\1#(0.02) (\2, \3)}]
                puts $out [regsub -all {_ASAP7_75t_R\M} $line _ASAP7_75t_$flavor]
                if {[regexp {^\s*wire\s+delayed_} $line]} {
                    foreach {match port} [regexp -all -inline {\mdelayed_([A-Z]+)\M} $line] {
                        puts $out "\tassign delayed_$port = $port;"
                    }
                }
            }
            close $channel
        }
        close $out
        lappend files $path
    }
    return $files
}

# Output pin of a scan flop or lockup latch
proc flop_output {master} {
    if {[regexp {^(SDF[HL]x|DFF[HL]QNx|DFFASRHQNx)} $master]} {
        return QN
    }
    if {[regexp {^(DFF[HL]Qx|DLLx|DHLx)} $master]} {
        return Q
    }
    error "$master is no flop"
}

# Verilog path of a flop named in a chain table, below the simulated module.
# A name that starts with a partition copy is looked up inside it.
proc flop_path {modules module prefix name partitions} {
    set instances [dict get $modules $module instances]
    if {[dict exists $instances $name]} {
        set pin [flop_output [dict get $instances $name]]
        return [join [list dut {*}[lmap part $prefix {expr {"\\$part "}}] "\\$name .$pin"] .]
    }
    foreach {instance partition base} $partitions {
        if {$prefix eq "" && [string match $instance/* $name]} {
            set inner [string range $name [string length $instance/] end]
            return [flop_path $modules $partition $instance $inner {}]
        }
    }
    error "flop $name is not in module $module"
}

# One level: write the netlists, simulate shift and judge every chain
proc check_level {level} {
    global hierarchy flow database netlists tables margin timeout cells chain_limit script

    set work build/checks2/scan/$level
    file mkdir $work
    puts "scan: level $level"

    # Netlists and chain tables of the level and of its partitions
    set partitions [expr {[dict exists $hierarchy $level] ? [dict get $hierarchy $level] : {}}]
    set members [list $level]
    foreach {instance partition bit} $partitions {
        if {$partition ni $members} {
            lappend members $partition
        }
    }
    set files {}
    set modules [dict create]
    set chains [dict create]
    foreach member $members {
        if {[dict exists $netlists $member]} {
            set netlist [dict get $netlists $member]
        } else {
            set odb $flow/$member/$database
            if {![file exists $odb]} {
                error "$odb does not exist, so there is no stitched netlist of $member"
            }
            set netlist $work/$member.v
            file delete -force $netlist
            tool_lines "writing $netlist from $odb" $timeout \
                [list env SCAN_DATABASE=$odb SCAN_NETLIST=$netlist openroad -no_init -no_splash -threads 1 -exit $script] -quiet {^$}
            if {![file exists $netlist]} {
                error "openroad wrote no $netlist"
            }
        }
        set found [read_netlist $netlist]
        if {![dict exists $found $member]} {
            error "$netlist has no module $member"
        }
        dict for {name body} $found {
            if {[dict exists $modules $name]} {
                error "module $name is defined twice among the netlists"
            }
            dict set modules $name $body
        }
        lappend files $netlist
        set table [expr {[dict exists $tables $member] ? [dict get $tables $member] : "$flow/$member/scan_chains.tsv"}]
        dict set chains $member [read_chains $table]
        puts "scan: $member from $netlist, [dict size [dict get $chains $member]] chains in $table"
    }

    # Ports of the level
    set ports [dict get $modules $level ports]
    set widths [dict create]
    foreach port $ports {
        lassign $port direction name bits
        dict set widths $name [list $direction $bits]
    }
    foreach {name direction} {scan_in input scan_out output scan_en input} {
        if {![dict exists $widths $name] || [lindex [dict get $widths $name] 0] ne $direction} {
            error "$level has no $direction $name"
        }
    }
    set width [lindex [dict get $widths scan_in] 1]
    if {[lindex [dict get $widths scan_out] 1] != $width} {
        error "scan_in and scan_out of $level differ in width"
    }

    # Expected chain at each scan bit, from the level's own table or a partition's
    set expected [dict create]
    set level_rows [dict get $chains $level]
    dict for {bit row} $level_rows {
        if {$bit >= $width} {
            error "chain $bit of the table of $level has no scan port"
        }
        dict set expected $bit [list {*}$row {} $level "$level chain $bit"]
    }
    foreach {instance partition base} $partitions {
        if {![dict exists $modules $level instances $instance]} {
            error "$level has no partition instance $instance"
        }
        if {[dict get $modules $level instances $instance] ne $partition} {
            error "$instance of $level is no $partition"
        }
        set rows [dict get $chains $partition]
        set partition_width [lindex [lsearch -index 1 -inline [dict get $modules $partition ports] scan_in] 2]
        if {$partition_width eq ""} {
            error "$partition has no scan_in"
        }
        for {set chain 0} {$chain < $partition_width} {incr chain} {
            set bit [expr {$base + $chain}]
            if {![dict exists $rows $chain]} {
                error "the table of $partition has no chain $chain"
            }
            if {![dict exists $expected $bit]} {
                dict set expected $bit [list {*}[dict get $rows $chain] $instance $partition "$instance chain $chain"]
            }
        }
    }
    for {set bit 0} {$bit < $width} {incr bit} {
        if {![dict exists $expected $bit]} {
            error "no chain table gives the chain at scan bit $bit of $level"
        }
    }

    # Probes on the first and last flop of every chain
    set probes {}
    set longest 0
    for {set bit 0} {$bit < $width} {incr bit} {
        lassign [dict get $expected $bit] length parity first last prefix module label
        set longest [expr {max($longest, $length)}]
        foreach end {first last} name [list $first $last] {
            if {[catch {flop_path $modules $module $prefix $name $partitions} path]} {
                error "$label: $path"
            }
            lappend probes "    assign ${end}_flop\[$bit\] = $path;"
        }
    }

    # Wrapper that holds the level in shift mode
    set connections {}
    foreach port $ports {
        lassign $port direction name bits
        if {$name eq "scan_in"} {
            lappend connections ".$name\(scan_data_in)"
        } elseif {$name eq "scan_out"} {
            lappend connections ".$name\(scan_data_out)"
        } elseif {$direction ne "input"} {
            lappend connections ".$name\()"
        } elseif {[string match clk* $name]} {
            lappend connections ".$name\(clock)"
        } elseif {$name in {scan_en test_mode} || [string match rst* $name]} {
            lappend connections ".$name\({$bits{1'b1}})"
        } else {
            lappend connections ".$name\({$bits{1'b0}})"
        }
    }
    if {[lsearch -glob $connections {*(clock)}] < 0} {
        error "$level has no clock input"
    }
    set wrapper $work/scan_dut.v
    set out [open $wrapper w]
    puts $out "// Shift-mode wrapper of $level"
    puts $out "module scan_dut (input clock, input \[[expr {$width - 1}]:0\] scan_data_in, output \[[expr {$width - 1}]:0\] scan_data_out,"
    puts $out "    output \[[expr {$width - 1}]:0\] first_flop, output \[[expr {$width - 1}]:0\] last_flop);"
    puts $out "    $level dut ([join $connections {, }]);"
    puts $out [join $probes \n]
    puts $out "endmodule"
    close $out

    # Patterns: 0011 0101, then a different pseudo-random sequence for each chain
    set cycles [expr {2 * $longest + $margin}]
    set inputs {}
    for {set bit 0} {$bit < $width} {incr bit} {
        set state [expr {(0xACE1 ^ ($bit * 0x1F35)) & 0xFFFF}]
        if {$state == 0} {
            set state 1
        }
        set bits 00110101
        while {[string length $bits] < $cycles} {
            set out_bit [expr {$state & 1}]
            set state [expr {($state >> 1) ^ ($out_bit ? 0xB400 : 0)}]
            append bits $out_bit
        }
        lappend inputs [string range $bits 0 [expr {$cycles - 1}]]
    }
    set pattern $work/pattern.mem
    set out [open $pattern w]
    for {set cycle 0} {$cycle < $cycles} {incr cycle} {
        set word ""
        for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
            append word [string index [lindex $inputs $bit] $cycle]
        }
        puts $out $word
    }
    close $out
    puts "scan: $width chains, longest $longest flops, $cycles shift cycles"

    # Build and run the testbench
    set macros [lsearch -all -inline -not -glob [glob -nocomplain models/*.v] *_ASAP7_75t_R.v]
    set image $work/scan_tb.vvp
    file delete -force $image
    set lines [tool_lines "compiling with Icarus" $timeout [list iverilog -g2012 -o $image -s scan_tb \
        -Pscan_tb.CHAINS=$width -Pscan_tb.CYCLES=$cycles {*}$cells {*}$macros {*}$files $wrapper tests/scan/scan_tb.sv] -quiet {^$}]
    if {[llength $lines]} {
        error "iverilog printed [llength $lines] lines, such as: [lindex $lines 0]"
    }
    if {![file exists $image]} {
        error "iverilog wrote no $image"
    }
    set lines [tool_lines "simulating $cycles shift cycles" $timeout \
        [list stdbuf -oL vvp -n $image +pattern=$pattern] -quiet {^S \d+ }]

    # Collect the samples of each chain
    set outputs [lrepeat $width ""]
    set firsts [lrepeat $width ""]
    set lasts [lrepeat $width ""]
    set samples 0
    set ended 0
    foreach line $lines {
        if {[regexp {^S (\d+) ([01xz]+) ([01xz]+) ([01xz]+)$} $line -> cycle out first last]} {
            if {$cycle != $samples + 1 || [string length $out] != $width} {
                error "sample '$line' is out of order or of the wrong width"
            }
            incr samples
            for {set bit 0} {$bit < $width} {incr bit} {
                set index [expr {$width - 1 - $bit}]
                lset outputs $bit [lindex $outputs $bit][string index $out $index]
                lset firsts $bit [lindex $firsts $bit][string index $first $index]
                lset lasts $bit [lindex $lasts $bit][string index $last $index]
            }
        } elseif {[regexp {^scan_tb: (\d+) shift cycles on (\d+) chains$} $line -> done chains_done]} {
            set ended [expr {$done == $cycles && $chains_done == $width}]
        } elseif {![regexp {\$finish called at} $line]} {
            error "unexpected line from the simulation: $line"
        }
    }
    if {!$ended || $samples != $cycles} {
        error "the simulation ended after $samples of $cycles cycles"
    }

    # Judge each chain. Sample m holds the state after m rising edges, and the
    # bit applied before edge m + 1 is input bit m.
    set failed 0
    for {set bit 0} {$bit < $width} {incr bit} {
        lassign [dict get $expected $bit] length parity first last prefix module label
        set input [lindex $inputs $bit]
        set inverse [string map {0 1 1 0} $input]
        set output [lindex $outputs $bit]
        set problems {}

        set seen [string range $output [expr {$length - 1}] end]
        set sent [string range [lindex [list $input $inverse] $parity] 0 [expr {$cycles - $length}]]
        if {$seen ne $sent} {
            set wrong 0
            foreach a [split $seen ""] b [split $sent ""] {
                incr wrong [expr {$a ne $b}]
            }
            set found "no delayed copy of its input"
            for {set delay 1} {$delay <= $cycles - 16} {incr delay} {
                set window [string range $output [expr {$delay - 1}] end]
                set copy [string range $input 0 [expr {$cycles - $delay}]]
                if {$window eq $copy || $window eq [string map {0 1 1 0} $copy]} {
                    set found "the input after $delay cycles with parity [expr {$window ne $copy}]"
                    break
                }
            }
            lappend problems "$wrong of [string length $sent] bits wrong, scan_out shows $found"
        }
        if {$length > $chain_limit} {
            lappend problems "longer than $chain_limit flops"
        }

        set head [lindex $firsts $bit]
        if {$head ne $input && $head ne $inverse} {
            lappend problems "$first does not take scan_in one cycle later"
        }
        set tail [string range [lindex $lasts $bit] [expr {$length - 1}] end]
        set seen [string range $output [expr {$length - 1}] end]
        if {$tail ne $seen && $tail ne [string map {0 1 1 0} $seen]} {
            lappend problems "$last does not drive scan_out"
        }

        if {[llength $problems]} {
            incr failed
            puts "FAIL  scan_out\[$bit\] ($label, $length flops, parity $parity): [join $problems {; }]"
        } else {
            puts "PASS  scan_out\[$bit\] ($label) follows scan_in after $length cycles with parity $parity"
        }
    }
    if {$failed} {
        error "$failed of $width chains failed"
    }
    return $width
}

# Work from the repository root
set script [file normalize [info script]]
cd [file dirname [file dirname $script]]

# Read the options
set chosen {}
set database 6_final.odb
set netlists [dict create]
set tables [dict create]
set flow build/flow
set margin 32
set timeout 1800
read_options $usage $argv {
    --level {lappend chosen $value}
    --database {set database $value}
    --netlist - --chains {
        if {![regexp {^([^=]+)=(.+)$} $value -> key path]} {
            fail "$option takes LEVEL=FILE, not '$value'"
        }
        if {$option eq "--netlist"} {
            dict set netlists $key $path
        } else {
            dict set tables $key $path
        }
    }
    --flow {set flow $value}
    --margin {set margin $value}
    --timeout {set timeout $value}
}
require_positive --margin $margin
require_positive --timeout $timeout
if {[llength $chosen] == 0} {
    set chosen $levels
}
foreach level $chosen {
    if {$level ni $levels} {
        fail "unknown level $level"
    }
}

# Check the tools
require_tools {iverilog vvp timeout stdbuf openroad}
catch {exec iverilog -V} version
puts "scan: [lindex [split $version \n] 0]"

# Trimmed cell models for every level
file mkdir build/checks2/scan
if {[catch {cell_models build/checks2/scan} cells]} {
    fail $cells
}

# Check each level
set failures {}
set total 0
foreach level $chosen {
    if {[catch {check_level $level} result]} {
        puts "scan: $level failed: $result"
        lappend failures "$level: $result"
    } else {
        puts "scan: $level, all $result chains shift"
        incr total $result
    }
}
if {[llength $failures]} {
    fail [join $failures "; "]
}
puts "scan: $total chains shift in [join $chosen {, }]"
puts "SCAN PASS"
