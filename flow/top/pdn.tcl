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
# M8/M9 mesh carries the current from the bumps to the M7 straps. The spine's
# rails reach the M7 straps by stacked vias.
#
# The drop analysis feeds each bank's current into its M6 pins along the
# bank's vertical centre line, and in run 18 half the grid's loss lay in those
# thin pins on the way to the nearest M7 strap (2.7% drop against 2.25%). So
# the M7 pitch is 5.18 um, a thirtieth of the column pitch, with the offset
# that puts a VDD and a VSS strap on either side of every bank's centre. The
# M8 and M9 pairs stand every 12.5 um at the layers' widest 2 um, since no
# signal uses those layers.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 5.18 -offset 2.514
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 5.0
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
