set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

# Layers
# Signals on M2 to M6 and the tree on M4 to M6; M7 and up belong to the top,
# which crosses the bank there.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M4 0.25
# M5 and M6 reach no cell pins, so less of them is held back. M6 is also the
# only horizontal layer over the SRAMs, whose obstruction covers M1 to M4.
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10

# Overflow in the router's final congestion report
# The router ends without an error on edges that are over their adjusted
# capacity but still have free tracks, so its total is read and held to 0.
proc route_without_overflow {args} {
    utl::teeStringBegin
    global_route {*}$args
    set messages [utl::teeStringEnd]
    set overflow 0
    foreach {line total} [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $messages] {
        set overflow $total
    }
    if {[regexp {GRT-9010} $messages] || $overflow > 0} {
        utl::error FLW 150 "Global routing leaves an overflow of $overflow."
    }
    utl::info FLW 151 "Global routing overflow: $overflow."
}

# Global route
# The router's early end stopped it after six rounds while the overflow was
# still falling, so it gets a fixed number of rounds instead.
route_without_overflow -congestion_iterations 100 -congestion_report_file $::env(REPORT_DIR)/5_1_congestion.rpt -verbose

# Timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Hold repair
# Routed wires take a few ps of hold from the fast corner, so hold is repaired
# again on the global routes; setup keeps its margin here and is not touched.
global_route -start_incremental
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
route_without_overflow -end_incremental

# Reports
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORT_DIR)/5_1_setup_ends.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $::env(REPORT_DIR)/5_1_hold_ends.txt

write_db $::env(OUTPUT_DB)
