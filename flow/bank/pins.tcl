source [file join [file dirname [info script]] .. common open.tcl]

set block [ord::get_db_block]
set core_east [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set die_top [[$block getDieArea] yMax]

# Middle column
# Its edges are the inner edges of the two SRAM pairs.
set west_edges {}
set east_edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box xMax]] < $core_east / 2} {
        lappend west_edges [ord::dbu_to_microns [$box xMax]]
    } else {
        lappend east_edges [ord::dbu_to_microns [$box xMin]]
    }
}
set middle_west [tcl::mathfunc::max {*}$west_edges]
set middle_east [tcl::mathfunc::min {*}$east_edges]

# Free M5 tracks
# A pin on or beside a supply strap could not be reached from inside, so the
# straps, the gap of each pair and two pitches on either side are taken out.
set layer [[ord::get_db_tech] findLayer M5]
set spacing [expr {2 * [$layer getPitch]}]
set strap_spans {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
                lappend strap_spans [list [expr {[$wire xMin] - $spacing}] [expr {[$wire xMax] + $spacing}]]
            }
        }
    }
}
set tracks {}
set track_grid [$block findTrackGrid $layer]
foreach x [$track_grid getGridX] {
    set free 1
    foreach span $strap_spans {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            set free 0
            break
        }
    }
    if {$free} {
        lappend tracks $x
    }
}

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

# Places the pins in the given order, west to east and evenly spread over the
# free tracks between two x positions, at least two tracks apart.
proc place_pin_row {names edge x_from x_to} {
    global tracks die_top
    set slots {}
    foreach x $tracks {
        if {$x >= [ord::microns_to_dbu $x_from] && $x <= [ord::microns_to_dbu $x_to]} {
            lappend slots $x
        }
    }
    set count [llength $names]
    if {[llength $slots] < 2 * $count} {
        utl::error FLW 111 "$count pins do not fit between $x_from and $x_to um on the $edge edge."
    }
    set step [expr {double([llength $slots] - 1) / max(1, $count - 1)}]
    set y [expr {$edge eq "north" ? [ord::dbu_to_microns $die_top] - 0.042 : 0.042}]
    for {set i 0} {$i < $count} {incr i} {
        set x [lindex $slots [expr {int(round($i * $step))}]]
        place_pin -pin_name [lindex $names $i] -layer M5 \
            -location [list [ord::dbu_to_microns $x] $y] -pin_size {0.024 0.084}
    }
}

# Pins
# They go in after the grid, so that they keep clear of the M5 straps.
# North (spine) edge, west to east: the write bus beside the ingress queue,
# then clocks, resets, ring and scan over the middle column, then count,
# clear and done beside the counters. The read port sits on the south edge of
# the middle column. Every bus is kept in bit order.
set write_pins [concat wr_valid [port_names wr_data*] wr_credit]
place_pin_row $write_pins north 1 [expr {$middle_west + 6}]

set middle_pins [concat \
    [port_names ring_in_*] ring_clk ring_reset [port_names node_id* scan_*] \
    core_clk core_reset map_ready [port_names ring_out_*]]
place_pin_row $middle_pins north [expr {$middle_west + 7}] [expr {$middle_east - 7}]

set count_pins [concat [port_names cnt_* clr_*] [port_names done*]]
place_pin_row $count_pins north [expr {$middle_east - 6}] [expr {$core_east - 1}]

set read_pins [concat rd_req_valid rd_req_ready [port_names rd_req_slot*] \
    rd_data_valid [port_names {rd_data\[*}]]
place_pin_row $read_pins south [expr {$middle_west + 1}] [expr {$middle_east - 1}]

set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            utl::error FLW 112 "[$bterm getName] has no place on the edge."
        }
        incr placed
    }
}
utl::info FLW 113 "$placed pins placed."

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
