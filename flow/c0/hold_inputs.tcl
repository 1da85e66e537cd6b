# Input ports with more hold margin
# For a hold repair the listed inputs arrive earlier than the constraints
# say, by the extra margin; set_input_hold 0 puts them back.
#
# The functional constraints leave scan_en untimed, but the shift mode times
# it against both clocks from the mean arrival with no minimum delay, and an
# SE pin beside the port missed hold there by 13 ps in run 25. So scan_en
# takes the shift mode's minimum delays, less the extra margin, for the
# repair as well.
proc set_input_hold {min} {
    if {$::env(CORE_HOLD_INPUTS) ne ""} {
        set_input_delay {*}[at_mean_arrival core_clk] -min $min [get_ports $::env(CORE_HOLD_INPUTS)]
    }
    if {$::env(RING_HOLD_INPUTS) ne ""} {
        set_input_delay {*}[at_mean_arrival ring_clk] -min $min [get_ports $::env(RING_HOLD_INPUTS)]
    }
    set_input_delay {*}[at_mean_arrival core_clk] -min $min [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival ring_clk] -min $min -add_delay [get_ports scan_en]
}
