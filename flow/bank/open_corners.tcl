# The bank at the slow and the fast corner, for the stages from the clock tree on

source [file join [file dirname [info script]] .. common checks.tcl]

define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)

# The fast corner's XOR and XNOR cells group one arc differently from the slow
# ones, which the timer reports for each cell (STA-1122) at its first update.
# Those arcs are timed from the fast library's own groups, so the warning is
# silenced here, or the constraint check below would count it.
suppress_message STA 1122

# Behind the tree the port delays count from the registers' mean clock
# arrival, so a stage that opens a clocked database sets ::clock_tree_built
# before it sources this file.
read_constraints $::env(SDC)

# Wire values
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire is 51 ohm/um, as if on M2; the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# Cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* SDFL*}

# Scan paths
# The functional constraints hold scan_en low, which would leave the shift
# paths from each flip-flop's QN to the next one's SI without hold repair.
# It is freed here; scan_en has no input delay in this mode and stays untimed.
unset_case_analysis [get_ports scan_en]
