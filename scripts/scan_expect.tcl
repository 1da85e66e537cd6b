# Expected scan_out of each port from chain records:
#   tclsh scan_expect.tcl OUTPUT RECORD FIRST_PORT [RECORD FIRST_PORT ...]
# Each output line is "port length inversion clock".

if {[llength $argv] < 3 || [llength $argv] % 2 != 1} {
    puts stderr "usage: tclsh scan_expect.tcl OUTPUT RECORD FIRST_PORT \[RECORD FIRST_PORT ...\]"
    exit 2
}
set output [lindex $argv 0]
set expected {}
set faults {}

foreach {path first_port} [lrange $argv 1 end] {
    if {![string is integer -strict $first_port]} {
        puts stderr "scan_expect: first port '$first_port' is not a number"
        exit 1
    }
    if {[catch {open $path} file]} {
        puts stderr "scan_expect: $file"
        exit 1
    }
    if {[gets $file] ne "chain\tclock\tposition\tinstance\tinverted"} {
        puts stderr "scan_expect: $path does not start with the chain record's header"
        exit 1
    }

    # Chains in the record
    set chains [dict create]
    set number 1
    while {[gets $file line] >= 0} {
        incr number
        set fields [split $line "\t"]
        lassign $fields chain clock position instance inverted
        if {[llength $fields] != 5 || ![string is integer -strict $chain]
            || ![string is integer -strict $position] || $inverted ni {0 1}} {
            puts stderr "scan_expect: $path line $number is not a chain entry: $line"
            exit 1
        }
        if {![dict exists $chains $chain]} {
            dict set chains $chain [dict create clock $clock length 0 inverted 0 last ""]
        }
        set entry [dict get $chains $chain]
        if {$position != [dict get $entry length]} {
            lappend faults "$path line $number: chain $chain has position $position after [dict get $entry length] entries"
        }
        if {$clock ne [dict get $entry clock]} {
            lappend faults "$path line $number: chain $chain mixes [dict get $entry clock] and $clock"
        }
        dict set entry length [expr {$position + 1}]
        dict set entry inverted $inverted
        dict set entry last $instance
        dict set chains $chain $entry
    }
    close $file

    # Chain targets
    # At most 1,400 flip-flops, and never ending on a synchronizer's first
    # stage, which may be metastable.
    dict for {chain entry} $chains {
        if {[dict get $entry length] > 1400} {
            lappend faults "$path: chain $chain holds [dict get $entry length] flip-flops, over 1,400"
        }
        if {[regexp {sync[^.]*\.stage1(\[[0-9]+\])?\$} [dict get $entry last]]} {
            lappend faults "$path: chain $chain ends on [dict get $entry last], a synchronizer's first stage"
        }
    }

    # Ports
    # The last flip-flop drives scan_out from QN, which inverts once more than
    # the record's polarity of the bit that it holds.
    set count [dict size $chains]
    for {set chain 0} {$chain < $count} {incr chain} {
        if {![dict exists $chains $chain]} {
            lappend faults "$path has no chain $chain of $count"
            continue
        }
        set entry [dict get $chains $chain]
        set port [expr {$first_port + $chain}]
        if {[dict exists $expected $port]} {
            lappend faults "port $port is given twice"
        }
        dict set expected $port [list [dict get $entry length] [expr {1 - [dict get $entry inverted]}] [dict get $entry clock]]
    }
}

if {[llength $faults]} {
    foreach fault $faults {
        puts stderr "scan_expect: $fault"
    }
    exit 1
}

set file [open $output w]
foreach port [lsort -integer [dict keys $expected]] {
    puts $file "$port [join [dict get $expected $port]]"
}
close $file
puts "scan_expect: [dict size $expected] ports written to $output"
