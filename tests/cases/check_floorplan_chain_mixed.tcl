# expect: chains
# The first flip-flops of chain 0 (core_clk) and chain 4 (ring_clk) trade
# their scan inputs, so both chains mix the two clocks

proc first_flop {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            set next [[[$iterm getInst] findITerm Y] getNet]
        }
        set net $next
    }
}

set core_pin [first_flop 0]
set ring_pin [first_flop 4]
set core_net [$core_pin getNet]
set ring_net [$ring_pin getNet]
$core_pin disconnect
$ring_pin disconnect
$core_pin connect $ring_net
$ring_pin connect $core_net
