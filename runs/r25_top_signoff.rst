Run 32: sign-off of the repaired tops
=====================================

The tops' gap repair stage (commit ``38bcb0a``, run 31) gave new top
layouts: A0's and B0's top DEF MD5 ``994125a2...`` and C0's
``6a55d255...``. This run signs them off, and runs the design-rule check
that had shown the fault on C0's old top. All runs are at commit
``58a03e3`` on sign-off command version 1.6d, on the build of that commit
(every stage kept; ``make top-final c0-top b0-top bank-final b0-bank
c0-bank`` rebuilt nothing and the MD5 sums above came out again).

C0's design-rule check at seed 2
--------------------------------

``signoff run signoff/hiu_top_c0.toml --only drc --seed 2 -j 3`` on C0's
repaired top ran to its end in 149 minutes: ``drc`` PASS, 3 of 3 items
(``gds/wires`` 0 missing, ``gds/cells`` 0 differing, ``deck`` ran 258
rules), ``drc_violations`` 0, on 429 of the die's 2,142 windows. Its
837,365 markers lie in 16 rules of the stock list, which the check does
not judge:

====================== ========== ====================== ==========
rule                   markers    rule                   markers
====================== ========== ====================== ==========
``V7.M8.AUX.2``        229,040    ``LIG.S.4-5``          16,247
``V2.M3.AUX.2``        160,698    ``M4.S.5``             12,115
``V6.M7.AUX.2``        159,792    ``M5.S.5``             4,740
``V4.M5.AUX.2``        123,910    ``V0.S.1``             362
``V5.M6.AUX.2``        90,767     ``M4.S.3``             149
``M5.W.2``             22,522     ``M4.S.4``             121
``M1.S.2``             16,807     ``LIG.LISD.S.7``       80
                                  ``V1.S.4``             14
                                  ``LIG.SDT.S.8``        1
====================== ========== ====================== ==========

Within 1 um of (77.842, 205.219) um, where the same check on run 26's
layout marked M3.S.1 and V2.S.2, it marks 22 markers, all of the stock
list: ``V2.M3.AUX.2`` (4), ``V4.M5.AUX.2`` (8), ``V5.M6.AUX.2`` (6),
``LIG.S.4-5`` (2) and ``M1.S.2`` (2). No M3 or V2 spacing rule is marked
there or in any other window.

A0's top with ``--release``
---------------------------

``scripts/signoff_step.sh hiu_top 5`` (``--release``, 5 threads) ran 218
minutes and ended SIGNOFF FAIL: 29 checks passed, ``frozen``, ``antenna``,
``rebuilt`` and ``faults`` had nothing to judge, and ``record`` failed 1 of
its 18 items. The figures that it compares all lie within 2% of
``runs/signoff.csv``; the item that failed is ``listed``: the testbench's
two step-start figures (``bench_records_per_cycle_step_start_round_robin``
5.652 and ``_random`` 5.973), which the testbench gives since run 28, had
no row of A0's top in the record, since A0's top had not been recorded
since then. ``signoff run signoff/hiu_top.toml --record --only bench``
(same commit, 4 threads) then wrote them, with the bench's three other
figures unchanged. A0's top therefore has no release verdict on the new
layout; the next ``--release`` run compares against a record that holds
every figure.

The run's own figures on A0's repaired top, against the record of the
layout before the repair (``runs/signoff.csv``, run 23; the clock arrival
from run 21):

======================================== =============== ===============
figure                                   run 32          before
======================================== =============== ===============
setup slack, SS, functional              +78.41 ps       +78.36 ps
hold slack, FF, both modes               +10.90 ps       +10.76 ps
power                                    198.23 mW       198.22 mW
wire length                              1,172,417 um    1.17183e6 um
cell area                                12,301 um2      12,301 um2
IR drop                                  1.43%           1.43%
core_clk arrival, SS / FF                570.6 / 347.3   570.4 / 347.2
DRC markers outside the stock list       0               0
======================================== =============== ===============

A0's own final checks on the repaired layouts all pass (``make
own-a0-...``): scan shift on all 60 chains, SLVT share (every level at or under 32%),
channels,
utilization, the gap check, and flat timing on this run's netlists and
parasitics, which meets setup at +61.42 ps (SS) and hold at +6.97 ps (FF)
in both modes (release 1.0: +61.6 and +7.0 ps).

C0's top with ``--record``
--------------------------

The first ``--record`` run of C0's top (``scripts/signoff_step.sh
hiu_top_c0 5``), started at 10:25 beside A0's run, the seed-2 check and a
run of B0's bank, was stopped by the kernel for lack of memory after 101
minutes (machine memory at most 47.3 GB), having passed ``lock``,
``size``, ``design``, ``structure``, ``bench``, ``coverage``, ``equiv``,
``rtl``, ``frozen``, ``gatesim``, ``mutants``, ``lvs``, ``grid``,
``crossings``, ``macros`` and ``placement``. B0's bank run had been
stopped at 11:02 by a memory guard when 2.3 GB were free.

The second, on 6 threads from 12:38 beside A0's run and the seed-2 check,
has passed ``lock``, ``size``, ``design``, ``structure``, ``bench``,
``coverage``, ``equiv``, ``rtl``, ``frozen``, ``gatesim``, ``mutants``,
``power``, ``crossings``, ``parasitics``, ``electrical``, ``slack`` (42 of
42), ``corners``, ``lvs`` and ``drc`` (no marker outside the stock list).
Its timing reports read hold at FF at +2.7 ps in both modes (run 26:
+2.95 ps). At 14:49 its functional slow-corner audit had ended and the
shift-mode one had started; ``placement``, ``macros``, ``grid``,
``routing``, ``ir`` and the timing checks had not ended, so the run has no
verdict and wrote no figures. The work was handed in before it ended, and
the stop ends it.

C0's own final checks on the repaired layouts pass: scan shift on all 60
chains, SLVT share, channels, utilization, the gap check, the hold-buffer
targets (1,800 and 72,591 against 5,000 and 76,000) and the bad inputs of
C0's own checks. C0's flat timing needs the finished run's netlist and
parasitics, and has not run.

B0's top
--------

B0's top, whose layout is A0's, was not run: three top runs do not fit in
the machine's memory, and its bank's run, started beside two tops and the
seed-2 check, was stopped at 11:02 for memory. B0's own final checks on
the same layouts pass (scan shift, SLVT share, channels, utilization, the
gap check and ``b0-frozen``); its flat timing needs its sign-off run. A
first pass of B0's scan shift failed on a race between two of those checks,
run side by side by ``make -j2``, over the same stamp file of B0's ECO
stage (``mv: cannot stat build/b0/hiu_top/digest/eco.new``), not on the
netlist; run alone it passed.
