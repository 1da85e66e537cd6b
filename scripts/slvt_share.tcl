# SLVT share of the standard cells, per level and overall:
#   tclsh slvt_share.tcl LIMIT_PCT TOP_DEF [PARTITION_DEF ...]

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh slvt_share.tcl LIMIT_PCT TOP_DEF \[PARTITION_DEF ...\]"
    exit 2
}
set limit [lindex $argv 0]
set failures 0

proc fail {item text} {
    global failures
    puts "FAIL $item: $text"
    incr failures
}

# Components of a DEF as a list of {name master}, with the design's name.
# The count must match the section's header, so that no entry goes unread.
proc read_components {path} {
    if {[catch {open $path} file]} {
        puts "FAIL read: $file"
        exit 1
    }
    set design ""
    set declared -1
    set inside 0
    set statement ""
    set components {}
    while {[gets $file line] >= 0} {
        if {!$inside} {
            if {[regexp {^DESIGN\s+(\S+)\s*;} $line -> name]} {
                set design $name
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
            puts "FAIL read: $path has an unparsed component: [string range [string trim $statement] 0 80]"
            exit 1
        }
        lappend components [list $name $master]
        set statement ""
    }
    close $file
    if {$design eq ""} {
        puts "FAIL read: $path has no DESIGN statement"
        exit 1
    }
    if {$declared < 0} {
        puts "FAIL read: $path has no COMPONENTS section"
        exit 1
    }
    if {[llength $components] != $declared} {
        puts "FAIL read: $path declares $declared components, [llength $components] were read"
        exit 1
    }
    return [list $design $components]
}

# Cell classes
# Taps, fillers and decaps hold no logic and are left out. SRAMs are macros,
# and a partition's cells are counted in its own DEF.
set physical_pattern {^(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$}
set macro_pattern {^fakeram_}
set partitions [dict create]
foreach path [lrange $argv 2 end] {
    lassign [read_components $path] design components
    dict set partitions $design $components
}
lassign [read_components [lindex $argv 1]] top top_components
set order [list $top {*}[dict keys $partitions]]
dict set partitions $top $top_components

set instances [dict create $top 1]
foreach design [dict keys $partitions] {
    if {$design ne $top} {
        dict set instances $design 0
    }
}

foreach design $order {
    set slvt 0
    set cells 0
    set physical 0
    set macros 0
    foreach component [dict get $partitions $design] {
        lassign $component name master
        if {[regexp $physical_pattern $master]} {
            incr physical
        } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
            incr cells
            if {$vt eq "SL"} {
                incr slvt
            }
        } elseif {[regexp $macro_pattern $master]} {
            incr macros
        } elseif {$design eq $top && [dict exists $instances $master] && $master ne $top} {
            dict incr instances $master
        } else {
            fail read "$design: $name is a $master, which is neither an ASAP7 cell, an SRAM nor a partition given"
        }
    }
    dict set counts $design [list $slvt $cells]
    puts [format "%-10s %7d standard cells, %6d SLVT, %d taps, fillers and decaps and %d SRAMs left out" \
        $design $cells $slvt $physical $macros]
}

# Shares
set total_slvt 0
set total_cells 0
foreach design $order {
    lassign [dict get $counts $design] slvt cells
    set copies [dict get $instances $design]
    if {$copies == 0} {
        fail read "$design is placed nowhere in $top"
        continue
    }
    if {$cells == 0} {
        fail $design "no standard cells read"
        continue
    }
    set share [expr {100.0 * $slvt / $cells}]
    set text [format "%d of %d standard cells SLVT (%.2f%%), placed %d times" $slvt $cells $share $copies]
    if {$share > $limit} {
        fail $design "$text, over $limit%"
    } else {
        puts "pass $design: $text"
    }
    incr total_slvt [expr {$copies * $slvt}]
    incr total_cells [expr {$copies * $cells}]
}
if {$total_cells > 0} {
    set share [expr {100.0 * $total_slvt / $total_cells}]
    set text [format "%d of %d standard cells SLVT (%.2f%%)" $total_slvt $total_cells $share]
    if {$share > $limit} {
        fail overall "$text, over $limit%"
    } else {
        puts "pass overall: $text"
    }
}

if {$failures} {
    puts "slvt_share: $failures items fail"
    exit 1
}
puts "slvt_share: every level at or under $limit%"
