Run 5 and 6: REGIONS = 76
=========================

With REGIONS = 76 the bank synthesizes to 18,434 cells (6,352 flip-flops) and
the top's own logic to 45,217 cells (13,269 flip-flops), both without negative
slack in synthesis. The bank outline was redrawn for 56% once the tree and
hold buffers are in. It is 5.4 um wider (one M5 strap pitch, so the straps keep
their place beside the east pair of SRAMs) and two rows taller, 149.4 x
118.8 um. The top die follows from it at 627.6 x 315.36 um.

The first top run at 76 missed by 53.7 ps, again only on bank ``scan_out``
ports of columns 0 and 1, now 5.4 um further from the east edge per bank.
Their scan ports were moved to the west edge, beside the link ports, where
282 pin places were free. The rerun met::

    worst slack max 5.33
    tns max 0.00
    Design area 151564 um^2 77% utilization.

============================== =================== ==============
figure                         bank (run 5)        top (run 6)
============================== =================== ==============
outline                        149.4 x 118.8       627.6 x 315.36
standard cells as placed       20,828              56,408
taps                           2,617               3,990
flip-flops                     6,352               13,269
utilization                    54.1%               77% (with banks)
SLVT cells                     0                   0
scan chains                    979 x 4, 1,215 x 2  1,133 x 11, 796
setup WNS / TNS, SS            +54.4 ps / 0        +5.3 ps / 0
global placement overflow      0.099               0.099
============================== =================== ==============

The top's own logic is 56,408 placed cells against the plan's estimate of
18,000: the six link buffers with their two lanes each are 22,500 cells
alone. The whole block is then about 223,000 placed cells before the clock
trees, against the customer's estimate of 195,000.

Not judged here: hold, clock trees, routing, IR drop, DRC and shift-mode
timing. Every top figure rests on the bank's placed (unrouted) timing view and
on the SRAM's typical-only view, so it is an estimate.
