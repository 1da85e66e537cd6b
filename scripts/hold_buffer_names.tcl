# Names of the hold buffers in one stage's database

read_db $::env(INPUT_DB)

set names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(HOLD_PATTERN) [$inst getName]]} {
        lappend names [$inst getName]
    }
}

set file [open $::env(OUTPUT_LIST) w]
puts $file [join [lsort $names] \n]
close $file
puts "[file tail $::env(INPUT_DB)]: [llength $names] hold buffers"
