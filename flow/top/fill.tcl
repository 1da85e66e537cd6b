set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

# Filler cells
# Every row gap is filled, so that the wells and implants run on; decap cells
# are left out, because their metal could break spacing to wires already routed.
# Both threshold voltages are given, so that each gap takes its neighbours' implant.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supply_pins

write_db $::env(OUTPUT_DB)
