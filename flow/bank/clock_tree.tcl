source [file join [file dirname [info script]] open_corners.tcl]

set block [ord::get_db_block]

# SRAM clock pins off the tree
# Left on core_clk, the four SRAMs would get a macro tree of their own with
# its own insertion delay. They are taken off here and hung on the register
# tree once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
foreach sram $srams {
    set pin [$sram findITerm clk]
    if {[[$pin getNet] getName] ne "core_clk"} {
        utl::error FLW 140 "[$sram getName]/clk is not on core_clk."
    }
    $pin disconnect
}

# Clock trees
# BUFx12 in LVT at every level. From 10 to 40 fF its delay at the slow corner
# grows by 15 ps (BUFx4 by 39), so leaves of uneven load stay close, and it
# keeps the 60 ps clock slew limit of the typical corner up to about 75 fF
# with half the input of BUFx12f. LVT keeps the insertion delay, and the 5%
# derate on it, small. A skew of 20 ps keeps the port registers well inside
# 30 ps of the mean arrival.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_buffer BUFx12_ASAP7_75t_L -max_skew 20

# SRAMs on the register tree
# Each SRAM gets a BUFx12 of its own beside its clock pin, driven from the
# same net as a leaf buffer of the ungated core_clk tree whose registers see
# the mean arrival, so that the SRAM is clocked with them. The pin's 25 fF is
# about one leaf's load.
proc tree_buffer {inst} {
    return [string match "BUFx12_*" [[$inst getMaster] getName]]
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [[$iterm getInst] findITerm SE] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# The net's way back to core_clk passes tree buffers alone.
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[$net getName] eq "core_clk"} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set leaves {}
foreach inst [$block getInsts] {
    if {![tree_buffer $inst]} {
        continue
    }
    set output_net [[$inst findITerm Y] getNet]
    if {![drives_registers $output_net] || ![ungated [[$inst findITerm A] getNet]]} {
        continue
    }
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    if {abs($arrival - $mean_arrival) <= 10} {
        lappend leaves $inst
    }
}
utl::info FLW 141 "[llength $leaves] ungated leaf buffers within 10 ps of the registers' mean arrival, [format %.1f $mean_arrival] ps at the slow corner."
if {[llength $leaves] == 0} {
    utl::error FLW 143 "No leaf buffer of core_clk to hang the SRAMs on."
}

set offset [ord::microns_to_dbu 1.5]
foreach sram $srams {
    set pin [$sram findITerm clk]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    $pin connect [[$nearest findITerm A] getNet]

    set sram_box [$sram getBBox]
    if {$pin_x > ([$sram_box xMin] + [$sram_box xMax]) / 2} {
        set x [expr {$pin_x + $offset}]
    } else {
        set x [expr {$pin_x - $offset}]
    }
    set name [string map {\\ {} . _ [ _ ] _} [$sram getName]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins -of_objects [get_cells [$sram getName]] -filter "name == clk"] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name ${name}_clock -net_name ${name}_clock
    utl::info FLW 142 "[$sram getName]/clk hangs beside [$nearest getName], [format %.1f [ord::dbu_to_microns $best]] um from its pin."
}

# The wire to a far pin makes its SRAM late. Such a buffer moves one level up
# the tree, about 40 ps earlier, while the SRAM is more than half of that
# behind the registers' mean arrival.
estimate_parasitics -placement
foreach sram $srams {
    set clock_pin [get_pins -of_objects [get_cells [$sram getName]] -filter "name == clk"]
    set buffer [[[$sram findITerm clk] getNet] getFirstOutput]
    set buffer [$buffer getInst]
    for {set level 0} {$level < 3} {incr level} {
        set late [expr {[get_property $clock_pin arrival_max_rise] - $mean_arrival}]
        set driver [[[$buffer findITerm A] getNet] getFirstOutput]
        if {$late <= 20 || $driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
            break
        }
        set parent_net [[[$driver getInst] findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $parent_net
        estimate_parasitics -placement
    }
    utl::info FLW 144 "[$sram getName]/clk: [format %+.1f [expr {[get_property $clock_pin arrival_max_rise] - $mean_arrival}]] ps from the registers' mean at the slow corner, moved up by $level."
}

# Legal placement
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# Tree reports
estimate_parasitics -placement
report_clock_latency > $::env(REPORT_DIR)/4_1_clock_latency.txt
foreach sram $srams {
    foreach corner {slow fast} {
        report_arrival -scene $corner [get_pins -of_objects [get_cells [$sram getName]] -filter "name == clk"]
    }
}

write_db $::env(OUTPUT_DB)
