source [file join [file dirname [info script]] .. common open.tcl]
check_constraints

# Outline
# From the synthesis at REGIONS = 76: about 9,630 um2 of cells, taps and SRAMs
# as placed, and about 300 more from the tree and hold repair, make 56% of
# 149.4 x 118.8 um. The width is the first 144 um plus one 5.4 um strap pitch,
# so the M5 straps keep their place against the east pair of SRAMs, and the
# height is a whole number of 2.16 um steps (eight rows), so rail pairs and
# the vertical tracks of M3 to M6 all end on the edge.
set die_width 149.4
set die_height 118.8
# The rows begin one site in from the west edge and end where the site grid
# ends, 36 nm short of the east edge, so that no rail touches the die edge
# and becomes a pin.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0.054 0 149.364 $die_height] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# SRAMs
# Two pairs, flush with the south edge and with the west and east edges. The
# west member of each pair is mirrored, so that both pin edges of a pair face
# the channel between them. The SRAMs go west to east in name order, so
# slot[1:0] rises from west to east.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
    utl::error FLW 110 "Expected 4 SRAMs, found [llength $srams]."
}

set core_west [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_east [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set sram_width 16.72
set channel 16.0
set pair_width [expr {2 * $sram_width + $channel}]
set east_pair [expr {$core_east - $pair_width}]
set sram_x [list $core_west [expr {$core_west + $sram_width + $channel}] \
    $east_pair [expr {$east_pair + $sram_width + $channel}]]
foreach name $srams x $sram_x orient {MY R0 MY R0} {
    place_macro -macro_name $name -location [list $x 0] -orientation $orient -exact
}
check_macros

write_db $::env(OUTPUT_DB)
