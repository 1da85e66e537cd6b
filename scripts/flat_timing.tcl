# Flat timing of the top with every bank read from its own netlist and parasitics, in one mode

foreach name {LEF_FILES SLOW_LIB_FILES FAST_LIB_FILES TOP_NETLIST TOP_SPEF BANK_NETLIST BANK_SPEF SDC MODE} {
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

if {$failures} {
    puts "flat_timing: $failures items fail in $mode"
    exit 1
}
puts "flat_timing: $mode meets setup and hold at both corners"
