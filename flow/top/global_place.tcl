source [file join [file dirname [info script]] .. common open.tcl]

# Keep-out at the banks' spine edges
# Each bank has about 300 pins on its spine edge, and the wires into them take
# the tracks of the first microns of spine. Cells are kept 2 um off that edge,
# where the global route ran over on M2 and M3 beside the pins of bank 5. The
# strips are soft, because the taps of the first row already stand in them.
set block [ord::get_db_block]
set depth [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hiu_bank"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set strip [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    } else {
        set strip [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    }
    $strip setSoft
}

# Keep-out under the M7 straps
# The grid's via stacks from the rails up to each M7 strap leave no M3 track
# under it, so a cell placed there has pins that wires can hardly reach; the
# global route ran over its tracks under the strap pair at x = 358.4 to
# 359.8 um. Soft strips keep the cells off the straps and the taps in place.
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                set strip [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                $strip setSoft
            }
        }
    }
}

# Placement
# The own logic fills about a fifth of the spine and margins. At the default
# target density of 0.7 the crossbar packed so tightly that its busiest gcells
# needed 115% of the tracks the router can fill, so the target is 0.55.
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUTPUT_DB)
