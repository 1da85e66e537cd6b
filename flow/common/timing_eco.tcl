# Timing ECO of a routed level at a new core period
#
# B0 runs the core clock at 1.000 ns on A0's routed database. We extract the
# routed wires with the cut layers' resistance, time setup at the slow corner
# and hold at the fast one with the constraints at the new period, and repair
# only where a corner misses. Where nothing misses, A0's database and views
# are copied unchanged. Every change is counted against A0's cells, and the
# stage stops if the count or the SLVT share passes the round's limits.

set ::clock_tree_built 1
source [file join [file dirname [info script]] checks.tcl]

foreach name {INPUT_DB INPUT_DEF INPUT_NETLIST SDC CORE_PERIOD LIB_FILES FAST_LIB_FILES
    OUTPUT_DB OUTPUT_DEF OUTPUT_NETLIST OUTPUT_SPEF ECO_REPORT CELL_LIMIT_PCT SLVT_LIMIT_PCT NETLIST_DROP_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 300 "$name is not given."
    }
}

define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
suppress_message STA 1122
suppress_message STA 3793
set block [ord::get_db_block]

# A0's cells
# Fillers and taps are not counted; the limit is a share of the other cells.
proc is_counted {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        return 0
    }
    return [expr {![string match TAPCELL* [$master getName]]}]
}
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
set start {}
foreach inst [$block getInsts] {
    if {[is_counted $inst]} {
        dict set start [$inst getName] [cell_state $inst]
    }
}
set start_cells [dict size $start]
set cell_limit [expr {int(floor($start_cells * $::env(CELL_LIMIT_PCT) / 100.0))}]
utl::info FLW 301 "A0 has $start_cells cells; a round may add, resize or move $cell_limit."

# Extraction
# The technology LEF gives the cut layers no resistance. Their values are the
# platform's (setRC.tcl), as the hold ECO uses them.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
proc extract_and_read {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
extract_and_read $::env(OUTPUT_SPEF)

# Constraints at the new period
# The constraints take core_period in the scope where they are read, so a
# short wrapper sets it ahead of them.
set wrapper [file rootname $::env(OUTPUT_DB)].sdc
set channel [open $wrapper w]
puts $channel "set core_period $::env(CORE_PERIOD)"
puts $channel "source [file normalize $::env(SDC)]"
close $channel
read_constraints $wrapper
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* SDFL*}

# Slack at each corner
proc slack_figures {} {
    set figures {}
    foreach {kind delay corner} {setup max slow hold min fast hold_slow min slow} {
        with_output_to_variable text {report_checks -path_delay $delay -scenes $corner -format slack_only}
        set worst ""
        foreach line [split $text "\n"] {
            if {[regexp {^\S.*\s(-?[0-9]+\.[0-9]+)$} $line -> slack]} {
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        if {$worst eq ""} {
            utl::error FLW 302 "No $kind slack at the $corner corner: $text"
        }
        dict set figures $kind $worst
    }
    return $figures
}
proc report_round {title} {
    set figures [slack_figures]
    puts "eco: $title setup [dict get $figures setup] ps at SS, hold [dict get $figures hold] ps at FF, hold [dict get $figures hold_slow] ps at SS"
    report_tns
    return $figures
}
set before [report_round "A0 at $::env(CORE_PERIOD) ps"]
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > [file rootname $::env(ECO_REPORT)]_setup_before.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} > [file rootname $::env(ECO_REPORT)]_setup_paths_before.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > [file rootname $::env(ECO_REPORT)]_hold_before.txt

# Repair
# Setup is aimed a few ps past zero, since sign-off's own extraction and
# timing are not this stage's. The router's hook limits the repair to sizing,
# buffering and threshold swaps, so that the clock tree, the registers and the
# logic's structure stay as A0 has them.
set setup_margin 5
set hold_margin 2
set changed 0
if {[dict get $before setup] < $setup_margin || [dict get $before hold] < $hold_margin
    || [dict get $before hold_slow] < $hold_margin} {
    set changed 1
    remove_fillers
    global_route -start_incremental
    set ::eco_setup_options {}
    set ::eco_hold_options {}
    foreach hook {PNR_REPAIR_HOOK PNR_ECO_HOOK} {
        if {[info exists ::env($hook)]} {
            source $::env($hook)
        }
    }
    if {[dict get $before setup] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin {*}$::eco_setup_options
    }

    # Hold is repaired only where a corner misses its margin, after setup.
    set repaired [slack_figures]
    if {[dict get $repaired hold] < $hold_margin || [dict get $repaired hold_slow] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin {*}$::eco_hold_options
    }

    # Only new and resized cells move in legalisation.
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]] && [lindex [dict get $start [$inst getName]] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    # Nets of each new, resized or moved cell are routed again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name] && [dict get $start $name] eq [cell_state $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    utl::info FLW 303 "[dict size $touched] nets to route again."
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc [file rootname $::env(ECO_REPORT)]_route_drc.rpt -droute_end_iter 64 -verbose 1
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
    global_connect
    check_supply_pins
    extract_and_read $::env(OUTPUT_SPEF)
}
set after [report_round "B0"]
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > [file rootname $::env(ECO_REPORT)]_setup_after.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > [file rootname $::env(ECO_REPORT)]_hold_after.txt

