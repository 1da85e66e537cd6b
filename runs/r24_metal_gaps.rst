Run 31: gaps at short edges, and the tops' gap repair
=====================================================

C0's top GDS of run 26 (DEF MD5 ``e100fd1d...``) breaks the kit's rules at
(77.842, 205.219) um, on M3 spacing and on V2.S.2, and the sign-off command
had not shown it. This run finds the cause, measures every gap of the kind
over the whole layout of all six levels, repairs the tops, and signs the
repaired tops off again. The project's changes are commits ``ec68463``
(the gap check) and ``38bcb0a`` (the gap repair stage).

The old layouts were rebuilt for this record in a scratch build folder from
commit ``561ec9a``: A0's top DEF MD5 ``3b9346bf...`` and C0's
``e100fd1d...``, the same as run 26 and release 1.0.

The place
---------

At (77.842, 205.219) um the top's M3 wire runs north to y = 205.209 um,
where its V2 landing ends at 205.214 um. Bank ``u_bank4`` (upper row,
placed MX, outline from y = 205.240 um) has a supply via stack on its edge
rail there, whose M3 landing spans 205.223 to 205.257 um, 17 nm beyond the
outline, and whose V2 cuts span 205.231 to 205.249 um. The two M3 shapes
are 9 nm apart, facing across the wire's 18 nm end; the top's V2
(205.191 to 205.209 um) and the bank's are 22 nm apart where V2.S.2 asks
23 nm.

The top routes to a copy of the bank's abstract whose obstructions are
clipped to the outline (``flow/top/bank_abstract.tcl``), so the router saw
none of the bank's metal beyond it. The bank's rails along its north and
south edges reach 9 nm beyond the outline on M1 and M2, and the via stacks
on them 17 nm on M3, 12 nm on M4 and 23 nm on M5 (124 shapes in the bank's
unbloated abstract).

Why sign-off did not show it
----------------------------

The flow's KLayout deck measures M3.S.1 (18 nm, both edges over 36 nm)
only where the marker touches no edge of 36 nm or less, and M3.S.2 (25 nm,
one edge of 36 nm or less) only where it touches no edge over 36 nm. A gap
between a short and a long edge, such as a wire's end and a landing's side,
is judged by neither. Run by hand on a 10 um window around the place (a
diagnostic here, not a project check), the deck gives on the old layout::

    V2.S.2 (77.829,205.209;77.832,205.231)
    V2.S.2 (77.847,205.209;77.85,205.231)

and no M3 spacing marker, beside markers of rules that the sign-off
command's stock list leaves out (``V*.M*.AUX.2``). Sign-off runs the deck on
429 windows of 10 um, its share of the die, so V2.S.2 shows only where a
draw takes that window.

The gap check
-------------

``scripts/metal_gaps.drc`` measures every facing pair of M1, M2 and M3
edges over the whole layout against the rule that the two edges' lengths
select in the design rule manual (section 3.12): 18, 25, 27 or 31 nm. It
reads the layout flat in 30 um tiles on four threads: about 5 minutes for a
top, 35 s for a bank. It fails on each of its three bad inputs
(``tests/cases/metal_gaps_*.txt``: a tip 20 nm from a side, two sides 16 nm
apart with the shorter wire ending beside the other, two tips 28 nm apart),
none of which the flow's deck marks. On the old layouts:

================ ================= ======================================
level            DEF MD5           gaps
================ ================= ======================================
A0 and B0 bank   ``fc221e33...``   none
C0 bank          ``b98dbe1e...``   none
A0 and B0 top    ``3b9346bf...``   4,727, all M3.S.2, 18 to 24 nm
C0 top           ``e100fd1d...``   5,046, all M3.S.2, the smallest 9 nm
================ ================= ======================================

The A0 top's gaps are 1,164 of 18 nm, 1,210 of 20, 1,122 of 22 and 1,231
of 24 nm. In C0's, 4,554 lie in the spine, 491 in the margins and channels
and one, the 9 nm gap above, at a bank edge. The other place looked at, at
(433.108, 159.030) um, is a vertical signal wire on M3 whose side lies
20 nm from the 34 nm end of the M3 landing of a supply via stack
(``VIA23_1_7_80_80``). The technology LEF's end-of-line rule takes an edge
as a line end only below 25 nm, so the router keeps 18 nm from such an end,
where M3.S.2 asks 25.

