set ::clock_tree_built 1
source [file join [file dirname [info script]] .. $::env(LEVEL) open_corners.tcl]
source [file join [file dirname [info script]] hold_inputs.tcl]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup and hold repair behind the tree
# Setup keeps the released margin, counted at 1.000 ns. Hold is repaired on
# the propagated tree to the margin that doc/plan.rst derives, with more on
# the input ports, and the repair keeps nothing in hand where an end already
# meets it. The tree cells are locked at their released places.
if {[info exists ::env(PNR_REPAIR_HOOK)]} {
    source $::env(PNR_REPAIR_HOOK)
}
set hold_options {}
if {[info exists ::env(PNR_HOLD_HOOK)]} {
    source $::env(PNR_HOLD_HOOK)
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set_input_hold [expr {-$::env(PORT_HOLD_EXTRA)}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$hold_options
set_input_hold 0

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
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORT_DIR)/4_3_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORT_DIR)/4_3_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/4_3_limits.txt

write_db $::env(OUTPUT_DB)
