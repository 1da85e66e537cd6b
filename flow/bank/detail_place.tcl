source [file join [file dirname [info script]] .. common open.tcl]

# Port buffers
# Every port that switches gets a buffer of its own, so that the top sees one
# load and one driver per pin.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# Repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supply_pins
check_constraints

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORT_DIR)/3_3_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(REPORT_DIR)/3_3_setup_paths.txt

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
