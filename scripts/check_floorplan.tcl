# Holds the placed bank to its floorplan and scan targets: openroad -exit check_floorplan.tcl
# Environment: LEF_FILES, DEF, CHAIN_FILE; BREAK names a script that spoils the design first.

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
if {[info exists ::env(BREAK)]} {
    source $::env(BREAK)
}

set failures 0
proc fail {item text} {
    global failures
    puts "FAIL $item: $text"
    incr failures
}
proc pass {item text} {
    puts "pass $item: $text"
}
proc um {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization
# Standard cells, taps and macros over the core. The target is 56% after
# routing; the tree and hold buffers still come, so placement stays at or
# under it and no more than four points below.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {[$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
set text [format "%.1f%% of a %s x %s um core" $utilization [um [$core dx]] [um [$core dy]]]
if {$utilization > 56.0 || $utilization < 52.0} {
    fail utilization "$text, outside 52 to 56%"
} else {
    pass utilization $text
}

# SRAMs
# West to east: a pair flush with the west edge, then one flush with the east
# edge, all on the south edge. The outer member of each pair on the west is
# mirrored so that both pin edges of a pair face its 16 um channel.
set sorted {}
foreach inst $macros {
    lappend sorted [list [[$inst getBBox] xMin] $inst]
}
set macros {}
foreach item [lsort -integer -index 0 $sorted] {
    lappend macros [lindex $item 1]
}
set expected_orient {MY R0 MY R0}
if {[llength $macros] != 4} {
    fail macros "[llength $macros] macros, 4 expected"
} else {
    set faults {}
    foreach inst $macros orient $expected_orient {
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
            lappend faults "[$inst getName] is [$inst getOrient], not $orient"
        }
        if {[$box yMin] != [$core yMin]} {
            lappend faults "[$inst getName] is not on the south edge"
        }
        if {![$inst isFixed]} {
            lappend faults "[$inst getName] is not fixed"
        }
    }
    if {[[[lindex $macros 0] getBBox] xMin] != [$core xMin]} {
        lappend faults "the west pair is not on the west edge"
    }
    if {[[[lindex $macros 3] getBBox] xMax] != [$core xMax]} {
        lappend faults "the east pair is not on the east edge"
    }
    foreach {west east} $macros {
        set channel [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
        if {$channel != [ord::microns_to_dbu 16.0]} {
            lappend faults "the channel beside [$west getName] is [um $channel] um"
        }
    }
    if {[llength $faults]} {
        fail macros [join $faults "; "]
    } else {
        pass macros "pairs flush with the south, west and east edges, MY R0 MY R0, 16 um channels"
    }
}

# Keep-outs
# No cell within the halo around an SRAM: 0.5 um beside it and 1.08 um above.
set halo_x [ord::microns_to_dbu 0.5]
set halo_y [ord::microns_to_dbu 1.08]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$box xMax] > [$m xMin] - $halo_x && [$box xMin] < [$m xMax] + $halo_x
            && [$box yMax] > [$m yMin] - $halo_y && [$box yMin] < [$m yMax] + $halo_y} {
            lappend intruders [$inst getName]
        }
    }
}
if {[llength $intruders]} {
    fail keepouts "[llength $intruders] cells in an SRAM halo, such as [lindex $intruders 0]"
} else {
    pass keepouts "no cell within 0.5 um beside or 1.08 um above an SRAM"
}

# Pins
# Read port on the south edge of the middle column, every other signal on the
# north edge, supplies on M6, and no pin above M6.
set middle_west [[[lindex $macros 1] getBBox] xMax]
set middle_east [[[lindex $macros 2] getBBox] xMin]
set top_layer [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
set faults {}
set counts [dict create north 0 south 0]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_layer} {
                lappend faults "$name on [$layer getName]"
            }
            if {$supply} {
                if {[$layer getName] ne "M6"} {
                    lappend faults "$name on [$layer getName]"
                }
                continue
            }
            if {[$box yMax] == [$die yMax]} {
                set edge north
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
            } else {
                set edge other
            }
            set read_port [string match rd_* $name]
            if {$read_port && ($edge ne "south" || [$box xMin] < $middle_west || [$box xMax] > $middle_east)} {
                lappend faults "$name is not on the south edge of the middle column"
            } elseif {!$read_port && $edge ne "north"} {
                lappend faults "$name is not on the north edge"
            } else {
                dict incr counts $edge
            }
        }
    }
}
if {[llength $faults]} {
    fail pins "[llength $faults] faults, such as [lindex $faults 0]"
} else {
    pass pins "[dict get $counts north] on the north edge, [dict get $counts south] read pins on the south edge of the middle column, supplies on M6"
}

