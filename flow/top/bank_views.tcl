source [file join [file dirname [info script]] .. common open.tcl]

# Timing view
# Written from the placed bank, so the top can be placed before the bank is
# routed. Only one corner's libraries are loaded in this session, because with
# several loaded every view gets the slow corner's clock-to-output.
estimate_parasitics -placement
write_timing_model -library_name $::env(VIEW_NAME) -cell_name hiu_bank $::env(OUTPUT_LIB)
