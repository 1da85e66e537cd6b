# Input ports with more hold margin
# For a hold repair the listed inputs arrive earlier than the constraints
# say, by the extra margin; set_input_hold 0 puts them back.
proc set_input_hold {min} {
    if {$::env(CORE_HOLD_INPUTS) ne ""} {
        set_input_delay {*}[at_mean_arrival core_clk] -min $min [get_ports $::env(CORE_HOLD_INPUTS)]
    }
    if {$::env(RING_HOLD_INPUTS) ne ""} {
        set_input_delay {*}[at_mean_arrival ring_clk] -min $min [get_ports $::env(RING_HOLD_INPUTS)]
    }
}
