source [file join [file dirname [info script]] .. top open_corners.tcl]

# Clock trees
# The released trees: the same cells, options and views as the released top,
# on its placement. Repair follows in stages of its own.
set tree_options {}
if {[info exists ::env(PNR_TREE_HOOK)]} {
    source $::env(PNR_TREE_HOOK)
}
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L {*}$tree_options

# Banks on this stepping's abstract
# The abstract is read as a library of its own beside A0's, and the banks
# swap to it. Pins and outline are A0's; the edge obstructions are this
# stepping's bank metal.
read_lef -library $::env(BANK_LEF)
set bank_master [[[ord::get_db] findLib [file rootname [file tail $::env(BANK_LEF)]]] findMaster hiu_bank]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "hiu_bank" && ![$inst swapMaster $bank_master]} {
        utl::error FLW 220 "[$inst getName] does not take the bank's new abstract."
    }
}

# Tree reports
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $::env(REPORT_DIR)/4_1_clock_skew.txt
report_clock_latency > $::env(REPORT_DIR)/4_1_clock_latency.txt

write_db $::env(OUTPUT_DB)
