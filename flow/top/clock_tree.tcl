source [file join [file dirname [info script]] open_corners.tcl]

# Clock trees
# core_clk enters on the west edge beside the spine and runs along it to the
# eight banks' clock pins, which sit on their spine edges, and to the top's
# own registers; ring_clk takes the same way to the banks' ring_clk pins.
# Each bank's own insertion delay stands in its timing view as its clock
# tree path, and the builder starts the bank's branch that much earlier.
# The router's own options for the trees come from its hook.
set tree_options {}
if {[info exists ::env(PNR_TREE_HOOK)]} {
    source $::env(PNR_TREE_HOOK)
}
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L {*}$tree_options

# Constraints behind the tree
# The port delays now count from the mean clock arrival of the registers.
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Tree reports
estimate_parasitics -placement
report_clock_skew > $::env(REPORT_DIR)/4_2_clock_skew.txt
report_clock_latency > $::env(REPORT_DIR)/4_2_clock_latency.txt
foreach pin [get_pins {u_bank*/core_clk u_bank*/ring_clk}] {
    report_arrival -scene slow $pin
}

# Setup and hold repair
# Both corners are loaded, so hold is repaired at the fast corner and setup
# at the slow one in the same pass.
if {[info exists ::env(PNR_REPAIR_HOOK)]} {
    source $::env(PNR_REPAIR_HOOK)
}
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5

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
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORT_DIR)/4_2_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORT_DIR)/4_2_hold_ends.txt

write_db $::env(OUTPUT_DB)
