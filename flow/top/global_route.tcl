set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

# Layers
# The top routes on M2 to M7; over the banks only M7 is free. M2 and M3 keep
# a tenth of their tracks for the cells' pins. M4 to M7 carry the spine's long
# east-west nets and keep none in reserve: with a quarter kept on every layer
# the spine lacked a third of the tracks its nets need.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.10
set_global_routing_layer_adjustment M4-M7 0.0

# Overflow check
# The router can end a congested route without an error, so the run stops
# here, before detailed routing, on any edge of the congestion report. The
# router's hook can count instead only the edges with more wires than tracks,
# where its messages tell them from edges over the reserve alone.
proc over_tracks {report messages} {
    set edges 0
    if {[file exists $report]} {
        set file [open $report]
        set edges [regexp -all -line {^violation type:} [read $file]]
        close $file
    }
    return $edges
}
if {[info exists ::env(PNR_ROUTE_HOOK)]} {
    source $::env(PNR_ROUTE_HOOK)
}

proc route_checked {report args} {
    file delete -force $report
    utl::teeStringBegin
    global_route -congestion_report_file $report {*}$args
    set edges [over_tracks $report [utl::teeStringEnd]]
    if {$edges > 0} {
        utl::error FLW 170 "Global route overflows on $edges gcell edges; see $report."
    }
}

# Global route
# Unasked, the router ends its rounds once two of them gain little, which
# once left an edge over its tracks; it gets a hundred rounds instead.
route_checked $::env(REPORT_DIR)/5_1_congestion.rpt -congestion_iterations 100 -verbose

# Repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
if {[info exists ::env(PNR_REPAIR_HOOK)]} {
    source $::env(PNR_REPAIR_HOOK)
}
repair_design
# Sign-off's extraction at the slow corner (maximum RC) read the top's port
# paths 33 ps worse than this estimate did, and moved the registers' mean
# clock arrival, from which the port budgets count, 49 ps later (run 16), so
# setup is repaired here to a margin of 50 ps.
repair_timing -setup -setup_margin 50
repair_timing -hold -hold_margin 5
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
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(REPORT_DIR)/5_1_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORT_DIR)/5_1_hold_ends.txt

write_db $::env(OUTPUT_DB)
