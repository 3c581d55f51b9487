# Partition constraints

set here [file dirname [info script]]

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_core]
}

# Hold scan_en at the mode's value. It also drives the clock gates' test enables.
set_case_analysis $scan_enable [get_ports scan_en]

source [file join $here common.sdc]

# Boundary ports
set core [at_mean_arrival clk_core]
set outside [expr {$core_period - $inside_share * $core_period}]
set_input_delay {*}$core -max $outside [all_inputs -no_clocks]
set_output_delay {*}$core -max $outside [all_outputs]

# Hold across the boundary. Every functional port is driven from a register
# through the sender's output buffer, which takes at least 30 ps at the fast
# corner, so an input counts on 30 ps and an output must provide them. The
# scan ports come straight from the tile's pins and get no share.
set hold_share 30
set functional_inputs {}
set scan_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[string match scan_in* [get_full_name $port]]} {
        lappend scan_inputs $port
    } else {
        lappend functional_inputs $port
    }
}
set functional_outputs {}
set scan_outputs {}
foreach port [all_outputs] {
    if {[string match scan_out* [get_full_name $port]]} {
        lappend scan_outputs $port
    } else {
        lappend functional_outputs $port
    }
}
set_input_delay {*}$core -min $hold_share $functional_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -min [expr {-$hold_share}] $functional_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# Scan ports in functional mode
if {!$scan_enable} {
    # scan_in reaches only the shift inputs of the chains' first flops, which
    # functional mode never selects, so its setup is timed in shift mode.
    # Hold does not depend on the period and stays.
    set_false_path -setup -from $scan_inputs
    # scan_out is sampled only in shift mode, which times its setup
    set_false_path -setup -to $scan_outputs
}
