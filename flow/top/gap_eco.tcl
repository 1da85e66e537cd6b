# Gap repair on the routed top
#
# The ASAP7 design rule manual (section 3.12) asks 25 nm between an M1, M2 or
# M3 edge of 36 nm or less and a longer one (M*.S.2). The router keeps the
# technology LEF's rules, whose end-of-line rule takes an edge as a line end
# only below 25 nm, so it keeps only 18 nm from edges of 25 to 36 nm. Two
# kinds of metal beside the top's wires have such edges or lie where the
# router does not see them:
# - the M3 landings of the top's own supply via stacks, 34 nm high;
# - the banks' own metal outside their outline: the rails along the north
#   and south edges and the via stacks on them reach 9 to 17 nm beyond it
#   (23 nm on M5), while the top routes to an abstract whose obstructions
#   are clipped to the outline (flow/top/bank_abstract.tcl).
# This stage lays an obstruction over each of those shapes, on M1 to M3 7 nm
# wider on every side, so that the router's 18 nm to the obstruction gives
# 25 nm to the metal; routes again every signal net that has a shape on the
# same layer within reach of one; and removes the obstructions before the
# database is written. No cell moves. The whole-layout gap check
# (scripts/metal_gaps.drc, make metal-gaps) judges the result.
#
# Inputs: INPUT_DB, OUTPUT_DB, REPORT_DIR, the top's corners (open_corners.tcl)
# and BANK_SHAPES_LEF, the bank's abstract without bloat.

set ::clock_tree_built 1
source [file join [file dirname [info script]] open_corners.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc nm {value} {
    return [expr {round($value * $::dbu / 1000.0)}]
}
set short_edge [nm 36]
# Per layer: the obstruction's margin beyond the metal, and the distance
# within which a signal shape is routed again. M1 to M3 take 7 nm, so that the
# router's 18 nm becomes the manual's 25 nm, and 25 nm. M4 and M5, whose
# spacing rules do not depend on edge lengths, take the metal as it is, and
# 40 nm, their largest spacing.
set halo [dict create M1 [nm 7] M2 [nm 7] M3 [nm 7] M4 0 M5 0]
set reach [dict create M1 [nm 25] M2 [nm 25] M3 [nm 25] M4 [nm 40] M5 [nm 40]]
set max_reach [nm 40]
# Layers whose supply landings of the top are kept out (the check found M1
# and M2 clean), and layers of the banks' metal beyond the outline
set landing_layers {M3}
set bank_layers {M1 M2 M3 M4 M5}

# Shapes to keep out: {layer x0 y0 x1 y1} in database units
set keep {}

# The top's supply via landings with a side of 36 nm or less
set landings 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set boxes [$sbox getViaBoxes]
            } else {
                set boxes [list $sbox]
            }
            foreach box $boxes {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $landing_layers} {
                    continue
                }
                set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
                if {min($x1 - $x0, $y1 - $y0) <= $short_edge} {
                    lappend keep [list $layer $x0 $y0 $x1 $y1]
                    incr landings
                }
            }
        }
    }
}

