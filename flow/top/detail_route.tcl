set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

# Detailed route
detailed_route -output_drc $::env(REPORT_DIR)/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas
# The kit's technology LEF has no antenna rules, so this is expected to find
# nothing; it runs so that a rule added later is not passed over.
check_antennas -report_file $::env(REPORT_DIR)/5_2_antenna.log

global_connect
check_supply_pins

# The router's violations stand in its report and log; timing on extracted
# wires is reported at the final stage.
write_db $::env(OUTPUT_DB)
