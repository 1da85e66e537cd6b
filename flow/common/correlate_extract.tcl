# Extraction of a routed level as sign-off reads it

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

# Cut resistance
# The technology LEF gives the cut layers none, and without them the wires of
# a net lose about half their resistance (the bank's sum of resistors fell to
# 58%). The values are the platform's, in ohms a cut, as setRC.tcl gives them
# to the estimates.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(OUTPUT_SPEF)

# The timing sessions read this database, which is quicker than the DEF.
write_db $::env(OUTPUT_DB)
