Runs 17 to 19: the top's sign-off misses
========================================

Run 16 had failed on five items. Each got a fix in the layout, the
constraints or the sign-off configuration, and the top was laid out again
from its floorplan (about ten minutes a run on 8 threads).

============================ ===================================================
run 16 miss                  fix
============================ ===================================================
24 unread link inputs        ``[[allow]]`` for ``link*_data[134:131]`` (seq[6:3]),
                             which the crossbar drops with the record's header
4 LVS shorts                 the top's copy of the bank abstract keeps the bank's
                             own M5 and M6 shapes in a 0.2 um strip along each pin
                             edge, in place of notches 0.1 um beside every pin
73,319 V6 spacing markers    the grid's rail stacks get a V6 cut pitch of 0.08 um
core reset recovery -85 ps   the resets keep a plain recovery check from their
                             40% budget; the ``set_max_delay -ignore_clock_latency``
                             counted the budget from the registers' mean clock
                             arrival but the synchronizer's clock from zero
link5 setup -8.0 ps          repair at global route to a 50 ps setup margin
============================ ===================================================

Run 17 and flat timing
----------------------

Run 17 laid the top out with these fixes. The flow's final report showed
setup +120.5 ps and no router violation. Flat timing (``make flat-timing``,
the top and eight banks from their final netlists and parasitics) then missed
setup by 9.7 ps::

    FAIL func slow setup: worst slack -9.68 ps over 4 path groups
    g_link[2].u_link_input.g_entry[0].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1328.38 1338.06   -9.68 (VIOLATED)

The path runs from ``link2_valid`` into the enable of a link buffer entry's
clock gate. The port's 45% budget counts from the registers' mean clock
arrival (581 ps flat), while the gate's clock pin sits ahead of its own
subtree at 380 ps, which left 280 ps for the enable logic. The top's own
sign-off times the banks by their views and takes the mean over the top's
registers alone, so it had not shown the miss. The RTL was changed: the
entry's gate now opens on the free entry whenever the port is ready, with or
without a record, so its enable comes from registers alone (commit
``2360b81``). A free entry is read by nothing but the lane, in the cycle after
it was freed and before the edge that writes it.

Run 18
------

Run 18 laid out the changed RTL (flow: setup +82.2 ps, no router
violation). Flat timing passed in both modes (func: setup +67.9 ps at SS, hold
+5.8 ps at FF), and the scan shift passed on the final netlists of both levels
(60 chains, 2,686 shifts, with the ring clock 2.5 and 7.5 ns behind). The
whole sign-off run (``signoff run signoff/hiu_top.toml -j 10 --record``) was
stopped after 2 h 15 min, once the IR drop had failed. What had reported::

    PASS  bench        13 of 13 items passed, 199 s
    PASS  coverage     3 of 3 items passed, 289 s
    PASS  mutants      2 of 2 items passed, 1005 s
    PASS  crossings    10 of 10 items passed, 3365 s
    FAIL  lvs          7 of 8 items passed, 4330 s
            fail pending/shorts: nothing fails under the pending row hiu_top:lvs:shorts: remove the row
    FAIL  slack        42 of 44 items passed, 7028 s
            fail pending/recovery/func/SS: nothing fails under the pending row ...: remove the row
            fail pending/setup/func/SS: nothing fails under the pending row ...: remove the row
    FAIL  ir           0 of 2 items passed, 7451 s
            fail drop/VDD: 2.4243 % (at most 2.25), 17 mV at u_bank7 (546.885, 266.443)
            fail drop/VSS: 2.7429 % (at most 2.25), 19.2 mV at u_bank0 (80.709, 63.653)
    FAIL  drc          3 of 4 items passed, 8027 s
            fail pending/rule/V6.S.1-2-3: nothing fails under the pending row ...: remove the row

Every earlier miss was gone; the failures other than the drop are the
pending rows that no longer had anything under them. Structure, placement,
grid, macros, power, electrical, parasitics and corners passed too. Clocks,
the constraint checks, routing and the record had not reported.

