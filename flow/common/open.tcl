# Libraries, design and constraints for one layout stage

source [file join [file dirname [info script]] checks.tcl]

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}

read_constraints $::env(SDC)

# Wire values
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire is 51 ohm/um, as if on M2; the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# Cells kept out of repair
# Half-size cells crowd the pins, DFFHQx4 has no scan twin, and clock gates come from the RTL alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* SDFL*}
