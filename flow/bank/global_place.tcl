source [file join [file dirname [info script]] .. common open.tcl]

# Placement
# The SRAMs take a third of the core, so the logic has room: a target below
# the local density keeps the queue, map and counters near their pins.
global_placement -timing_driven -routability_driven -density 0.5 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_DB)
