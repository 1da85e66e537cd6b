source [file join [file dirname [info script]] .. common open.tcl]

# Abstract for the top
# Taken from the placed bank, so the top can be planned before the bank is
# routed. Every layer that the bank uses is blocked over its whole area, and
# only the pins stay open.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
