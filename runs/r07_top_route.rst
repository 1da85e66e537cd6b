Runs 9 to 14: the top's clock trees and routes
==============================================

These runs take the top past detailed placement on the routed bank's
abstract and timing views (slow, fast and typical, each written in a session
of its own). The stages are the bump pads, the clock trees with setup and hold
repair at both corners, global route, detailed route, fill and the final
views (``make top-route``, ``make top-final``). All figures rest on the banks'
timing views and on the SRAM's typical-only view, so they are estimates.
Runs 9 to 13 were made from the working tree while the stages were written,
and the table of runs names the first commit that holds their scripts.

Clock trees
-----------

The core_clk tree reaches the top's 12,475 registers and the eight banks'
clock pins. The routed bank's view gives its own insertion delay as a clock
tree path of 214 to 256 ps at the slow corner, and the tree builder starts the
banks' branches that much earlier: the bank pins see the clock at 311 to
367 ps and the top's registers at about 600 ps. The tree's skew is bounded at
30 ps, because registers on port paths must stay within 30 ps of the mean::

    [WARNING CTS-0912] The tree of core_clk has a skew of 17.8 ps, and routing may add 33.3 ps.
    [WARNING CTS-0927] core_clk reaches a clock gate or divider 178.8 ps before its last register.

After the tree the constraints are read again, so that the port delays count
from the registers' mean arrival. Setup repair then left two kinds of misses:

- The core reset's bound. ``core_rst_n`` has an input delay of 40% of the
  period from the mean arrival and a ``set_max_delay`` of one period with
  ``-ignore_clock_latency``. The reference pin's latency of about 600 ps is
  part of the input delay, not of the clock, so it is not ignored, and about
  25 ps remain for the way from the east pin to the synchronizer. The
  synchronizer sits near the middle of the spine, where it also drives every
  port's ready, and misses by 120 to 200 ps. Moved beside its pin (a trial in
  run 9) it met, but the readies of the link ports on the west edge then
  missed by 111 ps, so it stays where the placer puts it. This is a
  constraint to revisit, not a layout fault.
- Clock gate enables of the link buffers, from ``link*_valid`` at 45% of the
  period. The gates are clocked about 180 ps before their registers. The worst
  missed by 43 ps on the placed bank's views and by 5 ps on the routed bank's
  at a placement density of 0.7, and by 25 to 48 ps at global route once the
  placement was spread to 0.55 (run 12). Copying the gates
  (``-clone_clock_gates``, with the gates freed for the tree) made 137 copies
  and did not move the gate's arrival, so it was left out.

Global route
------------

Run 9 routed globally with a quarter of every layer in reserve and ended with
overflow on 26,966 tracks, all in the west half of the spine (x = 75 to
250 um), nearly all of it horizontal::

    Total         10205660       2109971           20.67%            10 /  7 / 26966

The spine carries every east-west net, since no horizontal layer crosses the
banks. Counted from the placed pins, 2,322 nets cross the spine at
x = 150 um, against the plan's 1,300: the crossbar's two lanes per link port
(1,632 nets), the write buses to columns 1 to 3 and the done flags. At 64 um
the spine has about 4,000 horizontal tracks on M2, M4 and M6, of which the
reserve and the cells' own wiring leave too few. The worst column of gcells
ran over by 657 tracks at a quarter in reserve and by 327 with 5% on M4 to M7.

