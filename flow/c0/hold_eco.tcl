# Hold repair on the extracted routed level
#
# Hold was repaired behind the tree on estimated wires. Here the routed level
# is extracted and timed, the ends that still miss the margin get buffers,
# and only the nets whose pins changed or moved are routed again.

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common checks.tcl]

define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
suppress_message STA 1122
suppress_message STA 3793

# Extracted wires
# The technology LEF gives the cut layers no resistance; they take the
# platform's values (setRC.tcl).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set spef [file rootname $::env(OUTPUT_DB)].spef
proc extract_and_read {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
extract_and_read $spef

# The constraints come after the extraction, so that the port budgets count
# from the mean clock arrival of the routed tree, as in sign-off.
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* SDFL*}
source [file join [file dirname [info script]] hold_inputs.tcl]

proc report_hold {title} {
    puts "hold ($title)"
    foreach corner {fast slow} {
        report_checks -path_delay min -scenes $corner -format slack_only
    }
    report_checks -path_delay max -scenes slow -format slack_only
}
report_hold "routed, functional mode"
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $::env(REPORT_DIR)/5_4_hold_before.txt

# Cells and places before the repair
set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair
# With scan_en freed the shift paths from QN to SI are repaired too.
global_route -start_incremental
if {[info exists ::env(PNR_REPAIR_HOOK)]} {
    source $::env(PNR_REPAIR_HOOK)
}
set hold_options {}
if {[info exists ::env(PNR_HOLD_HOOK)]} {
    source $::env(PNR_HOLD_HOOK)
}
unset_case_analysis [get_ports scan_en]
set_input_hold [expr {-$::env(PORT_HOLD_EXTRA)}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$hold_options
set_input_hold 0
detailed_placement
check_placement -verbose

# Nets to route again: those of each new, resized or moved cell
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        dict set touched [$net getName] $net
    }
}
set added [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $before]}]
utl::info FLW 180 "Hold repair: $added cells added, [dict size $touched] nets to route again."
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/5_4_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORT_DIR)/5_4_antenna.log
global_connect
check_supply_pins

# Timing on the new extraction
extract_and_read $spef
set_case_analysis 0 [get_ports scan_en]
report_hold "after the repair, functional mode"
unset_case_analysis [get_ports scan_en]
report_hold "after the repair, scan_en free"
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $::env(REPORT_DIR)/5_4_hold_after.txt
report_checks -path_delay min -scenes slow -group_path_count 20 -format end >> $::env(REPORT_DIR)/5_4_hold_after.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $::env(REPORT_DIR)/5_4_setup_after.txt
report_design_area

write_db $::env(OUTPUT_DB)
