# Accumulate loop timing

source flow/load.tcl

# Load the routed level with its extracted parasitics
set odb $build/6_final.odb
set spef $build/6_final.spef
puts "loop: reading $odb and $spef"
read_db $odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the running-sum registers
set registers [get_cells -quiet {u_accumulate/real_sum* u_accumulate/real_carry* u_accumulate/imag_sum* u_accumulate/imag_carry*}]
if {![llength $registers]} {
    utl::error FLW 150 "loop: no running-sum register in $odb"
}
set d_pins [get_pins -quiet -of_objects $registers -filter "lib_pin_name == D"]
set scan_pins [get_pins -quiet -of_objects $registers -filter "lib_pin_name == SI"]
set data_pins [concat $d_pins $scan_pins]
puts "loop: [llength $registers] running-sum registers, [llength $d_pins] D and [llength $scan_pins] SI pins"

# Measure where the loop is placed. A box is given in um from the die's
# lower left corner.
proc placed_box {label pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        set right [expr {$x + [$master getWidth]}]
        set top [expr {$y + [$master getHeight]}]
        if {!$count} {
            lassign [list $x $y $right $top] low_x low_y high_x high_y
        }
        set low_x [expr {min($low_x, $x)}]
        set low_y [expr {min($low_y, $y)}]
        set high_x [expr {max($high_x, $right)}]
        set high_y [expr {max($high_y, $top)}]
        incr count
    }
    if {!$count} {
        utl::error FLW 151 "loop: no cell matches $pattern"
    }
    puts [format "loop: %s, %d cells in x %.1f to %.1f um, y %.1f to %.1f um" $label $count \
        [expr {double($low_x) / $dbu}] [expr {double($high_x) / $dbu}] \
        [expr {double($low_y) / $dbu}] [expr {double($high_y) / $dbu}]]
}

set die [$block getDieArea]
puts [format "loop: die %.1f x %.1f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
placed_box "running sum registers" {u_accumulate/*_sum\[*\]$*}
placed_box "carry registers" {u_accumulate/*_carry\[*\]$*}
placed_box "loop compressors" {u_accumulate/u_*_loop/*}
placed_box "term registers" {u_align/*_[ab]\[*\]$*}
placed_box "pass registers" {u_accumulate/pass_*}

# Return the detailed-route length of a net in um
proc routed_length {net} {
    set name [[sta::sta_to_db_net $net] getName]
    utl::teeStringBegin
    report_wire_length -net $name -detailed_route
    set text [utl::teeStringEnd]
    if {![regexp {wire length: ([0-9.]+) ?um} $text -> microns]} {
        utl::error FLW 154 "loop: no routed length for $name: $text"
    }
    return $microns
}

# List a path's cells with their delays and the routed length of each net
proc path_stages {label path} {
    set points [get_property $path points]
    set cells 0.0
    set wires 0.0
    set length 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output"} {
            set cell [get_cells -of_objects $pin]
            if {$previous eq ""} {
                set timing "launch"
            } else {
                set delay [expr {$arrival - $previous}]
                set cells [expr {$cells + $delay}]
                set timing [format "cell %5.1f ps" $delay]
            }
            set net [get_nets -of_objects $pin]
            set microns [routed_length $net]
            set length [expr {$length + $microns}]
            set driven $arrival
            set line [format "loop: %s: %-22s %-38s %s" $label [get_property $cell ref_name] \
                [get_full_name $cell] $timing]
        } else {
            if {$previous ne ""} {
                set wire_delay [expr {$arrival - $driven}]
                set wires [expr {$wires + $wire_delay}]
                puts [format "%s, wire %5.1f ps over %.1f um, fanout %d" $line $wire_delay $microns \
                    [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
                    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]]
            }
        }
        set previous $arrival
    }
    puts [format "loop: %s: %.1f ps in cells after the launch, %.1f ps in wires, %.1f um of routed net" \
        $label $cells $wires $length]
}

# Report the worst path of one kind, its cells first and then in full.
# No path, or an unconstrained one, stops the script. The cells are read
# before report_checks, which deletes the paths that were found.
proc worst_path {label side scene args} {
    set paths [find_timing_paths {*}$args -path_delay $side -scenes $scene]
    if {![llength $paths]} {
        utl::error FLW 152 "loop: no $side path $label"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {abs($slack) > 1e6} {
        utl::error FLW 153 "loop: the $side path $label is unconstrained"
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "loop: %s %s %s: slack %.1f ps, %s to %s" $scene $check $label $slack $start $end]
    path_stages "$scene $check" $path
    report_checks {*}$args -path_delay $side -scenes $scene -format full_clock_expanded \
        -fields {slew cap fanout input_pins} -digits 1
}

# Check setup at the slow corner
puts "loop: setup at the slow corner"
worst_path "into the running sum" max slow -to $data_pins
worst_path "from the running sum back into it" max slow -from $registers -to $data_pins
worst_path "out of the running sum" max slow -from $registers
worst_path "to the loop's clock gate" max slow -to [get_pins u_accumulate/u_loop_gate/u_icg/ENA]

# Check hold at the fast corner
puts "loop: hold at the fast corner"
worst_path "into the running sum" min fast -to $data_pins
worst_path "into the running sum's D pins" min fast -to $d_pins
worst_path "from the running sum back into it" min fast -from $registers -to $data_pins

# Time the overflow guard register of revision B, where it exists
set guard [get_cells -quiet {u_merge/merge_guard$_DFF_P_}]
if {[llength $guard]} {
    puts "loop: revision B guard at [get_full_name $guard]"
    set guard_d [get_pins -of_objects $guard -filter "lib_pin_name == D"]
    worst_path "into the overflow guard" max slow -to $guard_d
    worst_path "into the overflow guard" min fast -to $guard_d
} else {
    puts "loop: no overflow guard register, revision A"
}

# Compare with the worst paths of the whole level
foreach {side scene check} {max slow setup min fast hold} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $scene] 0]
    if {$path eq ""} {
        utl::error FLW 155 "loop: no $check path in the level"
    }
    puts [format "loop: %s %s of the level: slack %.1f ps, %s to %s" $scene $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "loop: done"
