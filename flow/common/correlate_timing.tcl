# Timing of a routed level at one corner in one mode, as sign-off times it

source [file join [file dirname [info script]] checks.tcl]

# One corner's libraries only: with several loaded, the port budgets are
# counted from a register that is nearest the mean at all of them at once.
suppress_message STA 1212
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)

# Constraints
# They are read on the extracted wires, so that at_mean_arrival picks its
# reference register from the routed tree's latencies at this corner.
set core_period $::env(CORE_PERIOD)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
# Recovery, removal and clock gating checks are off by default; sign-off
# times them.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# Once the constraints have asked for an arrival, a load set after it is
# timed on the net's old reduced model until the parasitics are read again.
read_spef $::env(SPEF)

# Figures
proc ps {seconds} {
    format %.2f [sta::time_sta_ui $seconds]
}
set setup [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
set label "$::env(LEVEL) $::env(CORNER) $::env(MODE)"
puts "$label: setup $setup ps (TNS $setup_tns), hold $hold ps (TNS $hold_tns)"

# Endpoint slacks
# A search frees the path ends of the one before, so each side is written
# out before the next is searched.
set out [open $::env(OUTPUT_SLACKS) w]
puts $out "side\tslack_ps\tendpoint\tstartpoint"
foreach side {max min} {
    set paths [sta::find_timing_paths -path_delay $side -group_path_count 10000000]
    set count($side) [llength $paths]
    foreach end $paths {
        puts $out "$side\t[ps [$end slack]]\t[get_full_name [$end pin]]\t[get_full_name [get_property $end startpoint]]"
    }
}
close $out

# Report
set out [open $::env(OUTPUT_REPORT) w]
puts $out "$label, core period $core_period ps"
puts $out "parasitics $::env(SPEF)"
puts $out "constraints $::env(SDC)"
puts $out ""
puts $out "setup_ps\t$setup"
puts $out "setup_tns_ps\t$setup_tns"
puts $out "hold_ps\t$hold"
puts $out "hold_tns_ps\t$hold_tns"
puts $out "setup_endpoints\t$count(max)"
puts $out "hold_endpoints\t$count(min)"
close $out
report_checks -path_delay max -group_path_count 10 -format end >> $::env(OUTPUT_REPORT)
report_checks -path_delay min -group_path_count 10 -format end >> $::env(OUTPUT_REPORT)
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} >> $::env(OUTPUT_REPORT)
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} >> $::env(OUTPUT_REPORT)
