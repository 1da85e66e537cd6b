source [file join [file dirname [info script]] .. common open.tcl]

# Taps
# The channels between the SRAMs of a pair are 16 um wide, so the halo must
# stay under 1 um in x: rows under 14 um beside a macro get no taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 0.5 -halo_width_y 1.08

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps
# M5 straps cross every SRAM's M4 supply rails. Their offset keeps each pair at
# least 0.7 um from the SRAM edges, where the vias to the rails would be cut
# short. The M6 straps are the bank's supply pins, for the top's M7 straps.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.62
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins
define_pdn_grid -name sram -macro -cells fakeram_256x128 -halo 0.5
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Supply pins on M6 alone
# pdngen also makes pins of M5 strap ends that touch the south die edge in the
# channels; the top must land on the M6 straps only, so those are dropped.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set kept {}
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M6"} {
                    lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
            set new_pin [odb::dbBPin_create $bterm]
            foreach box $kept {
                odb::dbBox_create $new_pin {*}$box
            }
            $new_pin setPlacementStatus FIRM
        }
    }
}

check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