The repair
----------

``flow/top/gap_eco.tcl`` runs after fill on both tops (A0's
``5_5_gap_eco``, C0's ``5_6_gap_eco``; B0 copies A0's). It lays an
obstruction over every M3 supply landing of the top with a side of 36 nm
or less and over the banks' metal beyond their outline, 7 nm wider on M1 to
M3, routes again each signal net with a shape within reach (25 nm on M1 to
M3, 40 nm on M4 and M5), and takes the obstructions out again. No cell
moves::

    A0: 79,618 supply landings on M3, 992 bank shapes, 1,861 nets routed again,
        router violations 1,139 at the first pass, 0 at the end, 41 s
    C0: 79,618 supply landings on M3, 992 bank shapes, 1,825 nets routed again,
        router violations 2,065 at the first pass, 0 at the end, 88 s

C0's stages take B0's layout for the tree cells' places and the clock
nets' wiring, and B0's top is A0's, so C0's top was built again from its
scan stitch on. Its hold repair now leaves 1,800 hold buffers and 72,591
routed standard cells (run 26: 1,817 and 72,608); the project's hold-buffer
report, run on C0's stages, passes C0's targets of 5,000 and 76,000. A0's
repaired top has the same netlist as release 1.0's (``6_final.v`` MD5
``7a59d306...``).

The flow's final stage then reads A0's top at setup +67.53 ps and hold
+11.14 ps, and C0's at +43.91 ps and +4.45 ps (the flow's own timer, in its
final report). The new layouts:

================ ================= ======================================
level            DEF MD5           gaps
================ ================= ======================================
A0 and B0 bank   ``fc221e33...``   none (unchanged)
C0 bank          ``b98dbe1e...``   none (unchanged)
A0 and B0 top    ``994125a2...``   none
C0 top           ``6a55d255...``   none
================ ================= ======================================

The gap repair stages ran on 8 threads here and on 4 in a second build
from the committed scripts, and both builds gave the same MD5 sums. At
the place above the top's nearest wire is now an M2 wire at 205.146 to
205.164 um, and the deck on the same 10 um window marks only the
stock list's ``V*.M*.AUX.2`` rules. Run by hand over four strips 1 um high
along the banks' north and south edges across C0's new top (markers cut by
the strips' own edges left out), the deck marks only rules of the stock
list (``V*.M*.AUX.2``, ``LIG.S.4-5``, ``M4.S.5``, ``M5.S.5``, and M1.S.2, which the deck
writes under a blank category name).

Sign-off
--------

Both banks' runs, on unchanged layouts, passed first with ``--release``
(35 and 37 minutes) and then with ``--record``, which
left their rows of ``runs/signoff.csv`` as they were.

A run of ``signoff run signoff/hiu_top_c0.toml --only drc --seed 2`` on the
new C0 top, whose windows take in the place above, was started and stopped
after 20 of its 429 windows: at about a minute and a half a window on three
threads, it would not have ended within this session.

The whole sign-off runs of the repaired A0 and C0 tops, with ``--record``
(``make signoff-hiu_top signoff-hiu_top_c0 SIGNOFF_RELEASE=0``, 6 threads
each, side by side), started at 05:38. When this record was written their
DRC checks had ended, with markers only in rules of the stock list (815,916
in A0's windows and 821,287 in C0's, ``drc/violations.txt``), and their
slow-corner timing audits were running: the shift-mode audits ended at
08:34 (C0) and 08:40 (A0), and the functional ones started at 08:40 and
08:44, single-threaded, which took 44 to 57 minutes each in run 27. The
runs had not ended when the work was handed in at 08:50, and the stop ended
them, so ``runs/signoff.csv`` keeps the figures of the layouts before the
repair.

B0's top was not signed off again: its layout equals A0's (DEF MD5
``994125a2...`` for both), and a third top's run does not fit beside two.
