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
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $outside [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
