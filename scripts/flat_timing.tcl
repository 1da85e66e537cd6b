# Flat timing of the top with every bank read from its own netlist and parasitics, in one mode

foreach name {LEF_FILES SLOW_LIB_FILES FAST_LIB_FILES TOP_NETLIST TOP_SPEF BANK_NETLIST BANK_SPEF SDC MODE PATH_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL read: $name is not given"
        exit 1
    }
}
foreach path [concat $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(BANK_NETLIST) $::env(BANK_SPEF) $::env(SDC)] {
    if {![file readable $path]} {
        puts "FAIL read: $path is missing"
        exit 1
    }
}
set mode $::env(MODE)

# Design
# The banks are linked from their netlist, so their timing views are not read.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier hiu_top

# Banks
# Linking uniquifies the bank module for each instance after the first.
set banks {}
foreach inst [get_cells -filter "is_hierarchical == 1" *] {
    if {[string match hiu_bank* [get_property $inst ref_name]]} {
        lappend banks [get_full_name $inst]
    }
}
if {[llength $banks] != 8} {
    puts "FAIL read: [llength $banks] bank instances in the top, 8 expected"
    exit 1
}

# Parasitics
# One extraction serves both corners, as in the flow's final stage.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TOP_SPEF)
    foreach bank $banks {
        read_spef -corner $corner -path $bank $::env(BANK_SPEF)
    }
}

# Constraints
# Behind the clock tree the port delays count from the registers' mean clock
# arrival. B0 times the core clock at 1000 ps by CORE_PERIOD, which a wrapper
# sets in the scope where the constraints are read.
set ::clock_tree_built 1
set sdc $::env(SDC)
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
    set wrapper [file tempfile wrapper_path flat_timing.sdc]
    puts $wrapper "set core_period $::env(CORE_PERIOD)"
    puts $wrapper "source [file normalize $sdc]"
    close $wrapper
    set sdc $wrapper_path
}
read_sdc $sdc
if {$sdc ne $::env(SDC)} {
    file delete $sdc
}
set_propagated_clock [all_clocks]

# Constraint gaps
# An input port that drives nothing shows as an unconstrained endpoint (the
# link ports' seq[6:3] bits); it ends no path and is left out. Any other gap
# fails.
set failures 0
with_output_to_variable setup_text {check_setup -verbose}
set category ""
foreach line [split $setup_text "\n"] {
    if {[regexp {^Warning: There (are|is) [0-9]+ (.*)\.$} $line -> verb category]} {
        continue
    }
    set name [string trim $line]
    if {$category eq "" || $name eq ""} {
        continue
    }
    set port [get_ports -quiet $name]
    if {$category eq "unconstrained endpoints" && [llength $port] && [get_property $port direction] eq "input"} {
        continue
    }
    puts "FAIL constraints: $category: $name"
    incr failures
}

# Annotation
# Every driver that has a load must have parasitics from one of the two
# extractions. Unused outputs (an adder's CON) and unused inputs have no wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
    puts "FAIL report: no annotation count in: $annotation"
    exit 1
}
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $object]
    set loads 0
    if {[llength $net]} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads == 0} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
puts "annotation: $unannotated drivers without parasitics, $unloaded of them driving nothing"
if {[llength $missing] || $unloaded != $unannotated} {
    puts "FAIL annotation: [expr {$unannotated - $unloaded}] drivers with loads have no parasitics, such as [lrange $missing 0 9]"
    incr failures
}

# Slack by corner
# Setup and hold at both corners, the worst path of each group; a negative
# slack fails.
foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
        with_output_to_variable text {report_checks -path_delay $delay -scenes $corner -format slack_only}
        set groups 0
        set worst ""
        foreach line [split $text "\n"] {
            if {[regexp {^(\S.*\S)\s+(-?[0-9]+\.[0-9]+)$} $line -> group slack]} {
                incr groups
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                puts [format "  %s %s %s %-20s %10.2f ps" $mode $corner $kind $group $slack]
            }
        }
        if {$groups == 0} {
            puts "FAIL report: no $kind paths at the $corner corner in: $text"
            incr failures
            continue
        }
        set line [format "%s %s %s: worst slack %.2f ps over %d path groups" $mode $corner $kind $worst $groups]
        if {$worst < 0} {
            puts "FAIL $line"
            incr failures
            report_checks -path_delay $delay -scenes $corner -group_path_count 10 -format end
            report_checks -path_delay $delay -scenes $corner -fields {slew cap fanout}
        } else {
            puts "pass $line"
        }
    }
}

