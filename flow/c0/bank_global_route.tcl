set ::clock_tree_built 1
source [file join [file dirname [info script]] .. bank open_corners.tcl]

# Layers
# As in the released bank: signals on M2 to M6 and the tree on M4 to M6.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10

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
# No repair here: the clock estimate on the global routes is not the
# extracted tree's, so hold waits for the extraction after detailed routing.
route_without_overflow -congestion_iterations 100 -congestion_report_file $::env(REPORT_DIR)/5_1_congestion.rpt -verbose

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
