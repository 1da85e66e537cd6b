source [file join [file dirname [info script]] .. common checks.tcl]

# One corner's libraries only: with several loaded, every view would get the
# slow corner's clock-to-output.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

# The constraints come without set_driving_cell, which the model would add to
# every arc from the clock port.
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $::env(SPEF)

# Timing view
write_timing_model -library_name $::env(VIEW_NAME) -cell_name hiu_bank $::env(OUTPUT_LIB)
