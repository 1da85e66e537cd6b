# Hold buffers of a routed level by path class, clock gate and stage

foreach name {LEVEL INPUT_DB PARASITICS SDC LIB_FILES FAST_LIB_FILES OUTPUT_DIR HOLD_PATTERN HOLD_MARGIN PORT_HOLD_EXTRA} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 190 "hold buffers: $name is not set."
    }
}
set estimate [expr {$::env(PARASITICS) in {placement global_routing}}]
set files [list $::env(INPUT_DB) $::env(SDC)]
if {!$estimate} {
    lappend files $::env(PARASITICS)
}
foreach file $files {
    if {![file readable $file]} {
        utl::error FLW 191 "hold buffers: $file is missing."
    }
}
set out_dir $::env(OUTPUT_DIR)
file mkdir $out_dir

# Macros
# The top's macros are the banks, and the bank's are its SRAMs.
switch -- $::env(LEVEL) {
    top { set macro_kind bank }
    bank { set macro_kind SRAM }
    default { utl::error FLW 185 "hold buffers: LEVEL is $::env(LEVEL), not top or bank." }
}
set unclocked_relation "port or $macro_kind"

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow common checks.tcl]

# Design at both corners
# An earlier stage's database is timed as that stage saw it: the constraints
# first, then the estimate. A routed level reads its extraction first, as
# the top's hold ECO and sign-off do, so that the port budgets count from the
# mean clock arrival on the extracted tree.
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(INPUT_DB)
suppress_message STA 1122
suppress_message STA 3793
if {$estimate} {
    read_constraints $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -$::env(PARASITICS)
} else {
    read_spef -corner slow $::env(PARASITICS)
    read_spef -corner fast $::env(PARASITICS)
    read_constraints $::env(SDC)
}
set_propagated_clock [all_clocks]
# The flow repairs hold with scan_en freed, so the shift paths are timed here too.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set corners {fast slow}
proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Hold buffers
# The repair names each hold buffer by the pattern. A match that is not a
# one-input, one-output cell is reported and left out.
set buffers {}
foreach inst [$block getInsts] {
    if {![string match $::env(HOLD_PATTERN) [$inst getName]]} {
        continue
    }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    if {$inputs != 1 || $outputs != 1} {
        utl::warn FLW 192 "[$inst getName] ([[$inst getMaster] getName]) matches $::env(HOLD_PATTERN) but is no buffer."
        continue
    }
    lappend buffers $inst
}
if {[llength $buffers] == 0} {
    utl::error FLW 193 "hold buffers: no buffer matches $::env(HOLD_PATTERN) in $::env(INPUT_DB)."
}
set std_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
        incr std_cells
    }
}

# Stage that added each buffer
# Each listed stage's database gave the names of its hold buffers; a buffer
# belongs to the first stage whose list holds it.
set stages {}
set stage_of {}
if {[info exists ::env(STAGE_LISTS)]} {
    foreach {stage list_file} $::env(STAGE_LISTS) {
        if {![file readable $list_file]} {
            utl::error FLW 194 "hold buffers: $list_file is missing."
        }
        lappend stages $stage
        set file [open $list_file]
        set names [split [string trim [read $file]] \n]
        close $file
        dict set stage_count $stage [llength $names]
        foreach name $names {
            if {![dict exists $stage_of $name]} {
                dict set stage_of $name $stage
            }
        }
    }
}
set stage_names [concat $stages {unlisted}]

# Structure
# A cell with a clock pin is a register, latch or clock gate, and a block
# is a macro; both end a trace.
proc sequential {master} {
    set name [$master getName]
    if {![dict exists $::sequential_masters $name]} {
        set clocked 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        dict set ::sequential_masters $name $clocked
    }
    return [dict get $::sequential_masters $name]
}
set sequential_masters {}

# The ends of a net, forward through logic: {kind pin}
proc net_ends {net} {
    set name [$net getName]
    if {[dict exists $::ends_of $name]} {
        return [dict get $::ends_of $name]
    }
    dict set ::ends_of $name {}
    set ends {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ends [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [llength $ends] > 64} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            lappend ends [list $::macro_kind $pin]
        } elseif {[sequential $master]} {
            lappend ends [list register $pin]
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend ends {*}[net_ends [$output getNet]]
                }
            }
        }
    }
    set ends [lsort -unique $ends]
    dict set ::ends_of $name $ends
    return $ends
}
set ends_of {}

