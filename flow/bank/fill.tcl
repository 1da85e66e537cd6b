set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

# Fill
# Every gap in the rows gets a filler of its neighbours' threshold voltage,
# so that wells and implants run unbroken; the taps stay where they are.
# Fillers carry no metal but their rails, so they go in after routing.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
check_supply_pins

write_db $::env(OUTPUT_DB)
