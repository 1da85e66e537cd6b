Run 1: first bank placement
===========================

The first synthesized bank (REGIONS = 64, 16,384 cells, 5,689 flip-flops) was
taken through floorplan, power grid, pins, scan swap, global placement, chain
stitching and detailed placement on the planned floorplan. The outline was
first drawn as 144 x 110.16 um, where the bank placed at 57.7%, above the 56%
target, so it was redrawn 116.64 um tall (eight more rows in the north strip)
before this run.

Setup met at placement with ideal clocks. The worst endpoint was the
``map_ready`` output, whose 80% output budget leaves the bank only a register
and a buffer, and the worst register-to-register path was the map register's
valid bit::

    worst slack max 40.8
    tns max 0.00
    Design area 9182 um^2 55% utilization.

================================ ==============
item                             figure
================================ ==============
outline                          144 x 116.64 um
utilization (check script)       54.5%
standard cells as placed         18,394
scan chains                      903, 903, 903, 904 (core), 1,035, 1,035 (ring)
global placement overflow        0.099
setup WNS / TNS, SS              +40.8 ps / 0
================================ ==============

Not judged here: hold, the clock tree, routing, IR drop and DRC.
