source [file join [file dirname [info script]] .. common open.tcl]

set block [ord::get_db_block]

# Tree cells at their released places
# The tree is rebuilt with the released settings on the released placement,
# so it has the released cells. Each takes its place and orientation from the
# released routed layout and stays locked there, so that the legalization
# around the new hold buffers moves the other cells instead.
proc tree_cells {} {
    set cells {}
    set nets {}
    foreach port {core_clk ring_clk} {
        lappend nets [[[ord::get_db_block] findBTerm $port] getNet]
    }
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [dict exists $cells [$inst getName]]} {
                continue
            }
            set outputs {}
            set inputs {}
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal]} {
                    lappend outputs $term
                } elseif {[$term isInputSignal]} {
                    lappend inputs $term
                }
            }
            set gate [string match ICG* [$master getName]]
            set buffer [expr {[llength $inputs] == 1 && ![$master isSequential]}]
            if {[llength $outputs] != 1 || !($gate || $buffer)} {
                continue
            }
            dict set cells [$inst getName] $inst
            set output_net [[lindex $outputs 0] getNet]
            if {$output_net ne "NULL"} {
                lappend nets $output_net
            }
        }
    }
    return [dict values $cells]
}

proc def_places {path} {
    set places {}
    set file [open $path]
    set section 0
    set statement ""
    while {[gets $file line] >= 0} {
        if {!$section} {
            set section [regexp {^COMPONENTS } $line]
            continue
        }
        if {[regexp {^END COMPONENTS} $line]} {
            break
        }
        append statement " " [string trim $line]
        if {[string index $statement end] ne ";"} {
            continue
        }
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
                $statement -> name master x y orient]} {
            dict set places [string map {\\ {}} $name] [list $master $x $y $orient]
        }
        set statement ""
    }
    close $file
    return $places
}

set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90}
set released [def_places $::env(TREE_DEF)]
set locked 0
set moved 0
set faults 0
foreach inst [tree_cells] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $released $name]} {
        utl::warn FLW 201 "Tree cell $name is not in the released layout."
        incr faults
        continue
    }
    lassign [dict get $released $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        utl::warn FLW 202 "Tree cell $name is [[$inst getMaster] getName], released as $master."
        incr faults
        continue
    }
    if {[list $x $y] ne [$inst getLocation] || [dict get $def_orients $orient] ne [$inst getOrient]} {
        incr moved
    }
    $inst setOrient [dict get $def_orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr locked
}
utl::info FLW 203 "$locked tree cells locked at their released places, $moved of them moved there."
if {$faults > 0} {
    utl::error FLW 204 "$faults tree cells differ from the released layout."
}

# Released chains
# Each chain keeps its scan ports and its clock; only its order changes.
set flop_of {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        dict set flop_of [string map {\\ {}} [$inst getName]] $inst
    }
}
set file [open $::env(CHAIN_FILE_IN)]
gets $file
set chain_clock {}
set chain_flops {}
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain clock position name
    if {![dict exists $flop_of $name]} {
        utl::error FLW 205 "Chain $chain holds $name, which is not a scan flip-flop here."
    }
    dict set chain_clock $chain $clock
    dict lappend chain_flops $chain [dict get $flop_of $name]
}
close $file
set listed [tcl::mathop::+ {*}[lmap {chain flops} $chain_flops {llength $flops}]]
if {[dict size $flop_of] != $listed} {
    utl::error FLW 206 "The released chains hold $listed of [dict size $flop_of] scan flip-flops."
}

# Chain ends
# A chain starts at the net that feeds its first SI. It ends at the input of
# the first buffer, going back from its scan_out port, whose input net also
# feeds something else or comes from a flip-flop: from there on the path
# serves scan_out alone, so that input can move to the new last flip-flop.
proc chain_end {port} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$port\]"] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm SI] ne "NULL"} {
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set input_net [$input getNet]
        set source [$input_net getFirstOutput]
        if {[llength [$input_net getITerms]] > 2 || [llength [$input_net getBTerms]] > 0
                || ($source ne "NULL" && [[$source getInst] findITerm SI] ne "NULL")} {
            return $input
        }
        set net $input_net
    }
    utl::error FLW 207 "scan_out\[$port\] is not reached from a flip-flop through buffers."
}

