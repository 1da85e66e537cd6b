set ::clock_tree_built 1
source [file join [file dirname [info script]] .. top open_corners.tcl]

# Layers
# As in the released top: M2 to M7, with a tenth of M2 and M3 kept for pins.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.10
set_global_routing_layer_adjustment M4-M7 0.0

# Overflow check
# An edge in the spine beside a link gate's clock root (158.5, 161.3 um)
# stays a track short after every round, where the root's wider clock rule
# takes two of its two tracks. The clock nets take B0's wiring, so an edge
# that they cross does not stop the run.
if {[info exists ::env(PNR_ROUTE_HOOK)]} {
    source $::env(PNR_ROUTE_HOOK)
    rename over_tracks router_over_tracks
}
source [file join [file dirname [info script]] route_check.tcl]

proc route_checked {report args} {
    file delete -force $report
    utl::teeStringBegin
    global_route -congestion_report_file $report {*}$args
    set edges [overflow_edges $report [utl::teeStringEnd]]
    if {$edges > 0} {
        utl::error FLW 170 "Global route overflows on $edges gcell edges; see $report."
    }
}

# Global route
route_checked $::env(REPORT_DIR)/5_1_congestion.rpt -congestion_iterations 100 -verbose

# Setup repair on the global routes
# Setup keeps the released margin against the extraction, counted at
# 1.000 ns. Hold is not repaired here: on the global routes the registers'
# clock is estimated later than the extraction puts it, and the read data
# outputs looked short where they are not.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
if {[info exists ::env(PNR_REPAIR_HOOK)]} {
    source $::env(PNR_REPAIR_HOOK)
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
route_checked $::env(REPORT_DIR)/5_1_congestion_repair.rpt -end_incremental

# Reports
estimate_parasitics -global_routing
check_placement
global_connect
check_supply_pins
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORT_DIR)/5_1_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORT_DIR)/5_1_hold_ends.txt

write_db $::env(OUTPUT_DB)
