set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

# Final views
# Written before extraction, which drops the router's patches from the
# database. The netlist leaves out the fillers.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} \
    $::env(OUTPUT_NETLIST)

# Parasitics
# ASAP7 has one set of extraction rules, so one file serves both corners, but
# it is read for each corner on its own, as sign-off times them.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
read_spef -corner slow $::env(OUTPUT_SPEF)
read_spef -corner fast $::env(OUTPUT_SPEF)

# Reports
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_clock_skew
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORT_DIR)/6_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(REPORT_DIR)/6_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $::env(REPORT_DIR)/6_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/6_limits.txt
