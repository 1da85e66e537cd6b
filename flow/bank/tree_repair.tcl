set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup and hold repair
# Setup is repaired at the slow corner with 45 ps in hand, the room that the
# 1.0 GHz ECO needs; hold at both corners with 6 ps in hand, since the flat
# timing of the hierarchy reads hold inside a block a few ps worse. The SRAM
# inputs ask 50 ps of hold at every corner.
if {[info exists ::env(PNR_REPAIR_HOOK)]} {
    source $::env(PNR_REPAIR_HOOK)
}
repair_design
repair_timing -setup -setup_margin 45
repair_timing -hold -hold_margin 6

# Legal placement
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORT_DIR)/4_2_setup_ends.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $::env(REPORT_DIR)/4_2_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/4_2_limits.txt

write_db $::env(OUTPUT_DB)
