source [file join [file dirname [info script]] .. common open.tcl]

set block [ord::get_db_block]

# Clock of a flip-flop
# Follows the CLK net back through clock gates and buffers to a clock port.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Scan flip-flops by clock
set flops(core_clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set clock [clock_port $inst]
    if {![info exists flops($clock)]} {
        utl::error FLW 130 "[$inst getName] is clocked from '$clock', which has no chains."
    }
    lappend flops($clock) $inst
}

# Order by location
# Each clock's flip-flops are cut into vertical slices of equal count, one per
# chain. A chain runs down the west half of its slice in rows of 2.16 um,
# turning at each row, and back up the east half, so that it starts and ends
# near the scan pins on the north edge.
proc location_key {inst x_split} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set east [expr {$x >= $x_split}]
    set band [expr {$y / [ord::microns_to_dbu 2.16]}]
    if {$east} {
        set band_order $band
    } else {
        set band_order [expr {1000 - $band}]
    }
    set x_order [expr {($band_order % 2) ? -$x : $x}]
    return [list $east $band_order $x_order]
}

proc chain_order {insts} {
    set xs {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set x_split [lindex $xs [expr {[llength $xs] / 2}]]
    set keyed {}
    foreach inst $insts {
        lappend keyed [list {*}[location_key $inst $x_split] $inst]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set ordered {}
    foreach item $keyed {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

proc slices {insts count} {
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend keyed [list [expr {[$box xMin] + [$box xMax]}] $inst]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $item 1]
    }
    set result {}
    set total [llength $sorted]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend result [lrange $sorted $first $last]
    }
    return $result
}

# Chains
# Chains 0 to 3 take core_clk and 4 and 5 ring_clk, west to east.
set chains {}
foreach chain [slices $flops(core_clk) 4] {
    lappend chains core_clk [chain_order $chain]
}
foreach chain [slices $flops(ring_clk) 2] {
    lappend chains ring_clk [chain_order $chain]
}

# Removes cells that drive nothing, back from the given ones.
proc remove_unloaded {insts} {
    while {[llength $insts] > 0} {
        set inst [lindex $insts 0]
        set insts [lrange $insts 1 end]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
            continue
        }
        set inputs {}
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    set loaded 1
                }
            } else {
                lappend inputs $net
            }
        }
        if {$loaded} {
            continue
        }
        odb::dbInst_destroy $inst
        foreach net $inputs {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend insts [$iterm getInst]
                }
            }
        }
    }
}

# Stitching
# SDFH has only QN, so each flip-flop inverts the bit it passes on. The RTL
# drives scan_out low; those drivers are removed and a buffer drives the port
# from the last flip-flop.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set record [open $::env(CHAIN_FILE) w]
puts $record "chain\tclock\tposition\tinstance\tinverted"
set index 0
foreach {clock chain} $chains {
    if {[llength $chain] > 1400} {
        utl::error FLW 131 "Chain $index holds [llength $chain] flip-flops, over 1400."
    }
    set last [lindex $chain end]
    if {[regexp {sync[^.]*\.stage1(\[[0-9]+\])?\$} [string map {\\ {}} [$last getName]]]} {
        utl::error FLW 132 "Chain $index ends on a synchronizer's first stage."
    }

    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set position 0
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        puts $record "$index\t$clock\t$position\t[string map {\\ {}} [$inst getName]]\t[expr {$position % 2}]"
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${index}_$position"]
            [$inst findITerm QN] connect $net
        }
        incr position
    }

    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set old_drivers {}
    foreach iterm [$out_net getITerms] {
        lappend old_drivers [$iterm getInst]
        $iterm disconnect
    }
    remove_unloaded $old_drivers
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    set box [$last getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    utl::info FLW 133 "Chain $index on $clock: [llength $chain] flip-flops, scan_out [expr {[llength $chain] % 2 ? "inverted" : "as shifted in"}]."
    incr index
}
close $record

global_connect
check_supply_pins

write_db $::env(OUTPUT_DB)
