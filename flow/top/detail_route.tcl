set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

# Detailed route
detailed_route -output_drc $::env(REPORT_DIR)/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas
# The kit's technology LEF has no antenna rules, so this is expected to find
# nothing; it runs so that a rule added later is not passed over.
check_antennas -report_file $::env(REPORT_DIR)/5_2_antenna.log

# Reports
global_connect
check_supply_pins
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $::env(OUTPUT_DB)
