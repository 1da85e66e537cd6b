source [file join [file dirname [info script]] .. common open.tcl]

# Abstract for the top
# Every layer that the bank uses is blocked over its whole area, and only the
# pins stay open.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
