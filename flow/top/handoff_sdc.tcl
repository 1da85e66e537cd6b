source [file join [file dirname [info script]] .. common checks.tcl]

# The mode's constraints as the timer holds them on the final layout, with
# every port budget written out against its reference register
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
# The top ties each bank's node_id pins to its number, on purpose (STA-3793).
suppress_message STA 3793

# The parasitics come first, since the port budgets' reference register is
# chosen by its clock arrival on the routed wires.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
write_sdc -no_timestamp $::env(OUTPUT_SDC)
