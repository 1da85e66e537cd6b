# Utilization of a level's final layout:
#   tclsh utilization.tcl TARGET_PCT MARGIN_POINTS DEF LEF ...

if {[llength $argv] < 4} {
    puts stderr "usage: tclsh utilization.tcl TARGET_PCT MARGIN_POINTS DEF LEF ..."
    exit 2
}
lassign $argv target margin def_path
set lef_paths [lrange $argv 3 end]

proc stop {text} {
    puts "FAIL read: $text"
    exit 1
}

proc open_file {path} {
    if {[catch {open $path} file]} {
        stop $file
    }
    return $file
}

# Cell and site sizes
set sizes [dict create]
set sites [dict create]
foreach path $lef_paths {
    set file [open_file $path]
    set macro ""
    set site ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set macro $name
        } elseif {[regexp {^\s*SITE\s+(\S+)\s*$} $line -> name]} {
            set site $name
        } elseif {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
            if {$macro ne ""} {
                dict set sizes $macro [list $width $height]
            } elseif {$site ne ""} {
                dict set sites $site [list $width $height]
            }
        } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name]} {
            if {$name eq $macro} {
                set macro ""
            } elseif {$name eq $site} {
                set site ""
            }
        }
    }
    close $file
}
if {[dict size $sizes] == 0} {
    stop "no MACRO with a SIZE in [join $lef_paths {, }]"
}

# Rows, die and components
# Every component statement is read, so that the count can be held to the
# section's header.
set file [open_file $def_path]
set units 0
set die {}
set core {}
set declared -1
set inside 0
set statement ""
set components {}
while {[gets $file line] >= 0} {
    if {!$inside} {
        regexp {^UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)} $line -> units
        if {[regexp {^DIEAREA\s+(.*);} $line -> points]} {
            set die [regexp -all -inline {[-0-9]+} $points]
        } elseif {[regexp {^ROW\s+(\S+)\s+(\S+)\s+([-0-9]+)\s+([-0-9]+)\s+(\S+)\s+DO\s+([0-9]+)\s+BY\s+([0-9]+)\s+STEP\s+([0-9]+)\s+([0-9]+)} \
                $line -> row site x y orient columns rows step_x step_y]} {
            if {![dict exists $sites $site]} {
                stop "$row stands on site $site, which no LEF file gives"
            }
            if {$units == 0} {
                stop "$def_path gives its rows before UNITS"
            }
            lassign [dict get $sites $site] width height
            if {$orient in {E W FE FW}} {
                lassign [list $height $width] width height
            }
            set x1 [expr {$x + ($columns - 1) * $step_x + round($width * $units)}]
            set y1 [expr {$y + ($rows - 1) * $step_y + round($height * $units)}]
            if {$core eq {}} {
                set core [list $x $y $x1 $y1]
            } else {
                lassign $core cx0 cy0 cx1 cy1
                set core [list [expr {min($cx0, $x)}] [expr {min($cy0, $y)}] \
                    [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}]]
            }
        } elseif {[regexp {^ROW\s} $line]} {
            stop "unparsed row in $def_path: [string range $line 0 80]"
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
    lappend components $name $master
    set statement ""
}
close $file
if {$units == 0 || [llength $die] < 4 || $declared < 0} {
    stop "$def_path lacks UNITS, DIEAREA or COMPONENTS"
}
if {$core eq {}} {
    stop "$def_path has no rows, so it gives no core area"
}
if {[llength $components] / 2 != $declared} {
    stop "$def_path declares $declared components, [expr {[llength $components] / 2}] were read"
}

# Areas by class
# Taps count towards the figure, and fill and decap are left out.
set labels {
    cells "standard cells"
    taps "taps"
    macros "SRAMs and partitions"
    left_out "fill and decap, left out"
}
dict for {class label} $labels {
    dict set area $class 0.0
    dict set count $class 0
}
foreach {name master} $components {
    if {![dict exists $sizes $master]} {
        stop "$name is a $master, which no LEF file gives"
    }
    lassign [dict get $sizes $master] width height
    if {[regexp {^(FILLER|DECAP)} $master]} {
        set class left_out
    } elseif {[regexp {^TAPCELL} $master]} {
        set class taps
    } elseif {[regexp {_ASAP7_75t_[A-Z]+$} $master]} {
        set class cells
    } else {
        set class macros
    }
    dict set area $class [expr {[dict get $area $class] + $width * $height}]
    dict incr count $class
}
dict for {class label} $labels {
    puts [format "%-25s %7d %10.2f um2" $label [dict get $count $class] [dict get $area $class]]
}

# Figure and limit
lassign $core cx0 cy0 cx1 cy1
set core_width [expr {double($cx1 - $cx0) / $units}]
set core_height [expr {double($cy1 - $cy0) / $units}]
set core_area [expr {$core_width * $core_height}]
set xs {}
set ys {}
foreach {x y} $die {
    lappend xs $x
    lappend ys $y
}
set die_width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $units}]
set die_height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {100.0 * $used / $core_area}]
set low [expr {$target - $margin}]
set high [expr {$target + $margin}]
set text [format "%.2f%% (%.2f of a %.3f x %.3f um core, %.2f um2, in a %.3f x %.3f um die)" \
    $utilization $used $core_width $core_height $core_area $die_width $die_height]
if {$utilization < $low || $utilization > $high} {
    puts "FAIL utilization: $text, outside $low to $high%"
    exit 1
}
puts "pass utilization: $text, within $low to $high%"
