# Timing of the revision B paths

source flow/load.tcl
read_db $build/6_final.odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Collect the endpoints of every new path: through the guard in the
# combiner, and through the overflow synchronizer and the STATUS read at
# the tile
if {$level eq "zgemm_tile"} {
    set endpoints [get_pins {u_cfg_regs/u_overflow_sync/stage1$_DFF_P_/D u_cfg_regs/u_overflow_sync/stage2$_DFF_P_/D \
        u_cfg_regs/cfg_rdata[3]$_SDFF_PN0_/D}]
    set expected 3
} else {
    set endpoints [concat \
        [get_pins {u_merge/stored_guard_real$_DFF_P_/D u_merge/stored_guard_imag$_DFF_P_/D}] \
        [get_pins {u_merge/merge_guard$_DFF_P_/D u_merge/real_guard$_DFF_P_/D}] \
        [get_pins {u_merge/status_overflow$_SDFFE_PN0P_/D u_round/special_held$_DFF_P_/D}] \
        [get_pins {u_merge/u_bank0/u_macro/wd_in[253] u_merge/u_bank0/u_macro/wd_in[254]}] \
        [get_pins {u_merge/u_bank1/u_macro/wd_in[253] u_merge/u_bank1/u_macro/wd_in[254]}] \
        [get_ports status_overflow]]
    set expected 11
}
if {[llength $endpoints] != $expected} {
    utl::error FLW 140 "found [llength $endpoints] of the $expected revision B endpoints"
}

# Report setup at the slow corner and hold at the fast one, for each endpoint
set report $build/reports/eco_revb.rpt
report_checks -to $endpoints -path_delay max -scenes slow -group_path_count $expected -endpoint_path_count 1 \
    -format end -digits 1
report_checks -to $endpoints -path_delay min -scenes fast -group_path_count $expected -endpoint_path_count 1 \
    -format end -digits 1
report_checks -to $endpoints -path_delay max -scenes slow -group_path_count $expected -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -to $endpoints -path_delay min -scenes fast -group_path_count $expected -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_figures "revision B"
puts "wrote $report"