# The banks' metal beyond their outline, from the unbloated abstract
proc bank_overhang {path layers} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set rects {}
    set in_obs 0
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
            continue
        }
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
            continue
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        }
        if {!$in_obs} continue
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
        if {$layer ni $layers} continue
        if {[regexp {^\s*POLYGON\s} $line]} {
            utl::error FLW 190 "$path has a polygon on $layer, which this stage does not read."
        }
        if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} continue
        if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
            lappend rects [list $layer $x0 $y0 $x1 $y1]
        }
    }
    if {![info exists width]} {
        utl::error FLW 191 "$path gives no SIZE."
    }
    return [list $width $height $rects]
}
lassign [bank_overhang $::env(BANK_SHAPES_LEF) $bank_layers] bank_width bank_height overhang
set bank_shapes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hiu_bank"} {
        continue
    }
    lassign [$inst getLocation] lx ly
    set orient [$inst getOrient]
    foreach rect $overhang {
        lassign $rect layer x0 y0 x1 y1
        set x0 [expr {$lx + [nm [expr {$x0 * 1000}]]}]
        set x1 [expr {$lx + [nm [expr {$x1 * 1000}]]}]
        switch $orient {
            R0 {
                set y0n [expr {$ly + [nm [expr {$y0 * 1000}]]}]
                set y1n [expr {$ly + [nm [expr {$y1 * 1000}]]}]
            }
            MX {
                set y0n [expr {$ly + [nm [expr {($bank_height - $y1) * 1000}]]}]
                set y1n [expr {$ly + [nm [expr {($bank_height - $y0) * 1000}]]}]
            }
            default {
                utl::error FLW 192 "[$inst getName] is placed $orient; this stage reads R0 and MX alone."
            }
        }
        lappend keep [list $layer $x0 $y0n $x1 $y1n]
        incr bank_shapes
    }
}
utl::info FLW 193 "Gap repair: $landings supply landings of 36 nm or less on [join $landing_layers ,], [llength $overhang] bank shapes beyond the outline on [join $bank_layers ,], $bank_shapes in all banks."

# Index of the kept-out shapes, bloated by the largest reach, on a 2 um grid
set cell [nm 2000]
set index [dict create]
for {set i 0} {$i < [llength $keep]} {incr i} {
    lassign [lindex $keep $i] layer x0 y0 x1 y1
    for {set gx [expr {($x0 - $max_reach) / $cell}]} {$gx <= ($x1 + $max_reach) / $cell} {incr gx} {
        for {set gy [expr {($y0 - $max_reach) / $cell}]} {$gy <= ($y1 + $max_reach) / $cell} {incr gy} {
            dict lappend index "$layer,$gx,$gy" $i
        }
    }
}

# Is a shape on a layer closer than the layer's reach to a kept-out one?
proc too_near {layer x0 y0 x1 y1} {
    global index keep cell reach
    if {![dict exists $reach $layer]} {
        return 0
    }
    set limit [dict get $reach $layer]
    for {set gx [expr {$x0 / $cell}]} {$gx <= $x1 / $cell} {incr gx} {
        for {set gy [expr {$y0 / $cell}]} {$gy <= $y1 / $cell} {incr gy} {
            if {![dict exists $index "$layer,$gx,$gy"]} continue
            foreach i [dict get $index "$layer,$gx,$gy"] {
                lassign [lindex $keep $i] - kx0 ky0 kx1 ky1
                set gap [expr {max($kx0 - $x1, $x0 - $kx1, $ky0 - $y1, $y0 - $ky1)}]
                if {$gap < $limit} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Signal nets with a wire or via shape within the reach
set nets {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    set near 0
    while {!$near && [$itr next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] vx vy
            foreach box [[$shape getTechVia] getBoxes] {
                if {[too_near [[$box getTechLayer] getName] [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                    [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]} {
                    set near 1
                    break
                }
            }
        } else {
            if {[too_near [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                set near 1
            }
        }
    }
    if {$near} {
        lappend nets $net
    }
}
utl::info FLW 194 "Gap repair: [llength $nets] signal nets have a shape within reach of a kept-out shape."

# Obstructions, routing again, and the obstructions taken out
set obstructions {}
foreach shape $keep {
    lassign $shape layer x0 y0 x1 y1
    set margin [dict get $halo $layer]
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
global_route -start_incremental
foreach net $nets {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/5_gap_eco_drc.rpt -droute_end_iter 64 -verbose 1
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}

# Every net routed again, and no router violation
set unrouted 0
foreach net $nets {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set drc_report $::env(REPORT_DIR)/5_gap_eco_drc.rpt
if {![file exists $drc_report]} {
    utl::error FLW 196 "Gap repair: the router wrote no violation report."
}
set file [open $drc_report]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
    set violations 1
}
if {$unrouted > 0 || $violations > 0} {
    utl::error FLW 195 "Gap repair: $unrouted nets left without a route, $violations router violations."
}
check_antennas -report_file $::env(REPORT_DIR)/5_gap_eco_antenna.log
global_connect
check_supply_pins
report_design_area

write_db $::env(OUTPUT_DB)