# Worst paths
# The three worst paths of every group at each corner, met or not, and the
# whole report of each group's worst path in PATH_REPORT.
set path_report [open $::env(PATH_REPORT) w]
foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
        set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 3 -sort_by_slack]
        if {![llength $ends]} {
            puts "FAIL path: $mode $corner $kind: no paths"
            incr failures
            continue
        }
        foreach end $ends {
            puts [format "path: %s %s %s %s %.2f ps from %s to %s" $mode $corner $kind \
                [string map {" " _} [$end path_group]] [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        with_output_to_variable text {report_checks -path_delay $delay -scenes $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1}
        puts $path_report "==== $mode $corner $kind: worst path of each group\n$text"
    }
}

# Insertion delay and skew across the hierarchy
# The clock tree from each port to every register, the banks' included, as
# the timer gives it at each corner: the earliest and latest arrival, and the
# largest skew between two registers that a path joins. These are figures,
# not judged against a limit of their own: what they cost is the flat slack
# above. A report without a figure fails.
foreach corner {slow fast} {
    with_output_to_variable text {report_clock_latency -scenes $corner -digits 1}
    # Per clock, the rising edge's block: earliest and latest latency, skew
    set clocks 0
    set clock ""
    set edge ""
    foreach line [split $text "\n"] {
        if {[regexp {^Clock (\S+)} $line -> clock]} {
            set edge ""
            continue
        }
        if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
            set edge "$from"
            continue
        }
        if {$edge ne "rise" || $clock eq ""} continue
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
            set latency($clock) [list $early $late]
        } elseif {[regexp {^\s*(-?[0-9.]+) skew$} $line -> skew] && [info exists latency($clock)]} {
            lassign $latency($clock) early late
            puts [format "latency: %s %s %s insertion %.1f to %.1f ps, spread %.1f ps" $mode $corner $clock $early $late $skew]
            incr clocks
            unset latency($clock)
        }
    }
    if {$clocks == 0} {
        puts "FAIL report: no clock latency at the $corner corner in: $text"
        incr failures
    }
    foreach kind {setup hold} {
        with_output_to_variable text {report_clock_skew -$kind -scenes $corner -digits 1}
        set lines [lsearch -all -inline -regexp [split $text "\n"] {[0-9]}]
        if {![llength $lines]} {
            puts "FAIL report: no $kind skew at the $corner corner in: $text"
            incr failures
        }
        foreach line $lines {
            puts "skew: $mode $corner $kind [string trim $line]"
        }
    }
}

