source [file join [file dirname [info script]] .. common open.tcl]

# Abstract for the top
# Every layer that the bank uses is blocked over its whole area, and only the
# pins stay open.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)

# The bank's own metal, shape by shape and without bloat, from which the top's
# copy of the abstract takes the M5 and M6 shapes along the pin edges
# (flow/top/bank_abstract.tcl)
write_abstract_lef -bloat_factor 0 $::env(OUTPUT_SHAPES_LEF)
