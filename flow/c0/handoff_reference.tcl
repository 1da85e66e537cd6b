# B0's reference registers in C0's hand-off constraints
#
# C0 keeps B0's clock tree and its wiring, so B0's reference registers are
# clocked within a fraction of a ps of their time in B0, but with fewer
# neighbours on the clock wires C0's mean arrival moves by a few ps, and
# another register stands nearest to it. The chip's port budgets are B0's, so
# C0's constraints name B0's registers once each is found near enough to
# C0's mean.

source [file join [file dirname [info script]] .. common checks.tcl]

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
suppress_message STA 3793
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)

proc references {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set found {}
    foreach {line clock pin} [regexp -all -inline -line -- \
            {-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set found $clock $pin 1
    }
    dict for {clock pins} $found {
        if {[dict size $pins] != 1} {
            utl::error FLW 240 "$path names [dict size $pins] reference registers for $clock."
        }
        dict set found $clock [lindex [dict keys $pins] 0]
    }
    return [list $text $found]
}

lassign [references $::env(STEPPING_SDC)] text own
lassign [references $::env(RELEASED_SDC)] released_text released
if {[lsort [dict keys $own]] ne [lsort [dict keys $released]]} {
    utl::error FLW 241 "The constraints name reference registers for [dict keys $own], the released ones for [dict keys $released]."
}

set replacements {}
dict for {clock pin} $released {
    set offset ""
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set mean [::clock_arrival::mean $pins]
        dict for {sink time} $pins {
            if {[get_full_name $sink] eq $pin} {
                set offset [expr {abs($time - $mean)}]
            }
        }
    }
    if {$offset eq ""} {
        utl::error FLW 242 "$pin is no register of $clock here."
    }
    if {$offset > $::env(REFERENCE_TOLERANCE)} {
        utl::error FLW 243 "$pin is [format %.3f $offset] ps from the mean arrival of $clock, over $::env(REFERENCE_TOLERANCE) ps."
    }
    utl::info FLW 244 "$clock: $pin is [format %.3f $offset] ps from the mean arrival, in place of [dict get $own $clock]."
    lappend replacements "{[dict get $own $clock]}" "{$pin}"
}

set file [open $::env(OUTPUT_SDC) w]
puts -nonewline $file [string map $replacements $text]
close $file
