# expect: SCAN FAIL
# One core flip-flop of a bank chain is clocked by ring_clk, so that chain mixes the clocks
/^ *SDFH[^ ]* \\u_write\.g_sram\[3\]\.data\[2\]\$_DFF_P_ /s/(\.CLK([^)]*)/(.CLK(ring_clk)/
