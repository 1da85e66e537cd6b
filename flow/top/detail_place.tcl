source [file join [file dirname [info script]] .. common open.tcl]

# Port buffers and repair
# scan_en is held low by case analysis, which keeps buffering and repair off
# its net. It is lifted for them, so that the enable gets a buffer tree to
# its 12,600 flip-flops.
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout -separation 1

# Setup repair
# The router's own repair settings come from its hook, where it has one.
if {[info exists ::env(PNR_REPAIR_HOOK)]} {
    source $::env(PNR_REPAIR_HOOK)
}
estimate_parasitics -placement
repair_timing -setup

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