set first_port $::env(FIRST_PORT)
dict for {chain flops} $chain_flops {
    dict set chain_start $chain [[[lindex $flops 0] findITerm SI] getNet]
    dict set chain_end $chain [chain_end [expr {$first_port + $chain}]]
}

# Leaves
# A flip-flop's leaf is the cell that drives its clock pin.
proc leaf_of {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 208 "[$inst getName] has no clock driver."
    }
    return [[$driver getInst] getName]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order by leaf
# From where the chain stands, the next leaf is the one whose flip-flops lie
# nearest, and the flip-flops of a leaf follow by nearest neighbour, then by
# reversing stretches of that order while that makes it shorter. A link then
# passes between leaves only where the order moves to the next leaf.
proc box_distance {point box} {
    lassign $point x y
    lassign $box x_min y_min x_max y_max
    expr {max(0, $x_min - $x, $x - $x_max) + max(0, $y_min - $y, $y - $y_max)}
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# Nearest-neighbour path through the points from here, shortened by 2-opt
proc leaf_path {here points} {
    set path {}
    while {[llength $points] > 0} {
        set best_index 0
        set best_distance ""
        set index 0
        foreach point $points {
            set gap [distance $here $point]
            if {$best_distance eq "" || $gap < $best_distance} {
                set best_distance $gap
                set best_index $index
            }
            incr index
        }
        set here [lindex $points $best_index]
        lappend path $here
        set points [lreplace $points $best_index $best_index]
    }
    set count [llength $path]
    for {set pass 0} {$pass < 8} {incr pass} {
        set better 0
        for {set i 1} {$i < $count - 1} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set before [distance [lindex $path [expr {$i - 1}]] [lindex $path $i]]
                set after [distance [lindex $path [expr {$i - 1}]] [lindex $path $j]]
                if {$j < $count - 1} {
                    incr before [distance [lindex $path $j] [lindex $path [expr {$j + 1}]]]
                    incr after [distance [lindex $path $i] [lindex $path [expr {$j + 1}]]]
                }
                if {$after < $before} {
                    set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] \
                        [lrange $path [expr {$j + 1}] end]]
                    set better 1
                }
            }
        }
        if {!$better} {
            break
        }
    }
    return $path
}

proc leaf_order {flops} {
    set members {}
    foreach inst $flops {
        dict lappend members [leaf_of $inst] [list {*}[center $inst] $inst]
    }
    set boxes {}
    set corner ""
    dict for {leaf points} $members {
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        dict set boxes $leaf $box
        if {$corner eq ""} {
            set corner [lrange $box 0 1]
        } else {
            set corner [list [expr {min([lindex $corner 0], [lindex $box 0])}] [expr {min([lindex $corner 1], [lindex $box 1])}]]
        }
    }

    set paths {}
    set here $corner
    while {[dict size $boxes] > 0} {
        set next ""
        dict for {leaf box} $boxes {
            set gap [box_distance $here $box]
            if {$next eq "" || $gap < $best_gap} {
                set next $leaf
                set best_gap $gap
            }
        }
        dict unset boxes $next
        set path [leaf_path $here [dict get $members $next]]
        lappend paths $path
        set here [lindex $path end]
    }

    # The leaves' order is shortened by 2-opt too: a stretch of leaves is
    # taken in reverse, each leaf's path with it.
    set count [llength $paths]
    for {set pass 0} {$pass < 8} {incr pass} {
        set better 0
        for {set i 1} {$i < $count - 1} {incr i} {
            set left [lindex $paths [expr {$i - 1}] end]
            set first [lindex $paths $i 0]
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set last [lindex $paths $j end]
                set before [distance $left $first]
                set after [distance $left $last]
                if {$j < $count - 1} {
                    set right [lindex $paths [expr {$j + 1}] 0]
                    incr before [distance [lindex $paths $j end] $right]
                    incr after [distance $first $right]
                }
                if {$after < $before} {
                    set paths [concat [lrange $paths 0 [expr {$i - 1}]] \
                        [lmap path [lreverse [lrange $paths $i $j]] {lreverse $path}] [lrange $paths [expr {$j + 1}] end]]
                    set first [lindex $paths $i 0]
                    set better 1
                }
            }
        }
        if {!$better} {
            break
        }
    }

    set order {}
    foreach path $paths {
        foreach point $path {
            lappend order [lindex $point 2]
        }
    }
    return $order
}

