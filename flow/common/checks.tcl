# Checks that stop a layout stage

# Constraints that name nothing or are dropped show as warnings only, so the
# reader's own messages are caught and any of them stops the run.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set faults [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\]} $messages]
    if {$faults > 0} {
        utl::error FLW 101 "$sdc: $faults constraints are dropped or match nothing."
    }
}

# check_setup reports each kind of gap as one "There are N ..." warning.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set messages [utl::teeStringEnd]
    set gaps [regexp -all -line {^Warning: There (are|is) } $messages]
    if {$gaps > 0} {
        utl::error FLW 102 "check_setup finds $gaps kinds of unconstrained or unclocked pins."
    }
}

proc check_supply_pins {} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr unconnected
                if {$unconnected <= 10} {
                    utl::warn FLW 103 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
                }
            }
        }
    }
    if {$unconnected > 0} {
        utl::error FLW 104 "$unconnected supply pins are not connected."
    }
}

# Macros must lie inside the core, fixed, on the manufacturing grid and apart.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults 0
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} {
            utl::warn FLW 105 "$name is not fixed."
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::warn FLW 106 "$name lies outside the core."
            incr faults
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            utl::warn FLW 107 "$name is off the manufacturing grid."
            incr faults
        }
        foreach other $macros {
            if {$other eq $inst || [string compare [$other getName] $name] < 0} {
                continue
            }
            set o [$other getBBox]
            if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax]
                && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
                utl::warn FLW 108 "$name overlaps [$other getName]."
                incr faults
            }
        }
    }
    if {$faults > 0} {
        utl::error FLW 109 "$faults illegal macro placements."
    }
}