# Clock arrival at the registers
# Each rising-edge register's clock pin at each corner, midway between its
# early and late arrival, which is how the port budgets measure the tree.
# SRAMs are left out, since their clock pins are not registers of the tree.
set memories [lmap cell [get_lib_cells -quiet -filter "is_memory == 1" */*] {get_name $cell}]

# {pin {early late middle}} for every register of the clock at one corner
proc register_arrivals {clock corner memories} {
    set found {}
    set pattern "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)"
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $memories} {
            continue
        }
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {[regexp $pattern $text -> early late]} {
            dict set found [get_full_name $pin] [list $early $late [expr {($early + $late) / 2.0}]]
        } else {
            dict set found [get_full_name $pin] {}
        }
    }
    return $found
}

# Count, earliest, mean, latest and spread of the middle arrivals
proc arrival_figures {times} {
    set count [llength $times]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    list $count $low $mean $high [expr {$high - $low}]
}

# Each level on its own (the top's registers, each bank's through the top's
# tree) and the whole block
foreach clock {core_clk ring_clk} {
    if {![llength [get_clocks -quiet $clock]]} {
        puts "FAIL clock: $mode $clock is not defined by the constraints"
        incr failures
        continue
    }
    foreach corner {slow fast} {
        set arrivals($clock,$corner) [register_arrivals $clock $corner $memories]
        set levels [dict create top {} block {}]
        foreach bank $banks {
            dict set levels $bank {}
        }
        set unclocked 0
        dict for {pin times} $arrivals($clock,$corner) {
            if {![llength $times]} {
                incr unclocked
                continue
            }
            set level [lindex [split $pin /] 0]
            if {$level ni $banks} {
                set level top
            }
            dict lappend levels $level [lindex $times 2]
            dict lappend levels block [lindex $times 2]
        }
        if {$unclocked} {
            puts "FAIL clock: $mode $corner $clock: $unclocked registers have no clock arrival"
            incr failures
        }
        dict for {level times} $levels {
            if {![llength $times]} {
                puts "FAIL clock: $mode $corner $clock $level: no register with a clock arrival"
                incr failures
                continue
            }
            lassign [arrival_figures $times] count low mean high spread
            puts [format "clock: %s %s %s %s registers %d insertion %.1f to %.1f ps mean %.1f ps skew %.1f ps" \
                $mode $corner $clock $level $count $low $high $mean $spread]
        }
    }
}

# Port reference
# The constraints count every port budget from the register that
# at_mean_arrival names, the one nearest the mean arrival at both corners.
foreach clock {core_clk ring_clk} {
    if {[info commands at_mean_arrival] eq "" || [info commands mean_clock_arrival] eq ""} {
        puts "FAIL reference: the constraints did not load at_mean_arrival"
        incr failures
        break
    }
    if {![info exists arrivals($clock,slow)]} {
        puts "FAIL reference: $mode $clock has no register arrivals"
        incr failures
        continue
    }
    set words [at_mean_arrival $clock]
    if {![dict exists $words -reference_pin]} {
        puts "FAIL reference: $mode $clock: at_mean_arrival names no reference register ($words)"
        incr failures
        continue
    }
    set reference($clock) [get_full_name [dict get $words -reference_pin]]
    foreach corner {slow fast} {
        set times {}
        if {[dict exists $arrivals($clock,$corner) $reference($clock)]} {
            set times [dict get $arrivals($clock,$corner) $reference($clock)]
        }
        if {![llength $times]} {
            puts "FAIL reference: $mode $corner $clock: $reference($clock) has no clock arrival"
            incr failures
            unset reference($clock)
            break
        }
        lassign $times early late middle
        puts [format "reference: %s %s %s arrival %.1f ps (early %.1f, late %.1f) at %s, mean of the registers %.1f ps" \
            $mode $corner $clock $middle $early $late $reference($clock) [mean_clock_arrival $clock $corner]]
    }
}

# Port groups
# A port path has a register at one end only. Each group gives the spread of
# its registers' clock arrival and their offset from the reference register,
# which stands for the register outside. Inputs are captured, outputs
# launched. The worst path of each group goes into PATH_REPORT too.
set port_groups {
    link_in     core_clk input  {link*_valid link*_data[*]}
    link_out    core_clk output {link*_ready}
    read_in     core_clk input  {rd*_req_valid rd*_req_slot[*]}
    read_out    core_clk output {rd*_req_ready rd*_data_valid rd*_data[*]}
    release_in  core_clk input  {rel_ready rel_free_valid rel_free_region[*]}
    release_out core_clk output {rel_valid rel_region[*] rel_count[*] rel_free_ready}
    ring_in     ring_clk input  {ring_in_valid ring_in_data[*] ring_out_ready}
    ring_out    ring_clk output {ring_in_ready ring_out_valid ring_out_data[*]}
}
foreach clock [array names reference] {
    set clock_pins($clock) {}
    foreach pin [dict keys $arrivals($clock,slow)] {
        regsub {/[^/]+$} $pin {} cell
        dict set clock_pins($clock) $cell $pin
    }
}
foreach {group clock direction patterns} $port_groups {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports] || ![info exists reference($clock)]} {
        puts "FAIL port: $mode $group: [llength $ports] ports, reference [expr {[info exists reference($clock)] ? "found" : "missing"}]"
        incr failures
        continue
    }
    if {$direction eq "input"} {
        set cells [get_fanout -from $ports -flat -endpoints_only -only_cells]
        set ends -from
    } else {
        set cells [get_fanin -to $ports -flat -startpoints_only -only_cells]
        set ends -to
    }
    foreach corner {slow fast} {
        set origin [lindex [dict get $arrivals($clock,$corner) $reference($clock)] 2]
        set times {}
        foreach cell $cells {
            set name [get_full_name $cell]
            if {[dict exists $clock_pins($clock) $name]} {
                lappend times {*}[lrange [dict get $arrivals($clock,$corner) [dict get $clock_pins($clock) $name]] 2 2]
            }
        }
        if {![llength $times]} {
            puts "FAIL port: $mode $corner $group: no $clock register at the ports"
            incr failures
            continue
        }
        lassign [arrival_figures $times] count low mean high spread
        puts [format "port: %s %s %s %s registers %d arrival %.1f to %.1f ps spread %.1f ps offset %+.1f to %+.1f ps from the reference" \
            $mode $corner $group $clock $count $low $high $spread [expr {$low - $origin}] [expr {$high - $origin}]]
    }
    foreach {corner kind delay} {slow setup max fast hold min} {
        with_output_to_variable text {report_checks -path_delay $delay -scenes $corner $ends $ports -format full_clock_expanded -fields {slew cap fanout} -digits 1}
        puts $path_report "==== $mode $corner $kind: worst path of the $group ports\n$text"
    }
}
close $path_report

if {$failures} {
    puts "flat_timing: $failures items fail in $mode"
    exit 1
}
puts "flat_timing: $mode meets setup and hold at both corners"
