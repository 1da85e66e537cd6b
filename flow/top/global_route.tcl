set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

# Layers
# The top routes on M2 to M7; over the banks only M7 is free. M2 and M3 keep
# 15% of their tracks for the cells' pins. M4 to M7 carry the spine's long
# east-west nets and keep none in reserve: with a quarter kept on every layer
# the spine lacked a third of the tracks its nets need, and with 5% on M4 to
# M7 the route still ran over by one track on 465 M6 edges.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.0

# Overflow check
# The router can end a congested route without an error, so its congestion
# report decides: any overflow stops the run here, before detailed routing.
proc check_overflow {report} {
    set edges 0
    if {[file exists $report]} {
        set file [open $report]
        set edges [regexp -all -line {^violation type:} [read $file]]
        close $file
    }
    if {$edges > 0} {
        utl::error FLW 170 "Global route leaves $edges congested gcell edges; see $report."
    }
}

# Global route
set report $::env(REPORT_DIR)/5_1_congestion.rpt
file delete -force $report
global_route -congestion_report_file $report -verbose
check_overflow $report

# Repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
if {[info exists ::env(PNR_REPAIR_HOOK)]} {
    source $::env(PNR_REPAIR_HOOK)
}
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
set report $::env(REPORT_DIR)/5_1_congestion_repair.rpt
file delete -force $report
global_route -end_incremental -congestion_report_file $report
check_overflow $report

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
