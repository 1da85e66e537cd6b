source [file join [file dirname [info script]] .. common open.tcl]

# Taps
# Rows are cut 6.1 um around every bank, so the 6 um channels and the west
# and east margins keep no row: their pieces would be too short for a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 6.1 -halo_width_y 1.08

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails, straps and mesh
# M7 runs north-south over the whole die and lands on the banks' M6 pins; the
# M8/M9 mesh follows the 50 um bump pitch and carries the current to the M7
# straps. The spine's rails reach the M7 straps by stacked vias.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
# The rail stacks' V6 cuts get the same wider pitch as the bank pins' arrays:
# at pdngen's own 34 nm they broke the deck's 45 nm V6 spacing (run 16).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Via arrays between M8 and M9 are spaced out, or their cuts break the deck's spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank supply pins
# pdngen's V6 cuts stand closer than the deck allows, so the M6 to M7 arrays
# get a wider cut pitch.
define_pdn_grid -name bank -macro -cells hiu_bank
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