# Changes against A0, and the SLVT share
set added 0
set resized 0
set moved 0
set removed 0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    if {![is_counted $inst]} {
        continue
    }
    incr cells
    set now [cell_state $inst]
    if {[string match *_SL [lindex $now 0]]} {
        incr slvt
    }
    set name [$inst getName]
    if {![dict exists $start $name]} {
        incr added
        continue
    }
    set was [dict get $start $name]
    if {[lindex $was 0] ne [lindex $now 0]} {
        incr resized
    } elseif {$was ne $now} {
        incr moved
    }
}
set removed [expr {$start_cells + $added - $cells}]
set touched_cells [expr {$added + $resized + $moved}]
set slvt_pct [expr {100.0 * $slvt / $cells}]

set report [open $::env(ECO_REPORT) w]
puts $report "core_period_ps $::env(CORE_PERIOD)"
puts $report "changed $changed"
puts $report "start_cells $start_cells"
puts $report "cells $cells"
puts $report "added $added"
puts $report "removed $removed"
puts $report "resized $resized"
puts $report "moved $moved"
puts $report "touched $touched_cells"
puts $report "limit $cell_limit"
puts $report "slvt $slvt"
puts $report [format "slvt_pct %.2f" $slvt_pct]
foreach kind {setup hold hold_slow} {
    puts $report "${kind}_before_ps [dict get $before $kind]"
    puts $report "${kind}_after_ps [dict get $after $kind]"
}
close $report
utl::info FLW 304 [format "Round: %d added, %d resized, %d moved (%d of %d allowed), %d removed; SLVT %.2f%%." \
    $added $resized $moved $touched_cells $cell_limit $removed $slvt_pct]

if {$touched_cells > $cell_limit} {
    utl::error FLW 305 "The round touches $touched_cells cells, over the limit of $cell_limit."
}
if {$slvt_pct > $::env(SLVT_LIMIT_PCT)} {
    utl::error FLW 306 [format "SLVT cells are %.2f%% of the level, over %s%%." $slvt_pct $::env(SLVT_LIMIT_PCT)]
}
if {[dict get $after setup] < 0 || [dict get $after hold] < 0 || [dict get $after hold_slow] < 0} {
    utl::warn FLW 307 "B0 still misses at this stage's extraction."
}

# B0's database
# An untouched level is A0's files, copied, so that B0 carries A0's layout
# byte for byte.
if {$changed} {
    write_db $::env(OUTPUT_DB)
    write_def $::env(OUTPUT_DEF)
    write_verilog -remove_cells $::env(NETLIST_DROP_CELLS) $::env(OUTPUT_NETLIST)
} else {
    file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
    file copy -force $::env(INPUT_DEF) $::env(OUTPUT_DEF)
    file copy -force $::env(INPUT_NETLIST) $::env(OUTPUT_NETLIST)
}
