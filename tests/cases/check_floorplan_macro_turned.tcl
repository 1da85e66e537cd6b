# expect: macros
# The west SRAM turned to R0, so that its pins face the die edge

set west ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ($west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin])} {
        set west $inst
    }
}
$west setPlacementStatus PLACED
$west setOrient R0
$west setPlacementStatus FIRM
