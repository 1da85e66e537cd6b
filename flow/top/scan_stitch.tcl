source [file join [file dirname [info script]] .. common open.tcl]

set block [ord::get_db_block]

# Scan flip-flops by clock
proc scan_flops {clock} {
    set insts {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SI] ne "NULL"} {
            lappend insts $inst
        }
    }
    return $insts
}
set flops(core_clk) [scan_flops core_clk]
set flops(ring_clk) [scan_flops ring_clk]

set scan_count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_count
    }
}
set clocked [expr {[llength $flops(core_clk)] + [llength $flops(ring_clk)]}]
if {$clocked != $scan_count} {
    utl::error FLW 150 "$scan_count scan flip-flops, but $clocked of them on core_clk or ring_clk alone."
}

# Order by location
# Each clock's flip-flops are cut by height into bands of equal count, one per
# chain. A chain runs west along the lower half of its band and back east
# along the upper half, so that both of its ends lie near the scan pins on the
# east edge.
proc band_chains {insts count} {
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend keyed [list [expr {[$box yMin] + [$box yMax]}] [expr {[$box xMin] + [$box xMax]}] $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set total [llength $keyed]
    set chains {}
    for {set i 0} {$i < $count} {incr i} {
        set band [lrange $keyed [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
        set half [expr {[llength $band] / 2}]
        set west [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set east [lsort -integer -index 1 [lrange $band $half end]]
        lappend chains [lmap item [concat $west $east] {lindex $item 2}]
    }
    return $chains
}

# Chains
# The top's chains 0 to 10 take core_clk and chain 11 ring_clk, on scan ports
# 48 to 59; the banks' chains pass straight through on ports 0 to 47.
set first_port 48
set chains {}
foreach chain [band_chains $flops(core_clk) 11] {
    lappend chains core_clk $chain
}
foreach chain [band_chains $flops(ring_clk) 1] {
    lappend chains ring_clk $chain
}

# Stitching
# SDFH has only QN, so each flip-flop inverts the bit it passes on. The RTL
# ties the top's scan outputs low through one buffer each; that buffer is moved
# onto the last flip-flop of its chain, and the tie cell goes once it drives
# nothing.
set record [open $::env(CHAIN_FILE) w]
puts $record "chain\tclock\tposition\tinstance\tinverted"
set index 0
set over_limit 0
foreach {clock chain} $chains {
    set port [expr {$first_port + $index}]
    if {[llength $chain] > 1400} {
        utl::warn FLW 151 "Chain $index holds [llength $chain] flip-flops, over the limit of 1400."
        incr over_limit
    }

    set in_term [$block findBTerm "scan_in\[$port\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$port"]
        $in_term connect $net
    }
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

    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    set drivers [lmap iterm [$out_net getITerms] {$iterm getInst}]
    if {[llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
        utl::error FLW 152 "scan_out\[$port\] is not driven by one buffer alone."
    }
    set buffer_input [[lindex $drivers 0] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input connect $net
    if {[llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    utl::info FLW 153 "Chain $index on $clock, ports $port: [llength $chain] flip-flops, scan_out [expr {[llength $chain] % 2 ? "inverted" : "as shifted in"}]."
    incr index
}
close $record
if {$over_limit > 0} {
    utl::warn FLW 154 "$over_limit chains are over 1400 flip-flops; the top has too few scan ports for its flip-flops."
}

global_connect
check_supply_pins

write_db $::env(OUTPUT_DB)
