set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

# Hand-off views
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(OUTPUT_NETLIST)

# Extracted timing
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
# The timer sees the extracted wires only once they are read back.
read_spef -corner slow $::env(OUTPUT_SPEF)
read_spef -corner fast $::env(OUTPUT_SPEF)
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORT_DIR)/6_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(REPORT_DIR)/6_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORT_DIR)/6_hold_ends.txt
report_clock_skew > $::env(REPORT_DIR)/6_clock_skew.txt
report_design_area