The drop was read from the analysis's own files (``ir/VSS.current.csv``). It
feeds each bank's current into the bank's M6 pins at the bank's vertical
centre line, and the current then runs along the 0.288 um pins to the
nearest M7 strap, up to 7.7 um away at the 10.8 um strap pitch. Summed as
I squared R by layer, the loss lay 48% in those M6 pins, 30% in M8, 13% in
M7 and 9% in M9. The top's worst own cell (14.2 mV) sat in the north margin,
16 um beyond the last M8 strap.

Run 19
------

Run 19 changed only the top's grid: M7 pairs every 5.18 um (a thirtieth of
the column pitch) with a VDD and a VSS strap 0.43 um either side of every
bank's centre line, and M8 and M9 pairs every 12.5 um at the layers' 2 um
maximum width. Global routing still ended with no edge short of tracks, and
the detailed router left no violation (flow: setup +62.9 ps).

The whole sign-off run on run 19 (``signoff run signoff/hiu_top.toml -j 12
--record``) reported, among the rest::

    PASS  structure    7 of 7 items passed, 173 s
    PASS  coverage     3 of 3 items passed, 364 s
    PASS  gatesim      18 of 18 items passed, 1040 s
    PASS  mutants      2 of 2 items passed, 1671 s
    PASS  lvs          7 of 7 items passed, 2317 s
    PASS  crossings    10 of 10 items passed, 2703 s
    PASS  drc          3 of 3 items passed, 6112 s
    PASS  placement    4 of 4 items passed, 7536 s

CI's early run on the same constraints then failed ``constrained``: with no
bound at all on the resets, they were timed for setup with their hold cut,
which the check allows only with a ``set_max_delay``. The resets got a
one-period ``set_max_delay`` again, now with the clock latency at both ends
(commit ``5c7d6d8``), and the early run passed ``constrained``, ``sdc`` and
``exceptions``. Run 20 laid the top out from those constraints: synthesis,
the final DEF and the final netlist came out identical to run 19's, so run
19's layout stands for the committed scripts. The timing checks were run
again on it with the new constraints
(``--only constrained,sdc,exceptions,slack,clocks,electrical,corners,parasitics``)::

    PASS  electrical   13 of 13 items passed, 4802 s
    FAIL  slack        38 of 42 items passed, 4807 s
            fail hold/func/TT: -0.000876 ns (at least 0), link3_data[76] to g_link[3].u_link_input.g_entry[1].entry_record[76]$_DFF_P_/D; 1 of 28580 endpoints miss
            fail hold/func/FF: -0.004852 ns (at least 0), link3_data[75] to g_link[3].u_link_input.g_entry[1].entry_record[75]$_DFF_P_/D; 5 of 28580 endpoints miss
            fail hold/shift/TT: ... (the same path)
            fail hold/shift/FF: ... (the same paths)
    PASS  corners      11 of 11 items passed, 4808 s

Setup has +112 ps at SS. The hold misses are the link inputs that flat
timing also misses (by 7.5 ps at FF), into link buffer entries whose clock
arrives late behind their clock gates. The flow repairs hold to a 5 ps
margin on its own extraction with ``scan_en`` freed, and there it shows them
met; sign-off's extraction reads these port paths a few ps faster. They are
open, for a hold ECO on the routed database or a wider hold margin on the
inputs in the flow.

Flat timing on run 19 met setup (+66.3 ps) and missed hold on the same four
link inputs (-7.5 ps at FF, -6.5 ps at SS); the scan shift passed on the
final netlists of both levels, and ``make slvt-share`` and
``make channel-width`` passed on the final DEF (0% SLVT, 6.44 um).

The drop on run 19's grid was read in a run of its own
(``--only power,ir``): the power check passed (198.1 mW), and the drop
passed on both rails, VDD 1.26% and VSS 1.43% against 2.25% (2.42% and
2.74% on run 18's grid). Its only failure was the pending row that no longer
had anything under it::

    PASS  power        4 of 4 items passed, 1634 s
    FAIL  ir           2 of 3 items passed, 2864 s
            fail pending/drop/*: nothing fails under the pending row hiu_top:ir:drop/*: remove the row

The whole run on run 19 had not reported the clock, constraint, exception,
routing, macro, level and record checks when this record was written; the
same constraint checks on run 20's constraints were still running too.
