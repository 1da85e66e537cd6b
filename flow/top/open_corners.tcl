# The top's design at the slow and the fast corner, for the stages from the clock tree on

source [file join [file dirname [info script]] .. common checks.tcl]

define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)

# The fast library groups one arc of its XOR and XNOR cells apart from the
# slow one, and the timer warns of it per cell (STA-1122) at its first update.
# Behind the tree that update comes inside read_sdc, where the constraint
# check would count the warnings, so they are silenced. So is the note that
# each bank's node_id pins are tied (STA-3793), since the top ties them to the
# bank's number on purpose.
suppress_message STA 1122
suppress_message STA 3793

# Once the tree stands, the port delays count from the registers' mean clock
# arrival, so the constraints must be read after ::clock_tree_built is set.
read_constraints $::env(SDC)

# Wire values
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire is 51 ohm/um, as if on M2; the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# Cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* SDFL*}

# Scan paths
# The functional constraints hold scan_en low. It is freed here so that the
# shift paths from each flip-flop's QN to the next one's SI get hold repair;
# scan_en itself has no input delay in this mode and stays untimed.
unset_case_analysis [get_ports scan_en]
