source [file join [file dirname [info script]] .. common checks.tcl]

# One corner's libraries, the banks' view of that corner among them
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

# Constraints without set_driving_cell, which the model would add to every arc
# from the clock ports
# The top ties each bank's node_id pins to its number, on purpose (STA-3793).
suppress_message STA 3793
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $::env(SPEF)

# Timing view
write_timing_model -library_name $::env(VIEW_NAME) -cell_name hiu_top $::env(OUTPUT_LIB)
