source [file join [file dirname [info script]] .. common open.tcl]

# Placement
# The own logic fills about a fifth of the spine and margins, so the default
# target density keeps each unit close to its pins and banks.
global_placement -timing_driven -routability_driven -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_DB)
