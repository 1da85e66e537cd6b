# The bank's abstract as the top routes to it:
#   tclsh bank_abstract.tcl BANK_LEF OUTPUT_LEF
#
# The bank's own abstract blocks every layer over the whole outline and 23 nm
# beyond it, over its pins too, so each of the top's wires into a spine-edge or
# read-edge pin on M5 shorted with the obstruction (5,250 shorts in the first
# detailed route). This copy clips every obstruction to the outline and opens
# a notch in the M5 and M6 obstructions over each M5 pin, 0.2 um deep from the
# edge and 0.1 um to each side of the pin, so that a wire can reach the pin
# in its own layer from outside, or by a via from M6 just above it. Notches of
# 0.036 um to each side and on M5 alone left 3,534 spacing faults on M5 and
# 2,281 shorts on M6.

lassign $argv input output
set edge 0.2
set clearance 0.1

set file [open $input]
set lines [split [read $file] \n]
close $file

# Outline and M5 pins
set pins {}
set layer ""
set in_pin 0
foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        continue
    }
    if {[regexp {^\s*PIN\s} $line]} {
        set in_pin 1
    } elseif {[regexp {^\s*END\s+\S} $line] && $in_pin && ![regexp {^\s*END\s*$} $line]} {
        set in_pin 0
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        continue
    }
    if {$in_pin && $layer eq "M5" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        lappend pins [list $x0 $y0 $x1 $y1]
    }
}
if {![info exists width] || [llength $pins] == 0} {
    puts stderr "bank_abstract: $input gives no SIZE or no M5 pins"
    exit 1
}

proc rect {x0 y0 x1 y1} {
    return [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
}

# Obstructions of one edge strip on M5, between the notches of its pins
proc strip {pins y0 y1 width clearance} {
    set notches {}
    foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$py1 > $y0 && $py0 < $y1} {
            lappend notches [list [expr {$px0 - $clearance}] [expr {$px1 + $clearance}]]
        }
    }
    set rects {}
    set x 0.0
    foreach notch [lsort -real -index 0 $notches] {
        lassign $notch nx0 nx1
        if {$nx0 > $x} {
            lappend rects [rect $x $y0 $nx0 $y1]
        }
        set x [expr {max($x, $nx1)}]
    }
    if {$x < $width} {
        lappend rects [rect $x $y0 $width $y1]
    }
    return $rects
}

# Copy with clipped obstructions
set result {}
set in_obs 0
set layer ""
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
    }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        lappend result $line
        continue
    }
    if {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        set x0 [expr {max($x0, 0.0)}]
        set y0 [expr {max($y0, 0.0)}]
        set x1 [expr {min($x1, $width)}]
        set y1 [expr {min($y1, $height)}]
        if {$x0 >= $x1 || $y0 >= $y1} {
            continue
        }
        if {$layer ni {M5 M6}} {
            lappend result [rect $x0 $y0 $x1 $y1]
            continue
        }
        lappend result [rect $x0 [expr {max($y0, $edge)}] $x1 [expr {min($y1, $height - $edge)}]]
        if {$y0 < $edge} {
            lappend result {*}[strip $pins $y0 $edge $width $clearance]
        }
        if {$y1 > $height - $edge} {
            lappend result {*}[strip $pins [expr {$height - $edge}] $y1 $width $clearance]
        }
        continue
    }
    lappend result $line
}

set file [open $output w]
puts -nonewline $file [join $result \n]
close $file
puts "bank_abstract: [llength $pins] M5 pins, obstructions clipped to $width x $height um"
