Run 3 and 4: first top placements
=================================

The top was placed on the bank's abstract and its slow timing view (written
from the placed bank, one corner per session, from constraints without
driving cells), with REGIONS = 64.

In run 3, with the first top netlist (46,912 cells), global placement ended at
-320 ps. Setup repair before legalization brought it to -98 ps. The worst
paths were the crossbar, from a link buffer's occupancy through the allocator
to the 136-bit select into the bank output register, and the banks'
``map_ready`` reaching every ``link*_ready`` without a register::

    worst slack max -98
    tns max -3.0

The RTL was changed at the cause: the allocator's result is now registered in
each link input (a lane register) and the select takes the next cycle, and the
AND of the nine synchronized ``map_valid`` bits is registered at the top. The
release unit's offer logic was also reduced, so ``rel_ready`` loads 20
registers instead of about 150. Release latency grew from 8 to 9 edges (limit
12), and the crossbar model gives the same throughput with the longer credit
loop.

============ ========== ==========
figure       run 3      run 4
============ ========== ==========
synthesis    -207 ps    +33.7 ps
WNS placed   -98 ps     -36.5 ps
TNS placed   -3.0 ns    -0.115 ns
============ ========== ==========

In run 4 the only misses left were six bank ``scan_out`` ports of banks 0 and
4, whose chains crossed the die to the east edge against the functional 40%
budget. Run 6 moves them. Run 4 also showed that eight top chains could not
hold 11,993 core flip-flops at 1,400 a chain, so the top now has twelve.
