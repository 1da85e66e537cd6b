# expect: FAIL func slow setup
# The functional constraints at half the core period, which the design cannot meet
set core_period 520.8
source constraints/hiu_top_func.sdc