# New chains
# Each clock's flip-flops in leaf order are cut into as many chains as the
# clock had, of lengths that differ by one at most.
set new_chains {}
foreach clock {core_clk ring_clk} {
    set indices {}
    set flops {}
    foreach chain [lsort -integer [dict keys $chain_flops]] {
        if {[dict get $chain_clock $chain] eq $clock} {
            lappend indices $chain
            lappend flops {*}[dict get $chain_flops $chain]
        }
    }
    if {[llength $indices] == 0} {
        continue
    }
    set order [leaf_order $flops]
    set count [llength $indices]
    set total [llength $order]
    for {set i 0} {$i < $count} {incr i} {
        set part [lrange $order [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
        if {[llength $part] > 1400} {
            utl::error FLW 209 "Chain [lindex $indices $i] would hold [llength $part] flip-flops, over 1400."
        }
        # A chain must not end on a synchronizer's first stage, whose capture
        # the crossing check would then see driven by scan_out.
        set last [expr {[llength $part] - 1}]
        while {$last > 0 && [regexp {sync[^.]*\.stage1(\[[0-9]+\])?$} [string map {\\ {}} [[lindex $part $last] getName]]]} {
            incr last -1
        }
        if {$last != [llength $part] - 1} {
            set moved_flop [lindex $part $last]
            set part [concat [lreplace $part $last $last] [list $moved_flop]]
        }
        dict set new_chains [lindex $indices $i] $part
    }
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
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isInputSignal] && [$net getSigType] ni {POWER GROUND}} {
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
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
# Every SI comes off its net first. Once the new links stand, cells that drive
# nothing (buffers on the released links) are removed, and the released link
# nets that feed nothing are dropped.
set old_drivers {}
dict for {chain flops} $chain_flops {
    foreach inst $flops {
        set iterm [$inst findITerm SI]
        set driver [[$iterm getNet] getFirstOutput]
        $iterm disconnect
        if {$driver ne "NULL" && [[$driver getInst] findITerm SI] eq "NULL"} {
            lappend old_drivers [$driver getInst]
        }
    }
    [dict get $chain_end $chain] disconnect
}

set record [open $::env(CHAIN_FILE) w]
puts $record "chain\tclock\tposition\tinstance\tinverted"
set leaves [open $::env(LEAF_FILE) w]
puts $leaves "chain\tclock\tflops\tleaves\tcrossings"
set all_crossings 0
foreach chain [lsort -integer [dict keys $new_chains]] {
    set flops [dict get $new_chains $chain]
    set clock [dict get $chain_clock $chain]
    set net [dict get $chain_start $chain]
    set position 0
    set crossings 0
    set previous_leaf ""
    set chain_leaves {}
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set leaf [leaf_of $inst]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr crossings
        }
        set previous_leaf $leaf
        dict set chain_leaves $leaf 1
        puts $record "$chain\t$clock\t$position\t[string map {\\ {}} [$inst getName]]\t[expr {$position % 2}]"
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_c0_${chain}_$position"]
            [$inst findITerm QN] connect $net
        }
        incr position
    }
    [dict get $chain_end $chain] connect $net
    puts $leaves "$chain\t$clock\t[llength $flops]\t[dict size $chain_leaves]\t$crossings"
    incr all_crossings $crossings
    utl::info FLW 210 "Chain $chain on $clock: [llength $flops] flip-flops on [dict size $chain_leaves] leaves, $crossings links between leaves."
}
close $record
close $leaves
remove_unloaded $old_drivers

set dropped 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm QN]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || ![string match scan_chain_* [$net getName]]} {
        continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        $iterm disconnect
        odb::dbNet_destroy $net
        incr dropped
    }
}
utl::info FLW 211 "$all_crossings links between leaves in all; [llength $old_drivers] released link drivers looked at, $dropped unloaded QN nets dropped."

global_connect
check_supply_pins

write_db $::env(OUTPUT_DB)
