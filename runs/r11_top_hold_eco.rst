Run 21: the top's hold ECO
==========================

Run 19's sign-off missed hold at the fast corner on five link inputs into
link buffer entries (-4.9 ps), and flat timing missed the same paths by up to
7.5 ps. The repair behind the tree and on the global routes works on
estimated wires, and sign-off reads the routed wires a few ps faster on
these short port paths. The fix is a stage of its own on the routed
database, ``flow/top/hold_eco.tcl`` (``5_3_hold_eco.odb``, ahead of fill):

- extract the routed wires with the platform's rules, with the cut layers'
  resistance from the platform's wire values (the technology LEF has none),
  and read the constraints only then, so that the port budgets count from
  the routed tree's mean clock arrival;
- repair hold at both corners to the flow's 5 ps margin with ``scan_en``
  freed, while the data inputs arrive 10 ps earlier than the constraints say,
  since flat timing read them up to 10 ps worse than the top's own view at
  the slow corner (run 19: -6.5 ps flat, +3.1 ps alone);
- route again only the nets of new, resized or moved cells.

Timed on this stage's own extraction, the routed layout of run 19 had the
sign-off miss at nearly its sign-off figure::

    g_link[3].u_link_input.g_entry[1].entry_record[75]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  385.84  381.56   -4.28 (VIOLATED)
    g_link[3].u_link_input.g_entry[1].entry_record[76]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  386.75  383.53   -3.21 (VIOLATED)
    g_link[1].u_link_input.g_entry[4].entry_record[101]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  379.47  377.16   -2.31 (VIOLATED)

A first try repaired every path to a 15 ps margin. It added 6,314 buffers,
most of them on shift paths, which had met hold in sign-off and in flat
timing with the flow's 5 ps. The committed stage keeps the wider margin to
the input ports and added 1,980 buffers and resized 982 cells. The router
took 5,146 nets again and ended with no violation, in a minute on 6 threads.

========================== ================ ================
figure (stage's extraction) before the ECO   after the ECO
========================== ================ ================
hold, FF                   -4.28 ps         +11.09 ps
hold, SS                   +3.11 ps         +35.16 ps
hold from inputs, FF       -4.28 ps         +25.62 ps
setup, SS                  +75.89 ps        +75.92 ps
top's standard cells       87,295           89,275
========================== ================ ================

The flow's final stage had timed its reports before reading its own
extraction back, so the final hold and slack figures of runs 14 to 20 in
:doc:`runs` were timed without wires. It now reads the extraction at
both corners (commit ``2ad296d``; final report: setup +67.2 ps, hold
+11.1 ps, with the same DEF as before).

Own checks
----------

``make final-checks`` on run 21 (9 min 40 s, 2 threads) passed every check
and failed each bad input, as it must:

======================== ==================================================
check                    result
======================== ==================================================
scan shift               60 chains of the final netlists, 2,686 shifts, ring
                         clock 2.5 and 7.5 ns behind
four-state reset         no unknown control output, all three reset orders
SLVT share               0 of 282,419 standard cells
channel widths           6.44 um widest, 18 channels
flat timing, func        setup +66.31 ps (SS), hold +7.34 ps (FF), +32.67 ps (SS)
flat timing, shift       setup +2,047 ps (SS), hold +7.34 ps (FF)
======================== ==================================================

With the core clock at 1,000 ps (``make flat-timing-runs
FLAT_CORE_PERIOD=1000 FLAT_MODES=func``), flat timing of the same databases
met setup by 41.35 ps at SS and hold by 7.34 ps at FF. This is only a first
look at the 1.0 GHz grade: no sign-off run was made at that period.

Sign-off
--------

The machine that built run 21 was replaced before its sign-off run
reported, and ``build/`` went with it. ``make bank-final top-final
THREADS=6`` rebuilt both levels from a clean checkout of commit ``d4ce61e``
in 4 min 38 s, and gave the top a DEF byte for byte equal to run 21's (MD5
``3b9346bf...``). The whole sign-off run (``signoff run
signoff/hiu_top.toml -j 12 --record``) was made on that build, from a clean
clone of ``d4ce61e``, and took 2 h 40 min::

    PASS  drc          3 of 3 items passed, 2938 s
    PASS  slack        42 of 42 items passed, 4226 s
    PASS  power        4 of 4 items passed, 6647 s
            note: the power of hiu_bank is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 9453 s
    PASS  routing      5 of 5 items passed, 9603 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail hiu_bank: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL hiu_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check but ``levels`` passed. ``levels`` failed because the bank's own
whole run (run 15) had been made on the replaced machine, so no bank run
stood beside this build. For the same reason the banks entered power and IR
drop without their own power: the run read 14.0 mW and 0.26% of drop on
each rail, against run 19's 1.26% and 1.43% with the banks' power.

The timing reports of this run (worst path of each mode and corner):

========= ====== ====== =========== ==================================================================
mode      corner check  slack       worst path
========= ====== ====== =========== ==================================================================
func      SS     setup  +78.4 ps    ``rel_free_region[3]`` to ``u_release_unit.free_region[3]``
func      SS     hold   +34.9 ps
func      FF     hold   +10.8 ps    ``g_link[2].u_link_input.older[5]`` to ``older[53]`` (scan input)
shift     SS     setup  +3,185.8 ps
shift     FF     hold   +10.8 ps
========= ====== ====== =========== ==================================================================

The link inputs that had missed hold in run 19 are no longer among the ten
worst hold paths at FF.

The bank's whole run was then made on the same build (``signoff run
signoff/hiu_bank.toml -j 12 --record``, 12.5 min)::

    SIGNOFF PASS hiu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal run 15's (setup +97.9 ps, hold +5.7 ps, 274,605 um of
wire). Run 15's DEF was not kept, so the two layouts were not compared
file to file.

With the bank's run in place, the top's ``power``, ``ir`` and ``levels``
checks were run again on the same build (``--only power,ir,levels -j 3``,
34 min)::

    PASS  power        4 of 4 items passed, 999 s
            note: each hiu_bank counts with the 23.03 mW of its own run
    PASS  ir           2 of 2 items passed, 2048 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=198.22
    SIGNOFF PARTIAL hiu_top (not signed off): 3 passed; not run: ...

The block draws 198.2 mW, and the worst static drop is 1.26% on VDD and
1.43% on VSS, against 2.25%: the same as run 19 on the same grid. The
first whole run's figures had held its power of 14.0 mW, which left out the
banks.

A second whole run of the top on the same build, with the bank's run beside
it (``signoff run signoff/hiu_top.toml -j 12 --record``, 2 h 51 min), gives
the top's SIGNOFF PASS, with the same timing figures and 198.2 mW::

    PASS  routing      5 of 5 items passed, 10230 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS hiu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` holds this run's figures.
