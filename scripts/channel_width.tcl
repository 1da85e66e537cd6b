# Channels between the partitions of the top, and between them and the die edge:
#   tclsh channel_width.tcl LIMIT_UM TOP_DEF PARTITION_LEF

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh channel_width.tcl LIMIT_UM TOP_DEF PARTITION_LEF"
    exit 2
}
lassign $argv limit def_path lef_path

proc stop {text} {
    puts "FAIL read: $text"
    exit 1
}

# Partition outline
if {[catch {open $lef_path} file]} {
    stop $file
}
set partition ""
while {[gets $file line] >= 0} {
    if {$partition eq "" && [regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        set partition $name
    } elseif {$partition ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        break
    }
}
close $file
if {$partition eq "" || ![info exists width]} {
    stop "$lef_path gives no MACRO with a SIZE"
}

# Partitions placed in the top
# Every component statement is read, so that the count can be held to the
# section's header.
if {[catch {open $def_path} file]} {
    stop $file
}
set units 0
set declared -1
set inside 0
set read_count 0
set statement ""
set boxes [dict create]
while {[gets $file line] >= 0} {
    if {!$inside} {
        regexp {^UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)} $line -> units
        if {[regexp {^DIEAREA\s+(.*);} $line -> points]} {
            set xs {}
            set ys {}
            foreach {x y} [regexp -all -inline {[-0-9]+} $points] {
                lappend xs $x
                lappend ys $y
            }
        } elseif {[regexp {^COMPONENTS\s+([0-9]+)\s*;} $line -> declared]} {
            set inside 1
        }
        continue
    }
    if {[string match "END COMPONENTS*" $line]} {
        break
    }
    append statement " " $line
    if {[string first ";" $line] < 0} {
        continue
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)[^;]*;\s*$} $statement -> name master]} {
        stop "unparsed component in $def_path: [string range [string trim $statement] 0 80]"
    }
    incr read_count
    set text $statement
    set statement ""
    if {$master ne $partition} {
        continue
    }
    if {![regexp {\+\s+(PLACED|FIXED|COVER)\s+\(\s*([-0-9]+)\s+([-0-9]+)\s*\)\s+(\S+)} $text -> status x y orient]} {
        stop "$name has no location in $def_path"
    }
    set w [expr {round($width * $units)}]
    set h [expr {round($height * $units)}]
    if {$orient in {E W FE FW}} {
        lassign [list $h $w] w h
    }
    dict set boxes $name [list $x $y [expr {$x + $w}] [expr {$y + $h}]]
}
close $file
if {$units == 0 || ![info exists xs] || $declared < 0} {
    stop "$def_path lacks UNITS, DIEAREA or COMPONENTS"
}
if {$read_count != $declared} {
    stop "$def_path declares $declared components, $read_count were read"
}
if {[dict size $boxes] == 0} {
    stop "no $partition is placed in $def_path"
}
set die [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]

# Gaps
# Each partition side looks for the nearest partition that faces it, else the
# die edge. A gap between two partitions stacked one above the other is the
# spine, which holds the top's own logic and is no channel.
proc overlap {low1 high1 low2 high2} {
    return [expr {$low1 < $high2 && $low2 < $high1}]
}

set channels {}
set spines {}
foreach name [lsort -dictionary [dict keys $boxes]] {
    lassign [dict get $boxes $name] x0 y0 x1 y1
    set east [list [lindex $die 2] "the die edge"]
    set north [list [lindex $die 3] "the die edge"]
    set west [list [lindex $die 0] "the die edge"]
    set south [list [lindex $die 1] "the die edge"]
    foreach other [dict keys $boxes] {
        if {$other eq $name} {
            continue
        }
        lassign [dict get $boxes $other] ox0 oy0 ox1 oy1
        if {[overlap $y0 $y1 $oy0 $oy1]} {
            if {$ox0 >= $x0 && $ox0 < [lindex $east 0]} {
                set east [list $ox0 $other]
            }
            if {$ox1 <= $x1 && $ox1 > [lindex $west 0]} {
                set west [list $ox1 $other]
            }
        }
        if {[overlap $x0 $x1 $ox0 $ox1]} {
            if {$oy0 >= $y0 && $oy0 < [lindex $north 0]} {
                set north [list $oy0 $other]
            }
            if {$oy1 <= $y1 && $oy1 > [lindex $south 0]} {
                set south [list $oy1 $other]
            }
        }
    }

    # A gap between two partitions is taken from the west or south one alone.
    lappend channels [list "$name east to [lindex $east 1]" [expr {[lindex $east 0] - $x1}]]
    if {[lindex $west 1] eq "the die edge"} {
        lappend channels [list "$name west to the die edge" [expr {$x0 - [lindex $west 0]}]]
    }
    if {[lindex $north 1] eq "the die edge"} {
        lappend channels [list "$name north to the die edge" [expr {[lindex $north 0] - $y1}]]
    } else {
        lappend spines [list "$name north to [lindex $north 1]" [expr {[lindex $north 0] - $y1}]]
    }
    if {[lindex $south 1] eq "the die edge"} {
        lappend channels [list "$name south to the die edge" [expr {$y0 - [lindex $south 0]}]]
    }
}

# Limit
# A negative gap is an overlap.
set failures 0
set widest 0.0
foreach channel $channels {
    lassign $channel text gap
    set microns [expr {double($gap) / $units}]
    set widest [expr {max($widest, $microns)}]
    if {$microns > $limit || $microns < 0} {
        puts [format "FAIL channel: %s is %.3f um" $text $microns]
        incr failures
    } else {
        puts [format "pass channel: %s is %.3f um" $text $microns]
    }
}
foreach spine $spines {
    lassign $spine text gap
    puts [format "spine: %s is %.3f um, not a channel" $text [expr {double($gap) / $units}]]
}

if {$failures} {
    puts "channel_width: $failures of [llength $channels] channels over $limit um or overlapping"
    exit 1
}
puts [format "channel_width: %d channels around %d partitions, the widest %.3f um, limit %s um" \
    [llength $channels] [dict size $boxes] $widest $limit]
