source [file join [file dirname [info script]] .. common open.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m9 [[ord::get_db_tech] findLayer M9]

# Mesh inside the die
# The M8 and M9 straps end 9 nm past the die's edges, which the router counts
# as violations, so they are cut back to the die. The straps below stay as
# they are, since their ends carry the via stacks of the outer rails.
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} {
                continue
            }
            set x0 [expr {max([$box xMin], [$die xMin])}]
            set y0 [expr {max([$box yMin], [$die yMin])}]
            set x1 [expr {min([$box xMax], [$die xMax])}]
            set y1 [expr {min([$box yMax], [$die yMax])}]
            if {$x0 != [$box xMin] || $y0 != [$box yMin] || $x1 != [$box xMax] || $y1 != [$box yMax]} {
                set layer [$box getTechLayer]
                set type [$box getWireShapeType]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
            }
        }
    }
}

# M9 straps by net
proc strap_centres {net layer} {
    set centres {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] $box]
            }
        }
    }
    return [lsort -integer -index 0 $centres]
}

# Bump grid
# Each rail's bumps stand on a 50 um square grid, and the VSS grid is shifted
# by 25 um both ways from the VDD grid. The twelve by six bumps of each rail
# are centred on the die. A bump is drawn as its 16 um pad footprint on the
# M9 strap of its own rail nearest to its column, so the grid is fed along
# the strap under the pad and not at one point.
set pitch 50.0
set pad 16.0
set columns 12
set rows 6
set x0 [expr {([ord::dbu_to_microns [$die dx]] - (2 * $columns - 1) * $pitch / 2) / 2}]
set y0 [expr {([ord::dbu_to_microns [$die dy]] - (2 * $rows - 1) * $pitch / 2) / 2}]
set shift(VDD) 0.0
set shift(VSS) [expr {$pitch / 2}]

set record [open $::env(BUMP_FILE) w]
puts $record "net\tx_um\ty_um\tpad_x0\tpad_y0\tpad_x1\tpad_y1"
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps [strap_centres $net $m9]
    if {[llength $straps] == 0} {
        utl::error FLW 160 "$name has no M9 straps to land its bumps on."
    }
    set bterm [lindex [$net getBTerms] 0]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }

    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round(($x0 + $shift($name) + $column * $pitch) * $dbu)}]
        set nearest [lindex [lsort -integer -index 0 [lmap strap $straps {
            list [expr {abs([lindex $strap 0] - $x)}] [lindex $strap 1]
        }]] 0 1]
        for {set row 0} {$row < $rows} {incr row} {
            set y [expr {round(($y0 + $shift($name) + $row * $pitch) * $dbu)}]
            set half [expr {round($pad * $dbu / 2)}]
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m9 [$nearest xMin] [expr {$y - $half}] [$nearest xMax] [expr {$y + $half}]
            $bpin setPlacementStatus FIRM
            set x_um [ord::dbu_to_microns [expr {([$nearest xMin] + [$nearest xMax]) / 2}]]
            puts $record [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $name $x_um [ord::dbu_to_microns $y] \
                [expr {$x_um - $pad / 2}] [ord::dbu_to_microns [expr {$y - $half}]] \
                [expr {$x_um + $pad / 2}] [ord::dbu_to_microns [expr {$y + $half}]]]
        }
    }
    utl::info FLW 161 "$name: [llength [$bterm getBPins]] bump pads on M9."
}
close $record

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
