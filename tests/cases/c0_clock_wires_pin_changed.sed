# expect: connects other pins than in
0,/^    - clknet_0_core_clk (/s/^\(    - clknet_0_core_clk ( [^ ]* \)Y )/\1A )/
