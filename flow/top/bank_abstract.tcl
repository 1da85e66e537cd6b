# The bank's abstract as the top routes to it:
#   tclsh bank_abstract.tcl BANK_LEF SHAPES_LEF OUTPUT_LEF
#
# The bank's own abstract (BANK_LEF) blocks every layer over the whole outline
# and 23 nm beyond it, over its pins too, so each of the top's wires into a
# spine-edge or read-edge pin on M5 shorted with the obstruction (5,250 shorts
# in the first detailed route). This copy clips every obstruction to the
# outline, and in a strip 0.2 um deep along the north and south edges it
# replaces the M5 and M6 obstructions by the bank's own metal there, as
# SHAPES_LEF (an abstract without bloat) draws it. A wire can then reach a pin
# in its own layer from outside, or by a via from M6 just above it, and the
# router keeps its spacing to every bank wire near the edge.
#
# Run 16 had used blanket notches 0.1 um to each side of each pin instead:
# they let the top's wires onto bank wires inside them, which LVS found as 4
# shorts. Shapes of a pin's own metal (within the pin's width) are left out,
# since the pin itself stands for them.

lassign $argv input shapes output
set edge 0.2
set strip_layers {M5 M6}

proc read_lines {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    return $lines
}

proc rect {x0 y0 x1 y1} {
    return [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
}

set lines [read_lines $input]

# Outline and the pins' shapes on the strip layers
set pins {}
set layer ""
set in_pin 0
foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        continue
    }
    if {[regexp {^\s*PIN\s} $line]} {
        set in_pin 1
    } elseif {[regexp {^\s*END\s+\S} $line] && $in_pin} {
        set in_pin 0
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        continue
    }
    if {$in_pin && $layer in $strip_layers && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        lappend pins [list $layer $x0 $y0 $x1 $y1]
    }
}
if {![info exists width] || [llength $pins] == 0} {
    puts stderr "bank_abstract: $input gives no SIZE or no M5 or M6 pins"
    exit 1
}

# Is a shape a pin's own metal: on the pin's layer, within its width, and
# within 50 nm of its ends? A longer wire, such as a supply strap that a pin
# shape covers in part, stays an obstruction.
proc own_metal {pins layer x0 y0 x1 y1} {
    foreach pin $pins {
        lassign $pin player px0 py0 px1 py1
        if {$player eq $layer && $x0 >= $px0 - 0.001 && $x1 <= $px1 + 0.001 && $y0 >= $py0 - 0.05 && $y1 <= $py1 + 0.05} {
            return 1
        }
    }
    return 0
}

# The bank's metal in the two edge strips, from the unbloated abstract
set strip_rects {}
set in_obs 0
set layer ""
set found 0
foreach line [read_lines $shapes] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
        continue
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
    }
    if {!$in_obs} continue
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
    if {$layer ni $strip_layers} continue
    if {[regexp {^\s*POLYGON\s} $line]} {
        puts stderr "bank_abstract: $shapes has a polygon on $layer, which this script does not read"
        exit 1
    }
    if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} continue
    incr found
    set x0 [expr {max($x0, 0.0)}]
    set x1 [expr {min($x1, $width)}]
    if {$x0 >= $x1} continue
    foreach {s0 s1} [list 0.0 $edge [expr {$height - $edge}] $height] {
        set c0 [expr {max($y0, $s0)}]
        set c1 [expr {min($y1, $s1)}]
        if {$c0 >= $c1} continue
        if {[own_metal $pins $layer $x0 $y0 $x1 $y1]} continue
        dict lappend strip_rects $layer [rect $x0 $c0 $x1 $c1]
    }
}
if {$found == 0} {
    puts stderr "bank_abstract: $shapes has no M5 or M6 obstruction"
    exit 1
}

# Copy with clipped obstructions; on the strip layers the blanket stops short
# of the strips, and the strips' own shapes follow at the end of OBS.
set result {}
set in_obs 0
set layer ""
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        dict for {strip_layer rects} $strip_rects {
            lappend result "    LAYER $strip_layer ;" {*}$rects
        }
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
        if {$layer in $strip_layers} {
            set y0 [expr {max($y0, $edge)}]
            set y1 [expr {min($y1, $height - $edge)}]
        }
        if {$x0 < $x1 && $y0 < $y1} {
            lappend result [rect $x0 $y0 $x1 $y1]
        }
        continue
    }
    lappend result $line
}

set file [open $output w]
puts -nonewline $file [join $result \n]
close $file
set count 0
dict for {strip_layer rects} $strip_rects { incr count [llength $rects] }
puts "bank_abstract: obstructions clipped to $width x $height um, $count shapes of the bank's own M5 and M6 metal in the edge strips"
