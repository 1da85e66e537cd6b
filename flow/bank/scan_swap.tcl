source [file join [file dirname [info script]] .. common open.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 120 "The netlist has no scan_en net."
}

# Flip-flops left as they are
# A synchronizer's first stage may go metastable, so it stays out of the
# chains. Flip-flops with an asynchronous reset have no scan twin.
set first_stage {sync[^.]*\.stage1(\[[0-9]+\])?\$}

# Scan twins
# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage under the
# same name. Both have only QN, so the function and the register's polarity
# are kept, and SE goes to scan_en. SI is tied into a chain after placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name] && ![string match SDFH* $master_name]} {
            lappend kept "[$inst getName] ($master_name)"
        }
        continue
    }
    set name [$inst getName]
    if {[regexp $first_stage [string map {\\ {}} $name]]} {
        lappend kept "$name (synchronizer first stage)"
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        utl::error FLW 121 "$name: no SDFHx${drive}_ASAP7_75t_$vt in the libraries."
    }
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

global_connect
check_supply_pins

utl::info FLW 122 "$swapped flip-flops swapped for scan flip-flops, [llength $kept] kept."
foreach line $kept {
    utl::info FLW 123 "Not swapped: $line"
}

write_db $::env(OUTPUT_DB)