# Routing layers
# The flow's setting, and nothing in the layout above M6.
set settings {}
foreach script [glob -directory [file join [file dirname [info script]] .. flow bank] *.tcl] {
    set file [open $script]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*set_routing_layers\s.*-signal\s+\S+-(\S+)} $line -> layer]} {
            lappend settings $layer
        }
    }
    close $file
}
set faults {}
if {[llength $settings] == 0} {
    lappend faults "no set_routing_layers -signal in flow/bank"
}
foreach layer $settings {
    if {$layer ne "M6"} {
        lappend faults "the flow routes signals up to $layer"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {![$wire isVia] && [$layer getRoutingLevel] > $top_layer} {
                lappend faults "[$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
}
if {[llength $faults]} {
    fail layers [join [lsort -unique $faults] "; "]
} else {
    pass layers "signals routed up to M6, no wire above it"
}

# Scan chains
# Traced through the netlist from scan_in[i] over SI and QN to scan_out[i].
# Chains 0 to 3 are on core_clk and 4 and 5 on ring_clk; none mixes clocks,
# holds over 1,400 flip-flops or ends on a synchronizer's first stage, and
# every flip-flop but a synchronizer's first stage is on exactly one chain.
set first_stage {sync[^.]*\.stage1(\[[0-9]+\])?\$}
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set cell [$iterm getInst]
                foreach pin {CLK A} {
                    if {[$cell findITerm $pin] ne "NULL"} {
                        set next [[$cell findITerm $pin] getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# Scan inputs (and scan_out ports) that a net reaches, through the buffers and
# inverters that repair may have put in; each comes with its inversions.
proc scan_loads {net inverted depth} {
    set loads {}
    if {$depth > 8} {
        return $loads
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend loads [list flop $inst $inverted]
        } elseif {[regexp {^(BUF|INV)} $cell -> kind]} {
            set flip [expr {$kind eq "INV" ? !$inverted : $inverted}]
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend loads {*}[scan_loads $out $flip [expr {$depth + 1}]]
            }
        }
    }
    return $loads
}

set expected_clock {core_clk core_clk core_clk core_clk ring_clk ring_clk}
set on_chain [dict create]
set chain_polarity [dict create]
set faults {}
set lengths {}
for {set index 0} {$index < 6} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$bterm eq "NULL" || $out eq "NULL"} {
        lappend faults "chain $index has no scan ports"
        continue
    }
    set net [$bterm getNet]
    set inverted 0
    set chain {}
    set reached 0
    while {1} {
        set flops {}
        set ports {}
        foreach load [scan_loads $net $inverted 0] {
            lassign $load kind object polarity
            if {$kind eq "flop"} {
                lappend flops [list $object $polarity]
            } elseif {$object eq "scan_out\[$index\]"} {
                lappend ports $polarity
            }
        }
        if {[llength $flops] > 1} {
            lappend faults "chain $index forks after [llength $chain] flip-flops"
            break
        }
        if {[llength $flops] == 0} {
            set reached [llength $ports]
            break
        }
        lassign [lindex $flops 0] inst polarity
        set name [plain_name $inst]
        if {[dict exists $on_chain $name]} {
            lappend faults "$name is on two chains or loops"
            break
        }
        dict set on_chain $name $index
        dict set chain_polarity $name $polarity
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
        set inverted [expr {!$polarity}]
        if {$net eq "NULL"} {
            break
        }
    }
    if {!$reached} {
        lappend faults "chain $index does not reach scan_out\[$index\]"
    }

    set clocks {}
    foreach inst $chain {
        lappend clocks [clock_port $inst]
    }
    set clocks [lsort -unique $clocks]
    if {$clocks ne [list [lindex $expected_clock $index]]} {
        lappend faults "chain $index is clocked by {$clocks}, not [lindex $expected_clock $index]"
    }
    if {[llength $chain] > 1400} {
        lappend faults "chain $index holds [llength $chain] flip-flops"
    }
    if {[llength $chain] == 0} {
        lappend faults "chain $index is empty"
    } elseif {[regexp $first_stage [plain_name [lindex $chain end]]]} {
        lappend faults "chain $index ends on a synchronizer's first stage"
    }
    lappend lengths [llength $chain]
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [$master getName]]} {
        continue
    }
    set name [plain_name $inst]
    if {[regexp $first_stage $name]} {
        if {[dict exists $on_chain $name]} {
            lappend faults "$name, a synchronizer's first stage, is on a chain"
        }
    } elseif {![dict exists $on_chain $name]} {
        lappend faults "$name ([$master getName]) is on no chain"
    }
}

# The record that the shift simulation reads must match the netlist.
set record [open $::env(CHAIN_FILE)]
gets $record
set recorded 0
while {[gets $record line] >= 0} {
    lassign [split $line "\t"] index clock position name inverted
    if {![dict exists $on_chain $name] || [dict get $on_chain $name] != $index} {
        lappend faults "the chain record places $name on chain $index"
        break
    }
    if {[dict get $chain_polarity $name] != $inverted} {
        lappend faults "the chain record gives $name the wrong polarity"
        break
    }
    incr recorded
}
close $record
if {$recorded != [dict size $on_chain]} {
    lappend faults "the chain record holds $recorded flip-flops, the netlist [dict size $on_chain]"
}

if {[llength $faults]} {
    fail chains "[llength $faults] faults: [join [lrange $faults 0 4] {; }]"
} else {
    pass chains "6 chains of [join $lengths {, }] flip-flops"
}

if {$failures} {
    puts "check_floorplan: $failures items fail"
    exit 1
}
puts "check_floorplan: every item passes"
