source [file join [file dirname [info script]] .. common open.tcl]

set block [ord::get_db_block]

proc port_names {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Spine span
# The spine lies between the bank rows; its height on the west and east edges
# holds the link, clock, release, ring, reset and scan pins.
set row_top {}
set row_bottom {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hiu_bank"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        lappend row_top [ord::dbu_to_microns [$box yMax]]
    } else {
        lappend row_bottom [ord::dbu_to_microns [$box yMin]]
    }
}
set spine_south [tcl::mathfunc::max {*}$row_top]
set spine_north [tcl::mathfunc::min {*}$row_bottom]

# Scan ports by column
# The chains of the banks in columns 0 and 1 (banks 0, 1, 4 and 5) leave on
# the west edge. Across the die to the east edge their scan_out paths missed
# the functional 40% budget by up to 54 ps at placement.
set west_scan {}
foreach bank {0 1 4 5} {
    for {set chain [expr {6 * $bank}]} {$chain < 6 * $bank + 6} {incr chain} {
        lappend west_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
set east_scan {}
foreach name [port_names scan_in* scan_out*] {
    if {[lsearch -exact $west_scan $name] < 0} {
        lappend east_scan $name
    }
}

# West edge: links, clocks and the western scan chains
# The router sits west of the die; the link buffers are at the spine's west end.
set west_pins [concat [port_names link* core_clk ring_clk] $west_scan]
set_io_pin_constraint -pin_names $west_pins -region left:$spine_south-$spine_north

# East edge: release, ring, resets, scan enable and the other scan chains
set east_pins [concat [port_names rel_* ring_in_* ring_out_* core_rst_n ring_rst_n scan_en] $east_scan]
set_io_pin_constraint -pin_names $east_pins -region right:$spine_south-$spine_north

# Read ports
# Each bank's read pins lie on its outer edge, over its middle column; the
# top's read port goes straight beyond them, north for banks 4 to 7 and south
# for banks 0 to 3.
for {set bank 0} {$bank < 8} {incr bank} {
    set inst [$block findInst u_bank$bank]
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[string match rd_* [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
        }
    }
    set edge [expr {$bank < 4 ? "bottom" : "top"}]
    set region $edge:[tcl::mathfunc::min {*}$xs]-[tcl::mathfunc::max {*}$xs]
    set_io_pin_constraint -pin_names [port_names rd${bank}_*] -region $region
}

# Link and clock pins alternate between M4 and M6, so that the 878 of them fit
# on the spine's 64 um.
place_pins -hor_layers {M4 M6} -ver_layers M5

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
