# Timing of the routed level in another mode

source flow/load.tcl
read_db $build/6_final.odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)

set mode [lindex [split [file tail $::env(MODE_SDC)] .] 1]
report_figures "final $mode"
report_checks -path_delay min -group_path_count 10 -sort_by_slack -scenes fast -format full_clock_expanded \
    -digits 1 > $build/reports/6_final_$mode.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -scenes slow -format full_clock_expanded \
    -digits 1 >> $build/reports/6_final_$mode.rpt
