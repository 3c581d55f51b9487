# Run-time macro views without the placeholder clock energy

# The kit's fakeram and fakeregfile Liberty charge 1.345 pJ on every clock
# edge as a placeholder. The specification's macro power is added through
# power.macro_mw instead, so these copies zero the clock pins' energy to
# count that power once. Timing and every other table stay as they are.
set kit_views $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
    puts stderr "usage: tclsh scripts/macro_power_views.tcl OUT_DIR"
    exit 1
}
file mkdir $out_dir

foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    set source [open $kit_views/$macro.lib]
    set text [read $source]
    close $source

    # Zero the energy tables inside each clock pin's internal_power group
    set lines [split $text \n]
    set result {}
    set clock_pin 0
    set zeroed 0
    foreach line $lines {
        if {[regexp {^\s*pin\((clk|rclk|wclk)\)} $line]} {
            set clock_pin 1
        } elseif {[regexp {^\s*(pin|bus)\(} $line]} {
            set clock_pin 0
        }
        if {$clock_pin && [regexp {^(\s*values\s*\()"[^"]*"(\).*)$} $line -> head tail]} {
            set line "${head}\"0, 0\"$tail"
            incr zeroed
        }
        lappend result $line
    }

    # Fail when the kit's view no longer has the tables this copy expects
    set expected [expr {$macro eq "fakeram7_64x256" ? 2 : 4}]
    if {$zeroed != $expected} {
        puts stderr "macro views: $macro has $zeroed clock energy tables, expected $expected"
        exit 1
    }
    set target [open $out_dir/$macro.lib w]
    puts -nonewline $target [join $result \n]
    close $target
    puts "macro views: $macro, $zeroed clock energy tables zeroed, written to $out_dir/$macro.lib"
}
