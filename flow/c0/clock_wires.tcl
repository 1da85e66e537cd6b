set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common checks.tcl]

# Design with the released clock wiring
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_def $::env(INPUT_DEF)
suppress_message STA 1122
suppress_message STA 3793
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Supply connections
# The rules of the power grid stage live in the database, not in DEF.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins

set clock_nets 0
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_nets
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
}
utl::info FLW 230 "$routed of $clock_nets clock nets carry the released wiring."
if {$routed != $clock_nets} {
    utl::error FLW 231 "[expr {$clock_nets - $routed}] clock nets have no wiring."
}

# Global route again
# A design read from DEF has no routing guides. The clock nets keep their
# wires, which detailed routing loads as they are.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layers adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
if {[info exists ::env(PNR_ROUTE_HOOK)]} {
    source $::env(PNR_ROUTE_HOOK)
    rename over_tracks router_over_tracks
}
source [file join [file dirname [info script]] route_check.tcl]
set report $::env(REPORT_DIR)/5_2_congestion.rpt
file delete -force $report
utl::teeStringBegin
global_route -congestion_report_file $report -congestion_iterations 100 -verbose
set edges [overflow_edges $report [utl::teeStringEnd]]
if {$edges > 0} {
    utl::error FLW 232 "Global route overflows on $edges gcell edges; see $report."
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_db $::env(OUTPUT_DB)