# The starts of a net, back through logic
proc net_starts {net} {
    set name [$net getName]
    if {[dict exists $::starts_of $name]} {
        return [dict get $::starts_of $name]
    }
    dict set ::starts_of $name {}
    set starts {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend starts [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            lappend starts [list $::macro_kind $pin]
        } elseif {[sequential $master]} {
            lappend starts [list register $pin]
        } else {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength $starts] <= 64} {
                    lappend starts {*}[net_starts [$input getNet]]
                }
            }
        }
    }
    set starts [lsort -unique $starts]
    dict set ::starts_of $name $starts
    return $starts
}
set starts_of {}

# Clock of a register: {root gate leaf}, back from its clock pin through the
# tree's buffers and any clock gate
proc clock_source {inst} {
    set name [$inst getName]
    if {[dict exists $::clock_of $name]} {
        return [dict get $::clock_of $name]
    }
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set net [$iterm getNet]
        }
    }
    set root none
    set gate ungated
    set leaf none
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set next NULL
        foreach bterm [$net getBTerms] {
            set root [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {$leaf eq "none"} {
                set leaf [$driver getName]
            }
            if {[sequential [$driver getMaster]]} {
                if {$gate eq "ungated"} {
                    set gate [$driver getName]
                }
                foreach input [$driver getITerms] {
                    if {[[$input getMTerm] getSigType] eq "CLOCK"} {
                        set next [$input getNet]
                    }
                }
            } else {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        set next [$input getNet]
                    }
                }
            }
        }
        set net $next
    }
    set source [list $root $gate $leaf]
    dict set ::clock_of $name $source
    return $source
}
set clock_of {}

# Path classes
proc port_class {port} {
    switch -glob -- $port {
        link* { return "link inputs" }
        rd* { return "read port inputs" }
        rel* { return "release inputs" }
        ring* { return "ring inputs" }
        wr_* - cnt_* - clr_* - core_reset { return "spine inputs" }
        scan_in* { return "scan shift" }
        default { return "other inputs" }
    }
}

proc input_port {start} {
    return [expr {[lindex $start 0] eq "port" && [port_class [lindex $start 1]] ni {"scan shift" "other inputs"}}]
}

proc end_is_scan {end} {
    lassign $end kind pin
    switch -- $kind {
        register { return [string match */SI $pin] }
        bank { return [string match */scan_in* $pin] }
        port { return [string match scan_out* $pin] }
    }
    return 0
}

proc path_class {start end} {
    lassign $start start_kind start_pin
    lassign $end end_kind end_pin
    if {[end_is_scan $end]} {
        return "scan shift"
    }
    # Every SRAM input asks 50 ps of hold, so a path into one is a class of
    # its own, whatever its start.
    if {$end_kind eq "SRAM"} {
        return "SRAM inputs"
    }
    if {$start_kind eq "port"} {
        return [port_class $start_pin]
    }
    if {$end_kind eq "port"} {
        return "output ports"
    }
    switch -- $start_kind/$end_kind {
        register/bank { return "register to bank" }
        bank/register { return "bank to register" }
        bank/bank { return "bank to bank" }
        SRAM/register { return "SRAM to register" }
    }
    set inst [[ord::get_db_block] findInst [file dirname $end_pin]]
    return "register to register, [lindex [clock_source $inst] 0]"
}

# A timer's pin in the terms above, with the database's escaped names
proc sta_term {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        return [list port $name]
    }
    set inst_name [string map {[ \\[ ] \\]} [file dirname $name]]
    set term $inst_name/[file tail $name]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        return [list $::macro_kind $term]
    }
    return [list register $term]
}

proc plain {name} {
    return [string map {\\[ [ \\] ]} $name]
}

