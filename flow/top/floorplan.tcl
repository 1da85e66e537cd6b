source [file join [file dirname [info script]] .. common open.tcl]
check_constraints

# Banks
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hiu_bank"} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
    utl::error FLW 140 "Expected 8 banks, found [llength $banks]."
}
set bank_master [[ord::get_db] findMaster hiu_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# Outline
# Four columns of banks 6 um apart and 6 um from the west and east edges,
# two rows around the 80 um spine. The height is rounded up to whole 2.16 um
# steps (eight rows), and the rest is shared by the north and south margins,
# which hold the read ports' buffers.
# The spine's height is set by its horizontal tracks, since no horizontal
# layer crosses the banks. Between x = 100 and 200 um about 2,300 nets cross
# it, and at 64 um the global route overflowed there by up to 330 tracks a
# column, so it is 80 um.
set channel 6.0
set spine 80.0
set step 2.16
set die_width [expr {4 * $bank_width + 5 * $channel}]
set die_height [expr {$step * ceil((2 * $bank_height + $spine + 2 * $channel) / $step)}]
set margin [expr {($die_height - 2 * $bank_height - $spine) / 2}]
set site_width 0.054
set core_east [expr {$site_width * floor($die_width / $site_width)}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $site_width 0 $core_east $die_height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Bank places
# Banks 0 to 3 form the lower row, west to east, in R0. Banks 4 to 7 form the
# upper row in MX, so every spine edge faces the spine. Columns start on
# multiples of 0.048 um, so the banks' M5 pins stay on the top's M5 tracks.
# The bank is 149.4 um wide, half a pitch off that grid, so the columns are
# rounded down to it and the channels come out at 5.976 or 6.024 um; unrounded,
# the pins of banks 1, 3, 5 and 7 lay between tracks and the router found no
# way into them.
set spine_south [expr {$margin + $bank_height}]
set spine_north [expr {$spine_south + $spine}]
set m5_pitch 0.048
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$m5_pitch * floor(($channel + $column * ($bank_width + $channel)) / $m5_pitch + 1e-6)}]
    place_macro -macro_name u_bank$column -location [list $x $margin] -orientation R0 -exact
    place_macro -macro_name u_bank[expr {$column + 4}] -location [list $x $spine_north] -orientation MX -exact
}
check_macros

write_db $::env(OUTPUT_DB)