Run 10 made the spine 80 um tall (die 627.6 x 330.48 um) and kept no reserve
on M4 to M7. The overflow fell to 1,188 tracks, then to 152 and 75 as the
reserve on M2 and M3 went from 25% to 15% and 10%. Run 11 kept the cells 2 um
off every bank's spine edge (soft blockages), where the last of it sat beside
the pins of bank 5 (47 left), and run 12 lowered the placement's target
density from 0.7 to 0.55, because the crossbar's busiest gcells needed 115% of
what the router can fill (10 left). The last ten are single tracks over the
reserve on M2 and M3, in gcells where the grid's via stacks down to the rails
leave one to three tracks, and the router reports free tracks on each::

    [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.

A hundred rounds in place of the router's early end, and 5% in place of 10%
on M2 and M3 (13 left), did not clear them, so the sweep stopped there. The
flow now stops before detailed routing on any edge with more wires than
tracks, and the edges over the reserve alone stay in the congestion report.

Detailed route
--------------

Run 9's detailed route stopped at once on 1,996 bank pins without an access
point::

    [ERROR DRT-0073] No access point for u_bank5/ring_out_valid (hiu_bank). 1996 pins have none
    ... 1996 pins of blocks lie on no track of their layer

The bank is 149.4 um wide, half an M5 pitch off the 0.048 um grid, so the
columns at 161.4 and 472.2 um put the spine-edge pins of banks 1, 3, 5 and 7
between the top's M5 tracks. The floorplan now rounds each column down to the
grid, and the channels come out at 5.976 and 6.024 um.

Run 12's detailed route ended with 5,855 violations, 5,250 of them shorts on
M5 and M6 between the top's wires into the bank pins and the bank's
obstructions::

    Violations left: 3541 Short on M6, 1709 Short on M5, 200 Lef58EolKeepOut on M2, ...
    50 Outside Die on M9

The bank's abstract blocks M1 to M6 over its whole outline and 23 nm beyond
it, over its pins too, so no wire can reach a pin without touching the
obstruction. The top now routes to a copy (``flow/top/bank_abstract.tcl``)
with the obstructions clipped to the outline and notches over each of the 499
M5 pins, and the sign-off configuration names that copy. The grid's M8 and M9
straps ended 9 nm past the die, which the router counted on M9, and are now
cut back to it.

Run 13 first had one gcell edge over its tracks: three wires through an M3
edge with one track left, under the M7 strap pair at x = 358.4 to 359.8 um,
whose via stacks down to the rails take the M3 tracks of every cell below.
Soft strips now keep the cells off the M7 straps, and the global route then
had no overflow at all. Its detailed route still left 6,337 violations: notches
of 0.036 um to each side of a pin on M5 alone were too narrow (3,534 spacing
faults on M5, 2,281 shorts on M6 where the router dropped a via onto the pin),
and cutting the M7 straps back as well broke the outer rails' via stacks (232
rect-only faults at the die's top edge). Run 14 opens M5 and M6, 0.1 um to
each side of a pin and 0.2 um deep, and cuts back only M8 and M9::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Run 14 is timed on extracted parasitics at the final stage. Setup is met at the
slow corner (+37.8 ps; the reset bound meets there too), but the routed wires
left hold misses at the fast corner on 27 ends, down to -27.8 ps: the banks'
``scan_in`` pins fed straight from the top's scan ports, the link buffers'
record registers of port 4, and the release unit's ``free_region`` register.
Hold is repaired at the tree and at global route only; a repair on the
extracted routes is the next stage to write.

Figures
-------

=========================== ============ ============ ============ ============ ============ ============
figure                      run 9        run 10       run 11       run 12       run 13       run 14
=========================== ============ ============ ============ ============ ============ ============
spine (um)                  64           80           80           80           80           80
setup WNS after the tree    -119 (reset) -166 (reset) -197 (reset) -196 (reset) -185 (reset) -264 (reset)
hold WNS after the tree     +7.2         +2.9         +6.3         +5.2         +8.1         +7.1
global route overflow       26,966       1,188 to 75  47           10           1 / 0        3 (reserve)
detailed route violations   DRT-0073     not run      not run      5,855        6,337        0
setup WNS, final, extracted --           --           --           --           --           +37.8
hold WNS, final, extracted  --           --           --           --           --           -27.8 (27)
=========================== ============ ============ ============ ============ ============ ============

Slacks are in ps at the slow corner for setup and the worse corner for hold.
Run 14's final top has 90,680 cells of its own (13,269 flip-flops, 45,491
buffers, about 20,800 of them for hold), 4,802 taps and 154,536 um2 with the
banks, 75% of the 627.6 x 330.48 um die.

Not judged here: IR drop, DRC and LVS of the merged GDS, and flat timing into
the banks; the sign-off run judges the first three.
