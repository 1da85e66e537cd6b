# Clock arrival at the reference registers that a stepping's hand-off SDC names
#
# The top is timed flat, with the bank's netlist and parasitics read into
# every bank, at SS and FF. For each register pin named by -reference_pin in
# the SDC it writes the middle of the pin's early and late arrival, and the
# mean of the same figure over the top's own rising-edge registers of that
# clock (SRAMs left out). The SDC is read only for its clocks and reference
# pins; the constraints that time the layout are the project's own
# (CONSTRAINTS_SDC). A reference pin that is not the clock pin of one of the
# top's registers of its clock, or has no arrival, fails.

foreach name {LEF_FILES SLOW_LIB_FILES FAST_LIB_FILES TOP_NETLIST TOP_SPEF BANK_NETLIST BANK_SPEF
              HANDOFF_SDC CONSTRAINTS_SDC OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL read: $name is not given"
        exit 1
    }
}
foreach path [concat $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(BANK_NETLIST) $::env(BANK_SPEF) \
                  $::env(HANDOFF_SDC) $::env(CONSTRAINTS_SDC)] {
    if {![file readable $path]} {
        puts "FAIL read: $path is missing"
        exit 1
    }
}

# Reference pins named in the hand-off SDC, by clock
set handle [open $::env(HANDOFF_SDC)]
set sdc_text [read $handle]
close $handle
set references {}
foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
    dict set references $clock $pin 1
}
if {[dict size $references] == 0} {
    puts "FAIL read: $::env(HANDOFF_SDC) names no reference pin"
    exit 1
}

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
foreach corner {slow fast} {
    read_spef -corner $corner $::env(TOP_SPEF)
    foreach bank $banks {
        read_spef -corner $corner -path $bank $::env(BANK_SPEF)
    }
}

set ::clock_tree_built 1
set sdc $::env(CONSTRAINTS_SDC)
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
    set wrapper [file tempfile wrapper_path reference_arrivals.sdc]
    puts $wrapper "set core_period $::env(CORE_PERIOD)"
    puts $wrapper "source [file normalize $sdc]"
    close $wrapper
    set sdc $wrapper_path
}
read_sdc $sdc
if {$sdc ne $::env(CONSTRAINTS_SDC)} {
    file delete $sdc
}
set_propagated_clock [all_clocks]

set memories [lmap cell [get_lib_cells -quiet -filter "is_memory == 1" */*] {get_name $cell}]

# Middle of the early and late arrival of one clock pin, or "" without one
proc middle_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

set failures 0
set output [open $::env(OUTPUT) w]
dict for {clock pins} $references {
    foreach corner {slow fast} {
        # Mean over the top's own registers: pins without a '/' above the leaf
        set sum 0.0
        set count 0
        set top_pins {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set name [get_full_name $pin]
            if {[llength [split $name /]] != 2} continue
            if {[get_property [get_cells -of_objects $pin] ref_name] in $memories} continue
            dict set top_pins $name 1
            set middle [middle_arrival $pin $clock $corner]
            if {$middle eq ""} continue
            set sum [expr {$sum + $middle}]
            incr count
        }
        if {$count == 0} {
            puts "FAIL arrival: $clock $corner: no top register with an arrival"
            incr failures
            continue
        }
        set mean [expr {$sum / $count}]
        foreach pin [dict keys $pins] {
            if {![dict exists $top_pins $pin]} {
                puts "FAIL reference: $clock $corner: $pin is not the clock pin of a top register of $clock"
                incr failures
                continue
            }
            set middle [middle_arrival [get_pins $pin] $clock $corner]
            if {$middle eq ""} {
                puts "FAIL arrival: $clock $corner: $pin has no arrival"
                incr failures
                continue
            }
            set line [format "reference_arrival: %s %s %s %.1f ps, mean of %d top registers %.1f ps, offset %+.2f ps" \
                          $clock $corner $pin $middle $count $mean [expr {$middle - $mean}]]
            puts $line
            puts $output $line
        }
    }
}
close $output
if {$failures} {
    file delete $::env(OUTPUT)
    exit 1
}
