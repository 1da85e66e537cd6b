set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

# Detailed route
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $::env(REPORT_DIR)/5_2_route_drc.rpt -verbose 1

# Antennas
# The router mends antenna faults at the end of its run. ASAP7's technology
# LEF has no antenna rules, so this check finds none, and any fault it finds
# on another kit stops the stage.
set antenna_faults [check_antennas -report_file $::env(REPORT_DIR)/5_2_antennas.txt]
if {$antenna_faults > 0} {
    utl::error FLW 160 "$antenna_faults nets break the antenna rules after routing."
}

write_db $::env(OUTPUT_DB)
