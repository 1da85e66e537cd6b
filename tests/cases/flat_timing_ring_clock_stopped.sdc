# expect: FAIL clock: func slow ring_clk
# The functional constraints with the ring clock held low at its port, so that no register has a ring clock arrival
source constraints/hiu_top_func.sdc
set_case_analysis 0 [get_ports ring_clk]
