Run 16: the top's first full sign-off
=====================================

The routed top of run 14 was signed off whole, on its final DEF and the GDS
merged with the bank's own (``signoff run signoff/hiu_top.toml -j 8``), after
the bank's full run. The banks are timed by their routed views, and the SRAMs
inside them by their typical-only view, so the timing figures are estimates.

Results
-------

The run took over two and a half hours, most of it in the GDS checks and the
shift mode's constraint audit. Its report, as far as it had come when this
record was written::

    FAIL  structure    5 of 6 items passed, 138 s
            fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": link0_data[131], ...
    PASS  crossings    10 of 10 items passed, 1048 s
    FAIL  lvs          6 of 7 items passed, 3329 s
            fail shorts: 4 shorts: clknet_leaf_4_ring_clk to net36012, _013779_ to the inside of u_bank0,
            _014052_ to the inside of u_bank3, net10899 to net36645 to net37161
    FAIL  slack        40 of 42 items passed, 6315 s
            fail recovery/func/SS: -0.085033 ns (at least 0), core_rst_n to u_core_reset_sync.stage2$_DFF_PN0_/RESETN
            fail setup/func/SS: -0.007987 ns (at least 0), link5_data[24] to g_link[5].u_link_input.g_entry[5].entry_record[24]$_DFF_P_/D
    FAIL  drc          3 of 4 items passed, 6938 s
            fail rule/V6.S.1-2-3: 73319 of 'Min. spacing between V6 : 45nm' at (228.99, 189.54) in hiu_top, ...

================= ========== ===================================================
check             result     note
================= ========== ===================================================
lock, design      pass
size              pass       cells inside the banks are not counted
structure         fail       24 unread link data bits
bench, coverage   pass
equiv, rtl        pass       scan_en held at 0, scan outputs not compared
gatesim           pass       18 runs
crossings         pass       10 items, with the entries of this run
mutants           pass       3 survivors noted
placement, grid   pass
macros            pass
lvs               fail       4 shorts
electrical        pass
parasitics        pass
slack             fail       reset recovery -85 ps, setup -8.0 ps (4 ends)
corners           pass
drc               fail       73,319 V6 spacing markers
power             pass       each bank counted at its own run's 23.03 mW
others            running    clocks, sdc, constraints and exceptions, ir,
                             routing, levels and record had not reported
================= ========== ===================================================

Hold passed in both modes at every corner (func, fast corner: +6.9 ps). The
flow's own final report had shown 27 hold misses down to -27.8 ps, because it
times the functional clock with scan_en freed, which the sign-off modes never
do together.

What failed
-----------

The V6 markers lie in the via stacks that join the rails to the M7 straps.
The macro grid's M6 to M7 connection has a wider cut pitch for this rule,
but the core grid's M2 to M7 connection does not; it needs the same.

Two of the four shorts run from top nets into metal inside a bank, where the
top's copy of the bank abstract opens M5 and M6 over the pins (run 14). The
notches are 0.2 um deep and 0.1 um to each side of a pin, which is wider than
the bank's own clearance around its pins; they should be only as wide as the
router needs, or the bank's own abstract should leave its pins open. The
other two join top nets with each other and were not traced further.

The reset recovery miss is the bound of the core reset discussed in run 9 to
14, and the setup miss is a port path of link port 5 at its 45% budget, 8 ps
short after routing. The unread inputs are bits 134 to 131 of each link
record (seq[6:3]), which the design carries but never reads.

Not judged
----------

Flat timing into the banks is not part of this run (``make flat-timing``
covers it and was not run on these netlists). The bump pads are the top's M9
supply pins, 72 a rail at 50 um, each a 16 um footprint on its own rail's
strap, so the drop is judged from them and not from the whole top layer.