# Worst hold path through a pin or to an end at one corner, as a dict
proc hold_path {option pin corner} {
    set path_end [lindex [find_timing_paths $option $pin -path_delay min -scenes $corner] 0]
    if {$path_end eq "" || [$path_end is_unconstrained]} {
        return {}
    }
    set start [sta_term [$path_end startpoint]]
    set end [sta_term [$path_end pin]]
    set points [$path_end points]
    set hold_delay 0
    set hold_count 0
    set arrival_in {}
    set cell_delay {}
    foreach point $points {
        set name [get_full_name [$point pin]]
        if {[string match $::env(HOLD_PATTERN)/* $name]} {
            set cell [file dirname $name]
            if {[dict exists $arrival_in $cell]} {
                set delay [expr {[$point arrival] - [dict get $arrival_in $cell]}]
                dict set cell_delay $cell $delay
                set hold_delay [expr {$hold_delay + $delay}]
                incr hold_count
            } else {
                dict set arrival_in $cell [$point arrival]
            }
        }
    }
    # The launch is the start's clock pin, or for a port the data at the port.
    set capture [$path_end target_clk_arrival]
    if {[lindex $start 0] eq "port"} {
        set skew [expr {$capture - [[lindex $points 0] arrival]}]
    } else {
        set skew [expr {-[$path_end clk_skew]}]
    }
    return [dict create slack [$path_end slack] start $start end $end \
        hold_delay $hold_delay hold_count $hold_count skew $skew cell_delay $cell_delay]
}

# Each buffer
# The trace gives the class of every start and end the buffer lies between.
# Where they differ, the worst hold path through the buffer decides.
set rows {}
foreach inst $buffers {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set in_net [$iterm getNet]
            set in_pin [$inst getName]/[[$iterm getMTerm] getName]
        } elseif {[$iterm isOutputSignal]} {
            set out_net [$iterm getNet]
        }
    }
    set ends [net_ends $out_net]
    set starts [net_starts $in_net]
    set classes {}
    foreach end $ends {
        if {[end_is_scan $end]} {
            dict set classes "scan shift" 1
            continue
        }
        foreach start $starts {
            dict set classes [path_class $start $end] 1
        }
    }
    set row [dict create buffer $name master [[$inst getMaster] getName] ends [llength $ends] \
        starts [llength $starts] shared [expr {[dict size $classes] > 1}] end_list $ends]
    if {[dict exists $stage_of $name]} {
        dict set row stage [dict get $stage_of $name]
    } else {
        dict set row stage unlisted
    }
    foreach corner $corners {
        set path [hold_path -through [get_pins $in_pin] $corner]
        if {$path eq ""} {
            dict set row slack_$corner {}
            dict set row delay_$corner {}
            continue
        }
        dict set row slack_$corner [dict get $path slack]
        dict set row delay_$corner [dict get $path cell_delay $name]
        if {$corner eq "fast"} {
            dict set row path $path
        }
    }
    if {[dict size $classes] == 1} {
        dict set row class [lindex [dict keys $classes] 0]
    } elseif {[dict exists $row path]} {
        set path [dict get $row path]
        dict set row class [path_class [dict get $path start] [dict get $path end]]
    } elseif {[dict size $classes] > 1} {
        dict set row class "mixed, untimed"
    } else {
        dict set row class "no end found"
    }
    lappend rows $row
}
puts "hold buffers: [llength $rows] traced"

# Each end that a buffer leads to
# The slack without the buffers is the worst path's slack less the delay of
# the hold buffers on it; the wires they add and the load they take off the
# driver are not counted.
proc pin_object {term} {
    lassign $term kind name
    if {$kind eq "port"} {
        return [get_ports $name]
    }
    return [get_pins $name]
}

proc clock_relation {start end} {
    if {[lindex $start 0] ne "register" || [lindex $end 0] ne "register"} {
        return $::unclocked_relation
    }
    set block [ord::get_db_block]
    lassign [clock_source [$block findInst [file dirname [lindex $start 1]]]] launch_root launch_gate launch_leaf
    lassign [clock_source [$block findInst [file dirname [lindex $end 1]]]] capture_root capture_gate capture_leaf
    if {$launch_leaf eq $capture_leaf} {
        return "same leaf"
    }
    if {$launch_gate eq $capture_gate} {
        if {$launch_gate eq "ungated"} {
            return "other leaf, both ungated"
        }
        return "other leaf, same gate"
    }
    if {$launch_gate eq "ungated" || $capture_gate eq "ungated"} {
        return "gated and ungated"
    }
    return "other gate"
}

proc index_pattern {name} {
    return [regsub -all {\\?\[[0-9]+\\?\]} $name {[*]}]
}

proc gate_group {end} {
    lassign $end kind name
    switch -- $kind {
        port { return "output port" }
        bank { return "bank pin" }
        SRAM { return "SRAM pin" }
    }
    set gate [lindex [clock_source [[ord::get_db_block] findInst [file dirname $name]]] 1]
    return [index_pattern $gate]
}

set endpoints {}
foreach row $rows {
    foreach end [dict get $row end_list] {
        dict set endpoints $end {}
    }
}
set buffers_at {}
foreach row $rows {
    if {[dict exists $row path]} {
        dict incr buffers_at [dict get $row path end]
    }
}
set end_rows {}
dict for {end unused} $endpoints {
    set row [dict create end $end buffers 0]
    if {[dict exists $buffers_at $end]} {
        dict set row buffers [dict get $buffers_at $end]
    }
    set timed 1
    foreach corner $corners {
        set path [hold_path -to [pin_object $end] $corner]
        if {$path eq ""} {
            set timed 0
            break
        }
        foreach key {slack hold_delay hold_count skew} {
            dict set row ${key}_$corner [dict get $path $key]
        }
        dict set row bare_$corner [expr {[dict get $path slack] - [dict get $path hold_delay]}]
        if {$corner eq "fast"} {
            dict set row start [dict get $path start]
        }
    }
    if {!$timed} {
        continue
    }
    dict set row class [path_class [dict get $row start] $end]
    dict set row gate [gate_group $end]
    dict set row relation [clock_relation [dict get $row start] $end]
    lappend end_rows $row
}
puts "hold buffers: [llength $end_rows] ends timed"

# A buffer whose every end meets the margin at both corners with all the
# hold buffers on its worst path taken away is not needed on these wires.
set margin [expr {$::env(HOLD_MARGIN) * 1e-12}]
set port_extra [expr {$::env(PORT_HOLD_EXTRA) * 1e-12}]
set end_met {}
foreach row $end_rows {
    set end_margin $margin
    if {[input_port [dict get $row start]]} {
        set end_margin [expr {$margin + $port_extra}]
    }
    dict set end_met [dict get $row end] [expr {min([dict get $row bare_fast], [dict get $row bare_slow]) >= $end_margin}]
}
set spare 0
set spare_by_class {}
set updated {}
foreach row $rows {
    set met [expr {[llength [dict get $row end_list]] > 0}]
    foreach end [dict get $row end_list] {
        if {![dict exists $end_met $end] || ![dict get $end_met $end]} {
            set met 0
        }
    }
    dict set row spare $met
    if {$met} {
        incr spare
        dict incr spare_by_class [dict get $row class]
    }
    lappend updated $row
}
set rows $updated

# Buffers an end needs
# An end needs as many buffers as it lacks margin, in units of the mean hold
# buffer delay at each corner, at the worse corner. Ends with one start share
# the buffers that all of them need, as the repair's chains from a port do.
foreach corner $corners {
    set total 0.0
    set count 0
    foreach row $rows {
        if {[dict get $row delay_$corner] ne ""} {
            set total [expr {$total + [dict get $row delay_$corner]}]
            incr count
        }
    }
    set mean_delay($corner) [expr {$total / max(1, $count)}]
}

proc model {margin port_extra gain} {
    set needs {}
    foreach row $::end_rows {
        set end_margin $margin
        if {[input_port [dict get $row start]]} {
            set end_margin [expr {$margin + $port_extra}]
        }
        set need 0
        foreach corner $::corners {
            set lack [expr {$end_margin - [dict get $row bare_$corner] - [apply $gain $row $corner]}]
            if {$lack > 0} {
                set need [expr {max($need, int(ceil($lack / $::mean_delay($corner))))}]
            }
        }
        dict lappend needs [dict get $row start] [list [dict get $row class] $need]
    }
    set by_class {}
    dict for {start ends} $needs {
        set trunk [tcl::mathfunc::min {*}[lmap end $ends {lindex $end 1}]]
        dict incr by_class [lindex $ends 0 0] $trunk
        foreach end $ends {
            dict incr by_class [lindex $end 0] [expr {[lindex $end 1] - $trunk}]
        }
    }
    return $by_class
}

proc median {values} {
    set values [lsort -real $values]
    if {[llength $values] == 0} {
        return 0.0
    }
    return [lindex $values [expr {[llength $values] / 2}]]
}

set no_gain {{row corner} {return 0.0}}
# A lockup latch between leaves gives the shift path half a period.
set lockup_gain {{row corner} {
    if {[dict get $row class] ne "scan shift" || [dict get $row relation] in [list "same leaf" $::unclocked_relation]} {
        return 0.0
    }
    return 1.0
}}
set input_delay_gain {{row corner} {
    if {![input_port [dict get $row start]]} {
        return 0.0
    }
    return 20e-12
}}
set input_skew_gain {{row corner} {
    if {![input_port [dict get $row start]]} {
        return 0.0
    }
    return [expr {max(0.0, [dict get $row skew_$corner])}]
}}
set models [dict create \
    now [model $margin $port_extra $no_gain] \
    "no input extra" [model $margin 0.0 $no_gain] \
    "margin 0" [model 0.0 0.0 $no_gain] \
    "lockup latches" [model $margin $port_extra $lockup_gain] \
    "inputs at capture" [model $margin $port_extra $input_skew_gain] \
    "input min 20 ps" [model $margin $port_extra $input_delay_gain]]

# A lockup latch is counted for each end between leaves that still needs a buffer.
set latches 0
foreach row $end_rows {
    if {[dict get $row class] eq "scan shift" && [dict get $row relation] ni [list "same leaf" $unclocked_relation]
        && min([dict get $row bare_fast], [dict get $row bare_slow]) < $margin} {
        incr latches
    }
}

# Clock arrival of every register at the fast corner, by clock gate
# The property is in the time unit of the constraints (ps).
set latency {}
set scan_leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![sequential $master]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clock_pin [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    set arrival [get_property [get_pins $clock_pin] arrival_min_rise]
    if {$arrival eq ""} {
        continue
    }
    lassign [clock_source $inst] root gate leaf
    dict lappend latency $root/[index_pattern $gate] $arrival
    if {[$inst findITerm SI] ne "NULL"} {
        dict set scan_leaves $leaf 1
    }
}

# Scan pairs of the whole design by clock relation
set scan_pairs {}
set chain_heads 0
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        continue
    }
    set starts [net_starts [$scan_in getNet]]
    if {[llength $starts] != 1} {
        continue
    }
    dict incr scan_pairs [clock_relation [lindex $starts 0] [list register [$inst getName]/SI]]
    if {[lindex $starts 0 0] eq "port"} {
        incr chain_heads
    }
}

# Tables
proc table {header lines} {
    set widths [lmap cell $header {string length $cell}]
    foreach line $lines {
        set widths [lmap width $widths cell $line {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set text [list $rule]
    foreach line [concat [list $header] [list {}] $lines] {
        if {$line eq ""} {
            lappend text $rule
            continue
        }
        set cells {}
        foreach width $widths cell $line {
            if {[string is double -strict $cell] || [regexp {^[+-]?[0-9][0-9,.]*%?$} $cell]} {
                lappend cells [format %${width}s $cell]
            } else {
                lappend cells [format %-${width}s $cell]
            }
        }
        lappend text [string trimright [join $cells " "]]
    }
    lappend text $rule
    return [join $text \n]
}

proc count_text {value} {
    return [regsub -all {\d(?=(\d{3})+$)} $value {&,}]
}

set summary [open $out_dir/summary.txt w]
puts $summary "Hold buffers of [$block getName] in [file tail $::env(INPUT_DB)], timed on $::env(PARASITICS)"
puts $summary "[count_text [llength $rows]] hold buffers ($::env(HOLD_PATTERN)) among [count_text $std_cells] standard cells\n"

# By stage
set lines {}
set previous {}
foreach stage $stages {
    set names [dict get $stage_count $stage]
    set added 0
    foreach row $rows {
        if {[dict get $row stage] eq $stage} {
            incr added
        }
    }
    lappend lines [list $stage [count_text $names] [count_text $added]]
}
if {[llength $stages]} {
    puts $summary [table {stage "in its database" "still in this one"} $lines]\n
}

# By class and stage
set class_names {}
foreach row $rows {
    dict incr class_names [dict get $row class]
}
set class_names [lsort [dict keys $class_names]]
set ends_by_class {}
foreach row $end_rows {
    dict lappend ends_by_class [dict get $row class] $row
}
set lines {}
foreach class $class_names {
    set line [list $class]
    set total 0
    set shared 0
    foreach stage $stage_names {
        set count 0
        foreach row $rows {
            if {[dict get $row class] eq $class && [dict get $row stage] eq $stage} {
                incr count
            }
        }
        incr total $count
        lappend line [count_text $count]
    }
    foreach row $rows {
        if {[dict get $row class] eq $class} {
            incr shared [dict get $row shared]
        }
    }
    set ends {}
    if {[dict exists $ends_by_class $class]} {
        set ends [dict get $ends_by_class $class]
    }
    set class_spare 0
    if {[dict exists $spare_by_class $class]} {
        set class_spare [dict get $spare_by_class $class]
    }
    lappend line [count_text $total] [format %.1f%% [expr {100.0 * $total / [llength $rows]}]] [count_text $shared] \
        [count_text $class_spare] [count_text [llength $ends]]
    lappend lines $line
}
puts $summary "Hold buffers by the class of the paths they lie on and the stage that added them; shared lie on paths of more than one class, spare lead only to ends that meet the margin at both corners without any hold buffer."
puts $summary [table [concat class $stage_names {total share shared spare ends}] $lines]\n

# Slack and skew by class, fast corner
set lines {}
foreach class [dict keys $ends_by_class] {
    set ends [dict get $ends_by_class $class]
    set buffered [lmap row $ends {if {[dict get $row hold_count_fast] == 0} continue; set row}]
    if {[llength $buffered] == 0} {
        continue
    }
    set needless 0
    foreach row $buffered {
        set end_margin $margin
        if {[input_port [dict get $row start]]} {
            set end_margin [expr {$margin + $port_extra}]
        }
        if {min([dict get $row bare_fast], [dict get $row bare_slow]) >= $end_margin} {
            incr needless
        }
    }
    lappend lines [list $class [count_text [llength $buffered]] \
        [median [lmap row $buffered {dict get $row hold_count_fast}]] \
        [ps [median [lmap row $buffered {dict get $row skew_fast}]]] \
        [ps [median [lmap row $buffered {dict get $row slack_fast}]]] \
        [ps [median [lmap row $buffered {dict get $row bare_fast}]]] \
        [ps [tcl::mathfunc::min {*}[concat 1 [lmap row $buffered {dict get $row bare_fast}]]]] \
        [count_text $needless]]
}
puts $summary "Ends whose worst hold path holds a hold buffer. Times in ps at the fast corner, medians; skew is capture less launch clock arrival net of reconvergence, or capture less the data at an input port; bare is the slack less the hold buffers' delay; met is the ends whose bare slack meets the margin at both corners."
puts $summary [table {class ends buffers skew slack bare "worst bare" met} $lines]\n

# By clock gate of the capture register
set lines {}
set by_gate {}
foreach row $rows {
    if {![dict exists $row path]} {
        continue
    }
    dict incr by_gate [gate_group [dict get $row path end]]
}
foreach {gate count} [lsort -stride 2 -index 1 -integer -decreasing $by_gate] {
    lappend lines [list $gate [count_text $count]]
}
puts $summary "Hold buffers by the clock gate of the end of their worst path"
puts $summary [table {"clock gate" buffers} $lines]\n

set groups {}
dict for {group arrivals} $latency {
    dict lappend groups [index_pattern $group] {*}$arrivals
}
set lines {}
foreach group [lsort [dict keys $groups]] {
    set arrivals [dict get $groups $group]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set against --
    set ungated_group [lindex [split $group /] 0]/ungated
    if {[dict exists $groups $ungated_group]} {
        set ungated [dict get $groups $ungated_group]
        set ungated_mean [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]
        set against [format %+.1f [expr {$mean - $ungated_mean}]]
    }
    lappend lines [list $group [count_text [llength $arrivals]] [format %.1f $mean] $against \
        [format %.1f [tcl::mathfunc::min {*}$arrivals]] [format %.1f [tcl::mathfunc::max {*}$arrivals]]]
}
puts $summary "Clock arrival at the registers by clock gate, ps at the fast corner"
puts $summary [table {"clock and gate" registers mean "against ungated" earliest latest} $lines]\n

# Scan ends by clock relation
set lines {}
set relations {}
foreach row $end_rows {
    if {[dict get $row class] ne "scan shift"} {
        continue
    }
    dict lappend relations [dict get $row relation] $row
}
foreach relation [lsort [dict keys [dict merge $relations $scan_pairs]]] {
    set ends {}
    if {[dict exists $relations $relation]} {
        set ends [dict get $relations $relation]
    }
    set relation_buffers 0
    foreach row $ends {
        incr relation_buffers [dict get $row buffers]
    }
    set pairs 0
    if {[dict exists $scan_pairs $relation]} {
        set pairs [dict get $scan_pairs $relation]
    }
    lappend lines [list $relation [count_text $pairs] [count_text [llength $ends]] [count_text $relation_buffers] \
        [ps [median [lmap row $ends {dict get $row skew_fast}]]] [ps [median [lmap row $ends {dict get $row bare_fast}]]]]
}
puts $summary "Scan shift ends by the clock leaves of launch and capture (pairs: every SI in the design; buffers by the end of their worst path; skew and bare slack in ps at the fast corner, medians)"
puts $summary [table {relation pairs "buffered ends" buffers skew bare} $lines]\n

# Chains ordered by leaf would cross from one leaf to the next only once
# for each leaf after a chain's first, and those crossings are taken to need
# what a crossing needs now.
set cross_pairs 0
set cross_buffers 0
dict for {relation ends} $relations {
    if {$relation ni [list "same leaf" $unclocked_relation]} {
        foreach row $ends {
            incr cross_buffers [dict get $row buffers]
        }
    }
}
dict for {relation pairs} $scan_pairs {
    if {$relation ni [list "same leaf" $unclocked_relation]} {
        incr cross_pairs $pairs
    }
}
set crossings [expr {[dict size $scan_leaves] - $chain_heads}]
set model_cross [dict get $models now "scan shift"]
puts $summary "Scan order by leaf: [count_text [dict size $scan_leaves]] leaves, [count_text $chain_heads] chains from ports, [count_text $crossings] crossings against [count_text $cross_pairs] now."
puts $summary "At the present buffers per crossing ([format %.2f [expr {double($cross_buffers) / max(1, $cross_pairs)}]]) they would take [count_text [expr {round(double($cross_buffers) * $crossings / max(1, $cross_pairs))}]] buffers, at the model's ([format %.2f [expr {double($model_cross) / max(1, $cross_pairs)}]]) [count_text [expr {round(double($model_cross) * $crossings / max(1, $cross_pairs))}]].\n"

# Model
set lines {}
set now [dict get $models now]
foreach class $class_names {
    set actual 0
    foreach row $rows {
        if {[dict get $row class] eq $class} {
            incr actual
        }
    }
    set line [list $class [count_text $actual]]
    foreach name [dict keys $models] {
        set value 0
        if {[dict exists $models $name $class]} {
            set value [dict get $models $name $class]
        }
        lappend line [count_text $value]
    }
    lappend lines $line
}
set line [list total [count_text [llength $rows]]]
foreach name [dict keys $models] {
    lappend line [count_text [tcl::mathop::+ 0 {*}[dict values [dict get $models $name]]]]
}
lappend lines $line
puts $summary "Buffers that the ends need by the model, against those in place. Mean hold buffer delay [ps $mean_delay(fast)] ps (fast), [ps $mean_delay(slow)] ps (slow); lockup latches needed: [count_text $latches]."
puts $summary [table [list class "in place" {*}[dict keys $models]] $lines]
close $summary

# Tables of buffers and ends
set file [open $out_dir/buffers.tsv w]
puts $file [join {buffer master stage class shared spare ends starts slack_fast slack_slow delay_fast delay_slow start end skew_fast} \t]
foreach row $rows {
    set line [lmap key {buffer master stage class shared spare ends starts} {dict get $row $key}]
    foreach key {slack_fast slack_slow delay_fast delay_slow} {
        set value [dict get $row $key]
        lappend line [expr {$value eq "" ? "" : [ps $value]}]
    }
    if {[dict exists $row path]} {
        set path [dict get $row path]
        lappend line [plain [lindex [dict get $path start] 1]] [plain [lindex [dict get $path end] 1]] [ps [dict get $path skew]]
    }
    puts $file [join $line \t]
}
close $file

# Totals for the targets
set class_counts {}
foreach row $rows {
    dict incr class_counts [dict get $row class]
}
set file [open $out_dir/summary.tsv w]
puts $file "class\tbuffers"
foreach class $class_names {
    puts $file "$class\t[dict get $class_counts $class]"
}
puts $file "total\t[llength $rows]"
puts $file "standard cells\t$std_cells"
puts $file "level\t$::env(LEVEL)"
close $file

set file [open $out_dir/spare.txt w]
foreach row $rows {
    if {[dict get $row spare]} {
        puts $file [dict get $row buffer]
    }
}
close $file

set file [open $out_dir/ends.tsv w]
puts $file [join {end kind class gate relation start buffers hold_buffers_fast slack_fast slack_slow bare_fast bare_slow skew_fast skew_slow} \t]
foreach row $end_rows {
    set line [list [plain [lindex [dict get $row end] 1]] [lindex [dict get $row end] 0]]
    foreach key {class gate relation} {
        lappend line [plain [dict get $row $key]]
    }
    lappend line [plain [lindex [dict get $row start] 1]] [dict get $row buffers] [dict get $row hold_count_fast]
    foreach key {slack_fast slack_slow bare_fast bare_slow skew_fast skew_slow} {
        lappend line [ps [dict get $row $key]]
    }
    puts $file [join $line \t]
}
close $file

puts "hold buffers: [llength $rows] in [llength $class_names] classes, [llength $end_rows] ends, $spare spare; see $out_dir/summary.txt"

# Trial without one stage's buffers
# On an estimate, the buffers that one stage added are taken out of the
# session (never written back) and the ends timed again, which gives the
# slack that stage's repair started from.
if {[info exists ::env(REMOVE_STAGE)] && $::env(REMOVE_STAGE) ne ""} {
    if {!$estimate} {
        utl::error FLW 195 "hold buffers: a trial without buffers needs an estimate, not $::env(PARASITICS)."
    }
    set names [lmap row $rows {
        if {[dict get $row stage] ne $::env(REMOVE_STAGE)} continue
        dict get $row buffer
    }]
    if {[llength $names] == 0} {
        utl::error FLW 196 "hold buffers: no buffer of $::env(REMOVE_STAGE) to take out."
    }
    set stage_buffers_at {}
    foreach row $rows {
        if {[dict get $row stage] eq $::env(REMOVE_STAGE) && [dict exists $row path]} {
            dict incr stage_buffers_at [dict get $row path end]
        }
    }
    # Without names the command would take out every buffer, the clock tree's too.
    remove_buffers {*}$names
    estimate_parasitics -$::env(PARASITICS)

    set trial {}
    foreach row $end_rows {
        set end [dict get $row end]
        set lack 0
        set without {}
        foreach corner $corners {
            set path [hold_path -to [pin_object $end] $corner]
            set end_margin $margin
            if {[input_port [dict get $row start]]} {
                set end_margin [expr {$margin + $port_extra}]
            }
            if {[dict get $path slack] < $end_margin} {
                set lack 1
            }
            lappend without [dict get $path slack]
        }
        set state [expr {$lack ? "missed" : "met"}]
        set buffers 0
        if {[dict exists $stage_buffers_at $end]} {
            set buffers [dict get $stage_buffers_at $end]
        }
        dict lappend trial [dict get $row class] [list $state $buffers [dict get $row slack_fast] [lindex $without 0] \
            [expr {[lindex $without 0] - [dict get $row bare_fast]}]]
    }

    set lines {}
    dict for {class ends} $trial {
        foreach state {missed met} {
            set chosen [lmap end $ends {if {[lindex $end 0] ne $state} continue; set end}]
            set buffers [tcl::mathop::+ 0 {*}[lmap end $chosen {lindex $end 1}]]
            lappend lines [list $class $state [count_text [llength $chosen]] [count_text $buffers] \
                [ps [median [lmap end $chosen {lindex $end 2}]]] [ps [median [lmap end $chosen {lindex $end 3}]]] \
                [ps [median [lmap end $chosen {lindex $end 4}]]]]
        }
    }
    set summary [open $out_dir/summary.txt a]
    puts $summary "\nWithout the [count_text [llength $names]] buffers of $::env(REMOVE_STAGE), on the same estimate: ends that miss the margin at either corner or meet it at both, that stage's buffers on their worst paths, and their slack in ps at the fast corner (medians) with and without them; over bare is how much the slack without them exceeds the bare slack"
    puts $summary [table {class "without them" ends buffers with without "over bare"} $lines]
    close $summary
    puts "hold buffers: trial without $::env(REMOVE_STAGE) written"
}
