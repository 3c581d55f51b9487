# Final stage

source flow/load.tcl
read_db $build/$::env(FINAL_INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Write the database and the DEF first, because extraction drops the
# router's patches
global_connect
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# Extract with the platform's rules, one set for both corners, and read
# the constraints once the tree's delays are known
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/6_final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Figures of the routed level
report_clock_tree "final"
report_block_clocks "final"
report_figures "final"
report_level_figures
set report $build/reports/6_final.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -scenes slow -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -scenes fast -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
