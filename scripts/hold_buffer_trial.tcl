# Trial on the routed top without the spare hold buffers
#
# The buffers that the hold buffer report finds spare are taken out of a
# session of the routed layout, the nets they leave are routed again and
# extracted, and hold is timed on the ends before and after. Nothing is
# written back: the trial only reports.

foreach name {INPUT_DB SDC LIB_FILES FAST_LIB_FILES SPARE_LIST END_TABLE OUTPUT_DIR HOLD_MARGIN PORT_HOLD_EXTRA} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 197 "hold buffer trial: $name is not set."
    }
}
foreach file [list $::env(INPUT_DB) $::env(SDC) $::env(SPARE_LIST) $::env(END_TABLE)] {
    if {![file readable $file]} {
        utl::error FLW 198 "hold buffer trial: $file is missing."
    }
}
set out_dir $::env(OUTPUT_DIR)
file mkdir $out_dir

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow common checks.tcl]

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

# Extraction as the final stage makes it
set spef $out_dir/trial.spef
proc extract_and_read {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}
extract_and_read $spef
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# Ends of the report, with their margin
set margin [expr {$::env(HOLD_MARGIN) * 1e-12}]
set port_margin [expr {($::env(HOLD_MARGIN) + $::env(PORT_HOLD_EXTRA)) * 1e-12}]
set file [open $::env(END_TABLE)]
gets $file
set ends {}
while {[gets $file line] >= 0} {
    lassign [split $line \t] end kind class gate relation start
    set end_margin $margin
    if {[regexp {^(link|rd|rel|ring)} $start] && ![string match */* $start]} {
        set end_margin $port_margin
    }
    lappend ends [list $kind $end $class $end_margin]
}
close $file

proc end_slacks {ends corner} {
    set slacks {}
    foreach end $ends {
        lassign $end kind name class
        if {$kind eq "port"} {
            set pin [get_ports $name]
        } else {
            set pin [get_pins $name]
        }
        set path [lindex [find_timing_paths -to $pin -path_delay min -scenes $corner] 0]
        lappend slacks [expr {$path eq "" ? 1.0 : [$path slack]}]
    }
    return $slacks
}

proc report_ends {title ends} {
    puts "hold buffer trial: $title"
    foreach corner {fast slow} {
        set slacks [end_slacks $ends $corner]
        set short {}
        set worst {}
        foreach end $ends slack $slacks {
            set class [lindex $end 2]
            if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
                dict set worst $class $slack
            }
            if {$slack < [lindex $end 3]} {
                dict incr short $class
            }
        }
        dict for {class slack} $worst {
            set count 0
            if {[dict exists $short $class]} {
                set count [dict get $short $class]
            }
            puts [format "  %-5s %-32s worst %7.1f ps, %5d under the margin" $corner $class [expr {$slack * 1e12}] $count]
        }
    }
    foreach corner {fast slow} {
        report_checks -path_delay min -scenes $corner -format slack_only
    }
    report_worst_slack -min
    report_worst_slack -max
    report_tns -max
    report_design_area
}
report_ends "routed layout as it is" $ends

# Spare buffers out
set file [open $::env(SPARE_LIST)]
set names [split [string trim [read $file]] \n]
close $file
if {[llength $names] == 0 || [lindex $names 0] eq ""} {
    utl::error FLW 199 "hold buffer trial: $::env(SPARE_LIST) names no buffer."
}
set block [ord::get_db_block]
set nets {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 200 "hold buffer trial: $name is not in $::env(INPUT_DB)."
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] 1
        }
    }
}
global_route -start_incremental
# Without names the command would take out every buffer, the clock tree's too.
remove_buffers {*}$names

# The nets that remain are routed again.
set rerouted 0
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 201 "Hold buffer trial: [llength $names] buffers out, $rerouted nets to route again."
global_route -end_incremental
detailed_route -output_drc $out_dir/trial_route_drc.rpt -droute_end_iter 64 -verbose 1

extract_and_read $spef
report_ends "without the [llength $names] spare buffers" $ends
